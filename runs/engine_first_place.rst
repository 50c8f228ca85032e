==========================================
First engine placement and global route
==========================================

The engine RTL of the first landing was taken through synthesis, floorplan,
power grid and timing-driven global placement in its planned outline
(160.272 x 146.88 um), and the placement was routed globally once to judge
the floorplan, as the design review asks for the east-west bands (B1).

What was run
============

``make LEVEL=engine place``, then ``flow/route_check.tcl`` on the placed
database, on 8 threads. The SDC of each mode was checked for names that
match nothing and for unconstrained endpoints (``flow/check_constraints.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 448
   * - floorplan
     - 10
   * - power grid
     - 33
   * - global placement and scan stitching
     - 555
   * - timing report, each mode
     - 22
   * - global route
     - 441

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - cells after synthesis
     - 26,000
     - 79,987 (first RTL snapshot 92,458)
   * - flops
     - at most 9,240
     - 10,029
   * - SLVT share after synthesis
     - at most 35%
     - 26%
   * - utilization (cells, taps, memories)
     - 52%
     - 79.6%
   * - longest scan chain
     - 1,320
     - 1,498
   * - setup WNS / TNS at SS, func
     - 0
     - -29.8 / -139.1 ps
   * - setup WNS / TNS at SS, bist
     - 0
     - -29.8 / -125.6 ps
   * - global route usage, M2 to M5
     -
     - 96%, 91%, 79%, 68%
   * - global route overflow
     - 0
     - 189,458

The placer reported a minimum feasible density of 0.79 and inflated cells
by 24% for routability without reaching its target::

    [INFO GPL-1004] Minimum Feasible Density        0.7900 (cell_area / free_area)
    [INFO GPL-1005] Routability final weighted congestion: 1.5970

The global route ended with congestion after ten rounds of rip-up::

    Total          1713176       1442143           85.89%            23 / 22 / 189458
    [WARNING GRT-0115] Global routing finished with congestion.

The congestion map (``build/engine/route_congestion.png``) shows overflow in
both bands and in the pin channels, where 66% (south band) and 45% (north
band) of the routing cells are over capacity, and less in the east strip
(9%). The worst setup path runs from ``fast_update_group_reg`` through a
buffer tree of 53 loads into the posterior write data of ``post[3]``.

A later run of ``make ci-place`` on the next RTL version (80,961 placed
cells, 10,013 flops, 79.0%) gave -37.5 / -490.0 ps in func and -28.8 /
-74.9 ps in bist, and took 19 minutes from synthesis to the checks. Its
constraint checks were clean in all three modes. The floorplan check failed
on utilization, on cells over the memories before legalization and on chain
length, all three from the engine's size.

Diagnosis
=========

The RTL is three times the planned size, so the outline is 80% full before
clock tree and repair. The bands were sized for lanes and syndrome at the
planned cell count. The floorplan itself (rows, pairs, pins) placed as
intended, and every constraint matched its objects in all three modes.

What follows
============

The RTL owners are asked to bring the engine toward its planned size. If it
stays near 80,000 cells, the outline must grow by about half in area before
the next placement. Hold, the clock tree and detailed placement were not run.
