=====================================
Engine memories at the edges
=====================================

The engine of ``first_full_pass`` left 7,765 gcells of global-route
overflow and 14,042 detailed-route violations after five rounds. This run
read where they lay, moved the middle memory row to the edges, and judged
the new floorplan by a trial global route of the placed database, against
the same trial on the old placement.

Diagnosis
=========

Of the overflow in ``grt_congestion.rpt``, 6,844 of 8,424 reported gcells
(81%) lay where the horizontal capacity is zero, that is over the memory
rows, whose M2 and M4 blockage leaves no east-west track. The detailed
router's violations of that run lay in the bands between the rows (for
example 2,032 markers in one 20 um square at x 120 um, y 120 um, and
1,353 at x 100 um, y 40 um), mostly shorts and end-of-line spacing on M2
to M4.

Cell area per 20 um square on the old placement showed the cause. With a
middle row, the logic sat in two bands of about 39 um between the rows and
in the east strip, at 44 to 58% of each band's area, while the memory rows'
channels, held free by soft blockages, stood at 11 to 13%. Every
east-west wire had to use the bands, since nothing crosses a memory row
between M2 and M4.

Change
======

``flow/floorplan_engine.tcl`` now puts twelve memories in a row along each
of the south and north edges and the remaining three in a column at the
west edge, facing east. The logic between the rows is then one region of
about 113 um by 192 um that east-west wires cross freely. The pair pitch is
eleven M5 strap pitches (32.736 um, a 16 um channel), so that no strap
ends at a memory's edge, where pdngen could put no via to the memory's M4
supply pins (88 PDN-0110 warnings in the first trial, with a pitch of 33.552
um). The pins keep their order around a clock pin at mid-edge, but the ring
group now comes first and the test group last, which keeps them between
the rows (39.1 um to 140.2 um).

Trial global routes
===================

Each trial ran ``global_route -allow_congestion`` with the stage's layer
adjustments on a placed database and no repair (``build/engine`` of
``first_full_pass`` for the old floorplan; scratch copies for the new one),
seven threads.

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - wire
     - route time
     - setup at placement (func / bist, SS)
   * - old floorplan, three rows
     - 5,062 (M4 3,767)
     - 1,170 mm
     - 9 min
     - -115.5 / -264.4 ps
   * - edge rows, channels soft-blocked (taken)
     - 22
     - 1,014 mm
     - 1 min
     - -85.2 / -80.8 ps
   * - edge rows, channels open to logic
     - 97
     - 1,045 mm
     - 1.3 min
     - -21.1 / -316.6 ps

The placement with open channels met more of ``func`` at placement, but
its wires were 3% longer and its overflow four times larger, and its
``bist`` miss was a BIST write-data net not yet buffered, which the repair
stage handles in either case. The soft-blocked channels were taken.
Utilization is 49.4% on the new placement against 49.7% on the old, since
fewer rows are cut by the memories (5,417 taps against 5,801).

.. image:: pictures/engine_floorplan_place.png
   :width: 400

Also in this change
===================

- The memories' read capture registers (1,664) stay plain flops, so that
  each engine chain holds 1,212 flops and each top chain about 1,371. The
  chains are also balanced: an engine's ring chain takes fewer core flops,
  and the top's quadrants share their flops evenly (trial stitching on the
  pre-placement databases gave engine chains of 1,450 with every flop on a
  chain, and top segments of 158 and 159 flops).
- Every signal port other than the clocks gets a buffer at its pin. The
  sign-off run of ``first_full_pass`` failed seven engine scan ports that
  met a flop directly.

Not yet run: the clock tree, global route with repair and detailed route
of the new floorplan; they follow in ``engine_floorplan_route``.
