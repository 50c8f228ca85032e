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
     - 0.048
     - M4 pitch, which the engine's pins use

Engine
======

Outline
-------

The engine holds 27 memories of 8.36 x 33.6 um, 7,584 um2 in all. The first
plan took about 26,000 cells and 4,500 um2 of cells and taps, and gave an
outline of 160.272 x 146.88 um. The first synthesis of the full RTL gave about
80,000 cells, and the placed engine filled 79% of that core, with a global
route that overflowed in both bands and in the pin channels (run record
``engine_first_place``). We therefore size the outline from the synthesized
engine instead. With about 9,500 um2 of cells and taps after placement at the
second synthesis, 52% of the core needed about 33,400 um2, and 191.808 x
174.96 um was taken. That outline read 55.6% after placement repair and
56.5% after the clock tree (run records ``engine_repair`` and
``engine_clock_tree``), since repair, tie cells, hold buffers and the tree
add about 4% of cells. The outline is therefore 201.312 x 183.6 um, 10% more
area, a ratio of 1.10, so that one set of pin budgets holds for the plain
and the mirrored copies. Both sides stay whole multiples of the site and
row grid and of the M4 and M5 pitch. The rows stop 0.54 um short of the south and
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
     - 0.576, 75.024, 149.424
   * - each band
     - 40.8 um
   * - east-west tracks per band
     - about 1,130 on M2 and 850 on M4, about 1,480 after the 25% routing
       margin

Memory ``k`` of a row sits in pair ``k / 2``. The even memory of a pair is
mirrored (MY), so that the pins of both face one channel, and memory 8 stands
alone with its pins toward the east strip. Pairs stand back to back, since
their backs carry no pins. A pair with its channel is 40.48 um wide, so the
four pairs and the single memory take 170.28 um and leave a strip of 31.0 um
along the east edge. The pin channel is 23.76 um. It holds each memory's
input and capture registers against the pins, and it carries their wires to
the bands, which the channels of the first plan (7 um, then 12.96 um) could
not (run record ``engine_spread_floorplan``).

The registers of each memory (64 capture, 64 write data, two addresses and
two enables) are put against the pins that they drive or take before global
placement, up to three a row, and held there through it. A soft blockage
over each memory row's span keeps the rest of the logic in the bands and the
east strip, since logic between the memories of a row would talk across
them at one height, on tracks that they block.

Every memory has a keep-out of 0.54 um on each side. It keeps cells off its
pins and off the M4 supply pins at its south and north edges, and it is both
a placement blockage and the halo of the cut rows.

Pins
----

The engine has 219 signal pins, all on the east edge on M4 at a pitch of
0.432 um (nine tracks). From south to north they come in five groups with
1.728 um between groups: load bus (76), clocks and resets (5), ring (36), test
(16) and return bus (86). The groups take 101.5 um of the 183.6 um edge. The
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
   * - channel at the die edges
     - 4.32
   * - spine
     - 40.176
   * - gap between south and north engines
     - 10.08
   * - die
     - 369.36 x 312.48 (1.18:1)

The edge channels and the gap are the only plain channels, and both are
under 12 um. The spine holds the top's logic. Every engine's pin edge faces
it, in the same order from south to north on both sides, so the register
stage beside each engine's pins lies in the spine next to them.

Pins
----

South and north pins stand on every third M5 track (0.144 um) and the west
pins on every second M4 track (0.096 um).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east or south to north
     - span (um)
   * - south
     - ``chan0_``, ``bm_wr_in[0..143]``, ``clk`` at the centre,
       ``bm_wr_in[144..287]``, ``chan1_``
     - 63.8
   * - north
     - ``dec_`` control and low data, ``bm_wr_out[0..287]``, high data and
       status
     - 54.6
   * - west
     - reset and test, scan outputs, ring, centred on the gap
     - 9.7

The passing bus keeps its bit order from west to east at both ends, and the
west group fits the central gap through which it reaches the spine.

Power
-----

M8 and M9 straps of 1.6 um cover the die and take the bumps of the 40 um
bump grid. M7 straps (0.544 um at 10.8 um) and M6 straps (0.288 um at 5.4 um)
carry the current down to the spine's own M5 straps and to the engines' M5
pins. The strap sizes come from a grid-only drop analysis of this floorplan.

Status
======

The first versions of the engine RTL synthesized to 80,000 to 92,000 cells
and about 10,000 flops, against the 26,000 cells and 9,240 flops that these
sizes assume. Placed in this outline the engine fills 80% of the core, and a
global route of that placement overflows in both bands and in the pin
channels (runs record of the first engine placement). Either the RTL comes
down to its planned size or the outline grows before it is frozen.
