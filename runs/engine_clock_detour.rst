=====================================================
Engine clock nets detoured by the global router
=====================================================

The engine's global-route database of ``engine_spread_route`` reads
-189.7 ps of hold at FF on its global-route estimates, against +42.6 ps
after the clock tree on placement parasitics. This run read the paths
behind that figure, tried six changes on trial global routes of the
clock-tree database (each on four threads, from ``build/engine/cts.odb``,
with no repair after the route), and started the engine's first detailed
route from the unchanged global-route database. The trial scripts were
scratch files outside the flow; the change that the next engine run takes
is listed at the end.

Diagnosis
=========

``report_checks -path_delay min -corner FF`` on ``grt.odb`` after an
incremental global route and ``estimate_parasitics -global_routing``::

    Startpoint: u_syndrome.g_ring[1].g_entry[59].shifted[0]_reg
    Endpoint: g_lane[0].u_lane.out_old_decision[2]_reg
      launch   ^ clk (in)                          22.8
               ^ ...u_syndrome.g_ring[1].g_entry[59].shifted[0]_reg/CLK   158.6
      capture  ^ clk (in)                         169.6
          474.1  slew at clkbuf_regs_0_clk/A
               ^ g_lane[0].u_lane.out_old_decision[2]_reg/CLK             444.8
                                                 -189.7   slack (VIOLATED)

2,174 endpoints were under zero, nearly all scan inputs and capture
registers clocked from the register tree and launched from the two
clock-gate trees of the syndrome rings. The tree builder gave the clock
port two loads: three delay buffers beside the port that lead to the two
clock gates, and the register tree's root buffer at the centre of the
engine, (100.7, 91.8) um, which lies inside the middle memory row. The
port net's wire read 41.6 fF, about 240 um of wire for a span of 110 um.
Its route guides went from the port at (201.1, 92.3) um north to y = 153 um
and back down in steps (M2 84 um, M3 132 um, M4 111 um, M5 46 um of guide):
the memories block M1 to M4, and the bands between the rows are where the
overflow lies (7,909, of which 6,095 on M4). Only the register tree sees
this wire, so the skew between the two trees grew by about 147 ps at the
port and by a further 65 ps on a second-level branch
(``clknet_2_3_0_clk_regs``, 58.7 fF of wire, 202 ps of slew), which also
feeds eight memory clock taps across three rows.

The same database with placement parasitics and the platform's clock wire
values read -50.5 ps of hold; the clock-tree stage estimates clock wires on
M5 and read +42.6 ps.

Trial global routes
===================

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - setup (SS)
     - hold (FF)
     - what the worst path showed
   * - clock nets on M4 and M5 only (``set_routing_layers -clock M4-M5``)
     - 7,534
     - -409.2
     - -146.2
     - port net 46.9 fF, 429 ps slew at the register root
   * - ``global_route -resistance_aware``
     - 7,909
     - -373.9
     - -111.9
     - port net 43.3 fF
   * - root and first three levels of the register tree (6 buffers) moved
       out of the memory rows to the nearest band edge
     - 7,856
     - -469.7
     - -219.8
     - port net 43.5 fF; placement parasitics already -57.7 / -70.3
   * - the clock-gate tree joined to the nearest third-level register
       branch, the three delay buffers removed
     - 7,955
     - -482.3
     - -136.7, 1,218 endpoints
     - port wire now 41.8 ps, but a memory tap ``clkbuf_memory_4`` 190.3 ps
       of wire and 568.8 ps of slew from its second-level branch
   * - ``repair_clock_nets -max_wire_length 40`` (29 buffers, 11 nets)
     - 7,587
     - -456.1
     - -118.2, 669 endpoints
     - port to register root 85.9 ps (169.6 before); weak SLVT buffers
   * - ``repair_clock_nets -max_wire_length 25`` (130 buffers, 66 nets)
     - 7,992
     - -433.3
     - -202.7, 1,143 endpoints
     - placement parasitics already -152.7 / -178.1

Setup at the same point, before repair, was -615.5 ps in the stage's own
run; the setup figures above are before any repair as well.

A clock-first global route was tried too: the 674 clock nets alone routed
in 13 seconds with no overflow and 22.9 mm of wire. Returning the signal
nets to an incremental route failed twice: with the signal nets marked
special, ``dbITerm::disconnect`` crashed in ``GlobalRouter::addDirtyNet``
(signal 11); with their pins disconnected and reconnected, the incremental
route ran on one thread for more than 40 minutes without finishing and was
stopped.

Detailed route of the unchanged database
========================================

``route.tcl`` on ``grt.odb``, seven threads, 40 iterations at most. The
router's violation counts per iteration, with each iteration's time::

    iteration    0       1       2       3       4       5       6      7      8      9
    violations   77,882  38,186  40,030  17,513  13,347  11,042  9,937  9,100  8,376  8,004
    minutes      23      28      23      25      17      12      12     13     13     13

