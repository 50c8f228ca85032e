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
``engine_first_place``). The outline is therefore sized from the synthesized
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

Twelve memories stand in a row along the south edge, twelve along the north
edge, and three in a column at the west edge between the rows:

.. list-table::
   :header-rows: 1

   * - place
     - memories, west to east or south to north
     - y (um)
   * - south row
     - ``msg[0..2]``, ``post[0..8]``
     - 0.576
   * - west column
     - ``msg[3..5]``
     - 37.776, 75.024, 112.224
   * - north row
     - ``msg[6..8]``, ``post[9..17]``
     - 149.424

The memories block M1 to M4 and the engine routes only up to M5, so no
east-west wire crosses a memory. With the rows at the edges the logic lies
in one region of about 113 x 192 um, which every east-west wire can cross.
The first floorplans had a middle row of the nine message memories. It cut
the logic into two bands of about 40 um, and those bands overflowed on M2
and M4 at every global route, by 7,765 gcells in the first full pass and by
5,062 in a trial route of its placement against 22 for the edge rows (run
record ``engine_floorplan``).

Memory ``k`` of a row sits in pair ``k / 2``. The even memory of a pair is
mirrored (MY), so that the pins of both face one channel. Pairs stand back
to back, since their backs carry no pins. A pair with its channel is 32.736
um wide, eleven M5 strap pitches, so no strap ends at a memory's edge where
it could take no via to the memory's M4 supply pins. Six pairs take 196.4
um of the 201.3 um row. The pin channel is 16.0 um, and it holds each
memory's input and capture registers against the pins. The column's
memories are mirrored, so their pins face the logic.

The registers of each memory (64 capture, 64 write data, two addresses and
two enables) are put against the pins that they drive or take before global
placement, up to three a row, and held there through it. A soft blockage
over each memory row keeps the rest of the logic between the rows. Logic in
a channel reaches the rest only by M3 and M5, and a trial that left the
channels open to the placer gave 3% more wire and four times the overflow.

Every memory has a keep-out of 0.54 um on each side. It keeps cells off its
pins and off the M4 supply pins at its south and north edges, and it is both
a placement blockage and the halo of the cut rows.

Pins
----

The engine has 219 signal pins, all on the east edge on M4 at a pitch of
0.432 um (nine tracks). From south to north they come in five groups with
1.728 um between groups: ring (36), load bus (76), clocks and resets (5),
return bus (86) and test (16). The groups take 101.5 um of the 183.6 um
edge, from 39.1 to 140.2 um. The core clock pin stands at mid-edge, where
the top's clock trunk arrives, and the groups around it stay clear of the
memory rows at both ends.

Power
-----

M1 and M2 rails follow the rows and join M5 straps (0.12 um, 2.976 um pitch)
through via stacks. Each memory is crossed by two to three strap pairs, which
meet its M4 supply pins. The straps are the engine's supply pins for the top.
There are no core straps on M4, because they would block the rails' via stacks
and take east-west tracks from the logic.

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

The engine RTL synthesizes to about 75,000 cells and 10,149 flops, about
2.8 times the cells that the first plan assumed, so the outline was sized
from the synthesized engine. At RTL freeze the routed engine fills 51.7% of
its 201.312 x 183.6 um outline, routes without violations on the edge-row
floorplan, and the die is 451.44 x 385.92 um (run record
``engine_floorplan_route``).
