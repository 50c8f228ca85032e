====================================
First full pass of both levels
====================================

Both levels were rebuilt from synthesis on an empty build folder with the
flow of commit f10c9b9, taken to routing, fill and GDS, and given to the
sign-off command whole. The engine's detailed route was capped at five
rounds, since it does not converge (``engine_clock_detour``), so this pass
is dirty by design: its purpose is a routed database and GDS at each level,
a whole sign-off run with every miss listed, and flat timing.

What was run
============

- ``make LEVEL=engine cts``, ``grt`` and ``route`` on seven threads, the
  detailed route on fourteen (``ROUTE_THREADS_engine``) with
  ``ROUTE_ROUNDS_engine = 4``, which stops after the fifth round.
- ``make LEVEL=engine views VIEW_STAGE=cts``, then ``make LEVEL=top route
  VIEW_STAGE=cts`` on eight threads: the top was placed, given its tree and
  routed against the engine's clock-tree views while the engine routed.
- ``make LEVEL=engine final`` (fill, SPEF, GDS), then ``make LEVEL=top
  final VIEW_STAGE=cts`` (the top's fill, SPEF and GDS with the engine's
  GDS), then ``make LEVEL=engine views`` from the routed engine, each corner
  in a session of its own.
- ``signoff run signoff/ldpc_engine.toml --record -j 4`` and the same for
  ``signoff/ldpc_decoder.toml``, side by side, with the routed engine's
  views at the top.
- ``make LEVEL=engine metrics``, ``make LEVEL=top metrics`` and ``make
  ir-bist`` with ``METRICS_STAGE=final``, ``make scan-sim`` at both levels
  on the final databases, and ``make four-state``.

A first attempt at the engine's detailed route (ten threads, beside the
top's detailed route and a Yosys run of 10 GB) was ended by the kernel's
out-of-memory killer in its first round, with the engine's router at 25 GB.
The engine's route now runs with nothing large beside it; its second round
peaked at 36 GB on fourteen threads.

Engine
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup (SS)
     - hold
     - cells
     - note
   * - synthesis
     - 460 s
     - -
     - -
     - 74,165
     - 10,149 flops
   * - placement
     - 546 s
     - -115.5 ps
     - -8.0 ps
     - 78,806
     - utilization 49.7%
   * - placement repair
     - 118 s
     - +12.6 ps
     - -8.1 ps
     - 81,137
     - utilization 50.6%
   * - clock tree
     - 811 s
     - +8.7 ps
     - +14.3 ps (FF)
     - 87,915
     - 5,920 hold buffers, utilization 52.2%
   * - global route, after repair
     - 2,522 s
     - -346.7 ps
     - -65.4 ps (FF), not repaired
     - 88,758
     - overflow 7,765, 1,233 mm of wire
   * - detailed route
     - 4,338 s
     - -
     - -
     - -
     - 14,042 violations after the fifth round (the cap), no antenna
       violation
   * - fill and extraction
     - 161 s
     - -321.6 ps
     - -14.5 ps (SS)
     - 88,758
     - flow constraints, SS only

The figures of the clock tree and global route repeat those of
``engine_clock_detour`` within a few picoseconds, as the flow and RTL are
the same. The worst setup path at global route runs from
``fast_update_group_reg`` into the posterior write data of
``g_post[11]``, and loses 392 ps in one buffered net
(``place17211``, 5.6 fF of pin load) and 211 ps in another, both detoured
through the overflowed bands, with 73 ps of clock skew against it.

The router's first round on the engine, by kind and layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0   1813      0   1798      0
    EOL                  0      0   3464      0   1540      0   1112      0     92
    Metal Spacing      105      0   1937      0   4770      0   3245      0    459
    Short                0      2   7734    545   3482     91   7980    111    318
    eolKeepOut           0      0  15392      0   4986      0   7178      0    495
    [INFO DRT-0199]   Number of violations = 78716.

The rounds that followed::

    round        0       1       2       3       4
    violations   78,716  39,965  41,031  18,540  14,042

Each round took 12 to 15 minutes on fourteen threads after the first
round's 9 minutes of pin access. The count fell by a quarter from the
fourth round to the fifth, as it did in ``engine_clock_detour``, so more
rounds would not have cleared it.

.. image:: pictures/engine_first_full_pass.png
   :width: 360

Top
===