At about 8% fewer a round from 9,100, the 40 rounds would not bring the
count near zero, and the routed engine would keep the hold misses above.
The run was stopped in its tenth round, after 8,004 violations at the end
of the ninth (3 hours 20 minutes in all); no routed database was written.

Conclusions
===========

- Hold and much of setup at global route come from clock nets that the
  global router detours around the memory rows, not from the data paths.
  No routing option tried removed the detour, since the bands are
  overflowed.
- Shorter clock nets bound the detour.

Clock-tree stage trials
=======================

Two copies of ``flow/cts.tcl`` were run on the engine's placement-repair
database and then through the same trial global route.

.. list-table::
   :header-rows: 1

   * - trial
     - after the tree (placement parasitics, M5 clock wires)
     - global route: overflow, setup, hold (FF), hold endpoints
   * - C1: after the memory taps, ``repair_clock_nets -max_wire_length 40``
       with only BUFx8 and BUFx12f allowed (26 buffers in 9 nets), then the
       stage's timing repair (5,924 hold buffers)
     - +8.7 ps setup, +14.3 ps hold
     - 8,000; -426.1 ps; -76.0 ps; 251
   * - C2: C1 with ``-distance_between_buffers 40`` for the tree builder
       (44 buffers in 22 nets, 4,708 hold buffers)
     - -24.9 ps setup, +14.7 ps hold
     - 8,129; -727.3 ps; -51.2 ps; 208

In C1 the worst hold path's port wire is 6.9 ps and the register root is
reached at 72 ps, against 169.6 ps; its capture clock still loses 69.7 ps
on one third-level branch (``clkbuf_3_0_0_clk_regs`` to
``clkbuf_5_3_0_clk_regs``, 208.8 ps of slew), a net under the 40 um limit
in the tree builder's estimate. C2 cuts more of the hold but loses 300 ps
of setup, and was not taken.

The clock-tree stage now takes C1 for the engine (section CLOCK WIRE
LENGTH of ``flow/cts.tcl``). It costs 3,055 more hold buffers than the
stage's earlier run (2,869), which the next run should read. The stage
was then rerun by ``make LEVEL=engine grt``; its figures follow.

Global-route stage on the new tree
==================================

``make LEVEL=engine grt`` on seven threads reran the clock tree (same
figures as C1) and the global-route stage (2,387 s). Excerpts of
``build/engine/grt.log``::

    Total          3349380       1788628           53.40%            13 / 12 / 8000
    [INFO GRT-0018] Total wirelength: 1232321 um
    worst slack max -426.1
    worst slack min -76.0
        final |  1 |  3190 |  141 |  20 |  152 | +0.1% | -124.085 | -11138.2 | -72575.7 | 2056 | g_post\[2\].u_sram.write_address_q\[2\]_reg
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -293.8
    worst slack min -75.8
    tns max -79689.4

Setup repair on the global-route estimates reached -124.1 ps (with its
20 ps margin) and the incremental route of the repaired nets took it back
to -293.8 ps, as in ``engine_spread_route`` (-109.7 to -235.4 ps). Hold is
-75.8 ps at FF, against -189.7 ps on the earlier tree, and was not
repaired. The congestion map is that of ``engine_spread_route``
(``runs/pictures/engine_spread_congestion.png``): the overflow moved from
7,909 to 8,000. A detailed route of this database was run for its first
round only (seven threads, 27 minutes): 78,895 violations, against 77,882
from the earlier tree; it was then stopped.

Project metrics on the new clock-tree database
==============================================

``make LEVEL=engine metrics METRICS_STAGE=cts`` and ``flow/metrics/ir_bist.tcl``
on ``build/engine/cts.odb``, four threads each::

    standard_cells 87919
    utilization_pct 52.2          MISS, over 52.0
    slvt_pct 16.4
    scan_chain_max 1515           MISS, over 1320
    clock_insertion_min_ps 251.0  (SS, placement parasitics)
    clock_insertion_max_ps 484.0
    clock_skew_ps 233.0
    VDD_func_pct 0.47  VSS_func_pct 0.42  VDD_bist_pct 0.47  VSS_bist_pct 0.42

The static drop is under the engine's 0.6% on the spread floorplan; the
1.37% of run ``engine_clock_tree`` was on the first floorplan. Its worst
node lies at a memory clock tap, ``clkbuf_memory_11`` at (50.3, 181.2) um.

The worst setup path on this database (SS, ``fast_msg_read_row[0]_reg`` to
``g_sorter[0].g_shared.u_sorter.vector[45]_reg``, -293.8 ps) loses 212.4 ps
on one signal net: ``place14777`` (BUFx12f) drives 45.8 fF, about 250 um
of wire for three loads, and the slew at ``_105684_/C`` is 638.2 ps. The
setup that the incremental route takes back is the same detour on signal
nets, so the engine's congestion, not the repair, sets the figure.
