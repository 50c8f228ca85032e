=====================================
Engine clock tree and the larger core
=====================================

The clock tree stage (``flow/cts.tcl``) was brought up on the placement of
``engine_repair`` in a scratch build on 4 threads, then run on a new outline
on 8 threads. The question was how the 27 memories get their clock, since
their inputs have 50 ps of hold (design-review finding B2).

Trials on the earlier placement
===============================

.. list-table::
   :header-rows: 1

   * - memory clock
     - what was read
     - outcome
   * - memories left on the clock net
     - the tree builder made a macro tree and balanced it against the
       registers with 36 delay buffers; the memories came 25 ps after their
       pin registers at SS (458 ps)
     - 9,879 hold buffers, 3.8% of area
   * - memory pins moved after the tree to the net above their write-enable
       register's leaf buffer
     - one branch net then carried twelve memories across 110 um; 1,613 ps
       of slew and 718 ps of delay at ``wclk``
     - hold -712 ps, stopped
   * - a BUFx4 beside each memory, fed from the nearest third-level branch
     - the memory came 23 ps after its write-data registers at FF (203 ps
       against 180 ps)
     - 8,550 hold buffers
   * - a BUFx12f beside each memory, fed from the nearest second-level
       branch
     - hold on memory pins mostly met by the clock lead
     - 2,591 hold buffers, 1.0% of area

Two more faults were found in the same trials. The tree builder stopped on
CTS-0118, since the dummy load cell it picks has no layout
(``-dont_use_dummy_load`` now). The lockup latch paths from ``ring_clk`` to
``clk`` read -268 ps of hold in the flow, which leaves the scan enable free
and so timed them at the functional clocks' phase. Only ``shift`` times
them at the real phase, so the flow's own constraints make them false. The
``func`` and ``bist`` SDCs bound them by the shift period from the latch to
the other clock, with their hold cut (run record ``top_route``).

The engine placement repair also left one TIEHI cell driving 1,153 pins,
the posterior memories' write masks across the whole core. The repair stage
now gives each load its own tie cell (``repair_tie_fanout``).

Larger outline
==============

After the tree the old outline held 56.5%, against 52% at RTL freeze.
The outline became 201.312 x 183.6 um (10% more area, ratio 1.10), with the
rows at 0.576, 75.024 and 149.424 um. ``make LEVEL=engine cts`` ran on it
with the tie-cell repair, the lockup exceptions and the second-level memory
taps.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement repair
     - clock tree
   * - cells (without taps and memories)
     - 77,034
     - 79,179
     - 82,658
   * - utilization
     - 49.1%
     - 49.9%
     - 50.9%
   * - setup WNS at SS, ``func`` and ``bist``
     - -73.9 ps
     - +15.1 ps
     - +8.8 ps
   * - hold WNS
     - -9.7 ps at SS, ideal clocks
     - -9.8 ps at SS, ideal clocks
     - +12.9 ps at FF (flow), +8.2 ps at SS (``func``)

Slacks after the tree are with propagated clocks and placement parasitics,
clock wires estimated on M5. Hold repair added 2,783 buffers (1.1% of area).
At SS the memories' ``wclk`` pins average 283 ps of latency and their 1,728
write-data registers 348 ps, a lead of 65 ps, near the plan's 60 ps, with a
few hold buffers left on memory pins.