The top was built against the engine's clock-tree abstract and timing
views. Its clock tree balances the four engine clock pins against the
insertion delay of those views with a delay line of twelve buffers, the
stage's limit: engine hold at FF then reads +13.2 ps into the engines and
+28.3 ps out of them.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup (SS)
     - hold
     - note
   * - synthesis
     - 12 s
     - -
     - -
     - 13,170 cells, 4,450 flops
   * - placement repair
     - 24 s
     - +99.8 ps
     - -5.6 ps
     - 14,730 cells
   * - clock tree
     - 106 s
     - -12.2 ps
     - +21.3 ps
     - 19,262 cells
   * - global route, after repair
     - 153 s
     - +37.3 ps
     - -17.8 ps (FF, from -29.7 before repair), not repaired
     - no overflow, 359 mm of wire
   * - detailed route
     - 2,537 s
     - -
     - -
     - 8,839 violations after the first round, none after the eighth; no
       antenna violation

A first top route was stopped by mistake in its third round; the figures
are those of its rerun from the same global-route database.

Fill and extraction read -0.1 ps of setup and -35.0 ps of hold at SS
with the flow's constraints, before the engine's views were rewritten from
its routed database.

.. image:: pictures/top_first_full_pass.png
   :width: 360

Sign-off
========

Both whole runs were made with ``--record``, side by side on four jobs
each. The engine's ended in 3,145 s with ``SIGNOFF FAIL``: 19 checks
passed (among them design, bench, coverage, mutants, equiv, structure,
crossings, placement, grid, power, ``ir``, macros, parasitics, corners,
sdc, constrained and exceptions), and gatesim, rtl, routing, drc, lvs,
slack, clocks and electrical failed. The verdict is FAIL and not OPEN
because the pending rows for those checks were written while the run was
going. The top's ended in 6,545 s, most of it in drc, with ``SIGNOFF FAIL``:
17 checks passed, and gatesim, equiv, rtl, macros, power, ``ir``, drc, lvs,
slack, clocks, electrical and levels failed. The bench and memory model changes of commit 3f99e06
were also made while the runs were going; the bench, coverage and gatesim
items of both runs used the earlier bench. The misses, with their figures,
stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - top
   * - slack
     - setup -321.6 ps at SS (2,451 endpoints), hold -46.0 ps at FF
     - setup -7.1 ps (one scan input), hold -38.2 ps at SS from
       ``ring_in_data[4]``
   * - electrical
     - 287 slew pins at SS (worst 774 ps), seven scan ports unbuffered
     - 63 slew pins at SS (worst 493 ps), ``ring_in_data[4]`` unbuffered
   * - clocks
     - clock slew 152.7 ps at TT, port-register skew 61.2 ps
     - clock slew 209.5 ps at TT on ring-clock pins
   * - lvs
     - 496 shorts
     - 2 shorts, at the engine's edge
   * - drc
     - 642 markers in 8 rules on 80 of 399 windows (M4 bends and spacing,
       V3, V4, M5)
     - 2,041 markers in 7 rules on 359 of 1,794 windows, nearly all at
       the engines' own violations
   * - gatesim
     - all runs from all ones: the memory model's collision report at
       1 ns, before reset
     - all runs on the synthesized netlist, before reset (see below)
   * - rtl
     - not judged: its Yosys run was ended by the kernel's out-of-memory
       killer at 20 GB, and in two reruns with ``--only rtl`` at 28 and
       37.7 GB, each beside another large run
     - 28 engine scan inputs and 29 lockup latches, as in equiv
   * - equiv
     - passed
     - 28 engine scan inputs driven by the top's chains
   * - levels
     - -
     - the engine's own run did not pass
   * - power, ir
     - passed (engine IR within 0.6%)
     - no activity: the workload failed on the final netlist
   * - macros
     - passed
     - the layout's engine abstract (clock-tree stage) differs from the
       routed engine's in 11 obstruction layers

The gate-level failures at the top were read after the run. On the
synthesized netlist every run stopped in the ring's first edges, before the
ring reset had acted: the bench judged a random ``ring_out_valid`` as a
packet of one beat, and from all ones the memory model reported a read and
write of one word at 1 ns. Both bench checks now wait for reset (commit
3f99e06). With that bench, the workload on the synthesized top passes from
seeds 1 and 2 and from all ones; from seed 3 an assertion of
``ldpc_minmax_lane`` (line 209) fires at 1 ns, since the lane's reset comes
through two engine registers that start in any state. The final netlist's
workload failed from cycle 369 with ring packets returning unanswered
(``unexpected ring packet a5a5 0000``), which was not diagnosed. Neither
gate-level check was rerun.

