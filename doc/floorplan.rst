=========
Floorplan
=========

The block is four copies of the engine partition around a south-to-north
spine. This note derives the outlines, the memory rows, the routing bands,
the pin budgets and the first power grid. The flow scripts in ``flow/`` place
everything by query from these numbers.

Grids
=====

Every size is a multiple of the grids that the engine and the top share, so
that a copy placed at the top keeps its pins and rows on track.

.. list-table::
   :header-rows: 1

   * - grid
     - pitch (um)
     - reason
   * - site and row
     - 0.054 x 0.27
     - standard cells
   * - M4 and M5 tracks
     - 0.048
     - engine pins and straps
   * - engine corner in x
     - 0.432
     - common multiple of the site and the M5 pitch
   * - engine corner in y
     - 2.16
     - common multiple of the row and the M4 pitch

Engine
======

Outline
-------

The engine holds 27 memories of 8.36 x 33.6 um, 7,584 um2 in all. The
specification plans about 26,000 cells and at most 9,240 flops. With scan
flops at 0.36 um2 and the other cells near 0.07 um2 on average, cells and taps
come to about 4,500 um2. At the target utilization of 52% (cells, taps and
memories over the core) the core needs about 23,300 um2. We take 160.272 x
146.88 um, a ratio of 1.09, so that one set of pin budgets holds for the
plain and the mirrored copies. The rows stop 0.54 um short of the south and
north edges, where the outermost rails would lose their vias to the straps.

Memory rows
-----------

Three rows of nine memories stand from south to north: ``post[0..8]``,
``msg[0..8]`` and ``post[9..17]``. The memories block M1 to M4 and the engine
routes only up to M5, so east-west wires cross the engine only between the
rows. The south row sits on the bottom of the core, the north row on the top,
and the middle row halfway, which leaves two equal bands.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - rows (y, um)
     - 0.576, 56.64, 112.704
   * - each band
     - 22.46 um
   * - east-west tracks per band
     - 624 on M2 and 468 on M4, about 820 after the 25% routing margin

Memory ``k`` of a row sits in pair ``k / 2``. The even memory of a pair is
mirrored (MY), so that the pins of both face one channel, and memory 8 stands
alone with its pins toward the east strip. Pairs stand back to back, since
their backs carry no pins. A pair with its channel is 25.9 um wide, so the
four pairs and the single memory take 111.96 um and leave a strip of 48.3 um
along the east edge. The pin channel is 9.18 um, wider than the 7 um of the
first plan, because the strip needs only about 40 um and the channels hold the
column logic and the memory input registers with their hold buffers.

Every memory has a keep-out of 0.54 um on each side. It keeps cells off its
pins and off the M4 supply pins at its south and north edges, and it is both
a placement blockage and the halo of the cut rows.

Pins
----

The engine has 219 signal pins, all on the east edge on M4 at a pitch of
0.432 um (nine tracks). From south to north they come in five groups with
1.728 um between groups: load bus (76), clocks and resets (5), ring (36), test
(16) and return bus (86). The groups take 101.5 um of the 146.88 um edge. The
core clock pin stands at mid-edge, where the top's clock trunk arrives, so
the load group lies below the middle and the larger groups above it.

Power
-----

M1 and M2 rails follow the rows and join M5 straps (0.12 um, 2.976 um pitch)
through via stacks. Each memory is crossed by two to three strap pairs, which
meet its M4 supply pins. The straps are the engine's supply pins for the top.
We put no core straps on M4, because they would block the rails' via stacks
and take east-west tracks in the bands.

Top
===

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - engines
     - ``u_engine_sw`` and ``u_engine_nw`` at R0, ``u_engine_se`` and
       ``u_engine_ne`` at MY
   * - margin at the die edges
     - 4.32
   * - spine
     - 40.176
   * - gap between south and north engines
     - 10.8
   * - die
     - 369.36 x 313.2 (1.18:1)

The margins and the gap are the only plain channels, and both are under
12 um. The spine holds the top's logic. Every engine's pin edge faces it, in
the same order from south to north on both sides.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge and layer
     - pitch (um)
     - span (um)
   * - ``bm_wr_in``, ``bm_wr_out`` (288 each)
     - south and north, M7, bit 0 to the west
     - 0.128
     - 36.9
   * - ``chan0_``, ``clk``, ``chan1_`` (139)
     - south, M5
     - 0.24
     - 33.4
   * - ``dec_`` (83)
     - north, M5
     - 0.24
     - 19.9
   * - ring, reset and test (95)
     - west, pairs on M4 and M6
     - 0.192 a pair
     - 9.1

The passing bus runs straight through the spine on M7, the south and north
groups lie inside the spine's width, and the west group fits the central gap
through which it reaches the spine.

Power
-----

M8 and M9 straps of 1.6 um at a 20 um pitch cover the die, two pairs for each
bump of the 40 um bump grid. M7 straps (0.544 um at 10.8 um) and M6 straps
(0.288 um at 5.4 um) carry the current down to the spine's own M5 straps and
to the engines' M5 pins. These widths are first values, to be sized from a
grid-only drop analysis of this floorplan.

Status
======

The first synthesis of the engine RTL gave about 92,500 cells and 10,081
flops, against the 26,000 and 9,240 that these sizes assume. Placed in this
outline it fills 84% of the core, so either the RTL comes down or the engine
and the top grow before the outline is frozen.
