==========================
Engine global route, B1
==========================

``make LEVEL=engine final`` on 8 threads started the engine of
``engine_clock_tree`` through global route. The stage did not finish in
this session, and no detailed route of the engine has been run.

What was run
============

- A first global route with the stock 50 rounds of overflow removal was
  stopped at round 28 after 50 minutes, still overflowing.
- A short global route (two rounds, allowing congestion) gave the overflow
  map on the same database, and the same on a placement at a density of
  0.55 in place of 0.60.
- ``flow/grt.tcl`` then ran with ten rounds and congestion allowed. The
  router took 55 minutes for its two sets of ten rounds, the second after it
  dropped the clock nets' non-default rules (GRT-0273).

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - total overflow
     - wire
   * - density 0.60, two rounds
     - 10,935
     - 19,826
     - 16,336
     - 11,432
     - 58,529
     - 1,115 mm
   * - density 0.55, two rounds
     - 18,631
     - 12,336
     - 27,318
     - 4,515
     - 62,800
     - not read
   * - density 0.60, twenty rounds
     - 10,656
     - 17,304
     - 16,311
     - 8,419
     - 52,690
     - 1,191 mm

Resources were used to 49% (51% after twenty rounds) of the derated
capacity, so the engine is not full on average. The congestion report of
the short run lists 20,000 gcells holding 44,145 of the overflow. 27,415 of
that lies in gcells of zero capacity, at the left edges of the memories,
where each memory has 211 pins on M4 a few tracks apart and the memory's
obstruction covers M1 to M3 whole and M4 from 0.1 um in. The rest gathers
around the middle memory row, between 60 and 120 um in y and west of
140 um, where the bands' vertical traffic crosses the row through the pin
channels and on M5 over the memories.

The lower density spread the cells evenly over the core, the east strip
included, but raised the wire and the overflow, so 0.60 stays.

Setup on the global-route estimates read -955 ps and hold -128 ps before
repair, against +8.8 ps and +12.9 ps with placement estimates after the
tree. Electrical repair then fixed 399 nets (747 buffers), and setup repair
brought the worst path to -216 ps with 4,131 buffers, 420 cloned gates and
1.2% more area, worst at a sorter input vector. Hold repair, from -128 ps at
a message memory's write-data pin, had not ended 45 minutes later, and the
run was stopped there, so no global-route database was written. The paths
were not read in this session.

What follows
============

- Read the worst paths at global route: the detours around the middle row
  and the clock nets without their non-default rule are the suspects.
- Give the memory pin edges routing capacity in the global router (a
  region adjustment over the pin strip), so that its overflow counts only
  real congestion, then judge the middle row.
- Move vertical traffic off the middle row: wider pin channels in that row
  or a gap between its pairs.