The project's own figures on the final databases::

    engine   utilization_pct 52.7    MISS, over 52.0
             slvt_pct 17.7           scan_chain_max 1515   MISS, over 1320
             clock_insertion_mean_ps 399.2   clock_skew_ps 276.0
             VDD_bist_pct 0.51       VSS_bist_pct 0.46 (func the same)
    top      slvt_pct 13.1           scan_chain_max 1729   MISS, over 1400
             channel_gap_west_um 10.080   channel_edge_west_um 4.320
             clock_insertion_mean_ps 581.2   clock_macro_insertion_mean_ps 254.5
             worst_bist_pct 0.45     total_bist_pct 0.96

The engine's scan-shift simulation on its routed database shifts all seven
chains (1,439 to 1,515 flops) and fails on length only. The top's stops in
its chain trace at ``u_engine_ne scan_out[0]``: the flow ends each top chain
on a top flop, and ``tests/scan/trace_chains.tcl`` still expects an engine's
scan output to reach a port directly. The four-state simulation passed.

Flat timing
===========

``make flat-timing FLAT_STAGE=final`` reads both levels' final netlists
and SPEF in sta, the engine linked four times, with propagated clocks,
one session for each mode and corner (685 s for ``func`` at SS, 471 s at
FF, about 9 GB each; ``make flat-timing`` fails, since the sessions miss). Every driver was annotated. A first attempt beside the
sign-off runs was stopped to free memory.

.. list-table::
   :header-rows: 1

   * - session
     - setup, all paths
     - setup across the engine boundary
     - hold, all paths
     - hold across the engine boundary
   * - ``func`` SS
     - -321.6 ps (inside the engine)
     - -27.9 ps, 3 endpoints (``scan_lockup_8`` to an engine chain's first
       flop)
     - -14.5 ps
     - +41.1 ps
   * - ``func`` FF
     - -
     - -
     - -46.0 ps (inside the engine)
     - -15.7 ps, 75 endpoints (``ld_se_data[48]_reg`` into the engine's
       load register)
   * - ``bist`` SS
     - -235.3 ps (inside the engine)
     - -27.9 ps, 3 endpoints (as in ``func``)
     - -14.5 ps
     - +41.1 ps
   * - ``bist`` FF
     - -
     - -
     - -46.0 ps (inside the engine)
     - -15.7 ps, 75 endpoints (as in ``func``)

The top's tree was balanced against the engine's clock-tree views
(+13.2 ps of hold into the engines at FF on those views), and the
boundary now reads -15.7 ps into the routed engines. The likely cause is a
later clock inside the routed engine than in those views; the two
insertion delays were not compared. Inside the engines flat timing gives
the engine's own sign-off figures (-321.6 ps and -46.0 ps).

Engine cells by unit
====================

The engine is 2.8 times the specification's estimate of about 26,000
cells, which is the cause of the bands' overflow. ``make LEVEL=engine
unit-cells`` (``flow/metrics/unit_cells.tcl``, 864 s and about 10 GB)
counts generic two-input gates and flops of each unit with the hierarchy
kept (79,596 in all):

.. list-table::
   :header-rows: 1

   * - unit
     - generic gates and flops
     - flops
   * - engine glue (read and write steering of 27 memories, lane schedule)
     - 14,754
     - 193
   * - fast-mode update
     - 12,512
     - 217
   * - loader
     - 11,089
     - 305
   * - four shared sorters
     - 15,072
     - 384
   * - five fast-mode minimum finders
     - 2,160
     - 360
   * - two min-max lanes
     - 9,062
     - 3,158
   * - syndrome check
     - 4,931
     - 1,090
   * - BIST
     - 4,190
     - 216
   * - 27 memory wrappers
     - 3,933
     - 3,906
   * - mode control, ring node, unloader
     - 529
     - 176

Each lane's edge records move through a 32-bit shift register of 21 stages
(672 flops a lane), and the memory wrappers' capture and write registers
are 39% of the flops. The flop budget of the scan chains (about 9,100 an
engine with the top's head segments) needs about 1,050 fewer engine flops,
and the routing needs fewer gates in the glue, loader and fast-mode units.
Neither change was made in this pass.

Not done
========

- The engine is not routed clean. Its congestion needs fewer cells and
  flops (section above) or more routing room; neither was tried here.
- The top was laid out against the engine's clock-tree views and was not
  rebuilt against the routed engine's, so its clock tree balances an
  insertion delay that the routed engine does not have, and sign-off's
  ``macros`` check sees the older abstract.
- No ECO ran: the top's hold miss at ``ring_in_data[4]`` and its one setup
  endpoint were left as they are.
- The engine's ``rtl`` check was not judged, and the gate-level checks were
  not rerun after the bench changes.
- The top's scan-shift simulation did not run past its chain trace.
- RTL freeze is not declared, since the RTL changes that this pass calls
  for (flops and cells of the engine) are not made.
