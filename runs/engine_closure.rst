=====================================
Engine closure, first round
=====================================

The whole sign-off run of ``engine_floorplan_route`` left the engine at
-63.8 ps setup and -6.5 ps hold at SS, with 98 slew pins over the limit,
although its global route had read +7.2 ps after repair. This run read the
causes from that run's reports and databases, put every fix they justified
into one engine run from synthesis, and judged it at global route and on
the routed database.

Causes
======

Of the 210 failing setup endpoints in sign-off's ``func`` report at SS,
111 start at ``feed_cycle`` or ``feed_column`` and end in the sorters, and
84 start at ``fast_update_group`` and end at the posterior memories' write
data or the syndrome ring. The worst path shows the cost of one control
register driving a decode and a buffer tree across the engine::

    0.4814 v feed_cycle[3]_reg/QN (SDFHx1_ASAP7_75t_R)
    0.5706 v _089745_/Y (OR3x2_ASAP7_75t_SL)
    0.7025 v wire25968/Y (BUFx16f_ASAP7_75t_SL)      46 loads, 78.4 fF
    0.8834 v place13046/Y (BUFx12f_ASAP7_75t_SL)     181 ps of it wire
    1.3710 v g_sorter[0].g_shared.u_sorter.vector[26]_reg/D
                                       -0.0638   slack (VIOLATED)

A fit of each routed net's length per layer against sign-off's SPEF
(``make rc-fit``, 23,091 signal nets) put the platform's wire capacitance
6 to 11% low on M2 to M5. With the fitted values the global-route estimate
of the same database read +4.7 ps instead of +7.2 ps, so wire RC explains
2.5 ps of the 71 ps gap and 68.5 ps remain.

The clock arrivals in sign-off's timing were bimodal: the 1,024 syndrome
ring registers behind the two clock gates arrived at about 245 ps, the rest
at 360 to 430 ps. The tree builder feeds the gates from near the root and
does not balance their branches against the free ones.

Changes
=======

- RTL (commit "Engine RTL: lane column selects..."): the lane input muxes
  take one-hot column selects from registers of their own, one per lane,
  column and word half, decoded a cycle early from ``feed_cycle_2``. The
  fast-update write group has nine copies for the column pairs and nine
  for the syndrome's muxes. Sign-off's lock, design, bench, coverage and
  mutants pass on the new RTL at both levels.
- ``flow/rc.tcl``: the fitted wire RC, read by every stage from resize on.
  This run's placement still used the platform's values.
- Clock tree: buffers ahead of each clock gate until its registers' mean
  arrival is within 10 ps of the free registers', and the scan chains
  reordered by clock leaf after the tree.
- Global route: setup margin 65 ps, slew margin 30%, cap margin 20%, and
  hold repair at both corners with 10 ps of margin.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - ``engine_floorplan_route``
     - this run
   * - synthesis
     - 74,165 cells
     - 72,426 cells, 10,245 flops
   * - placement (SS, ``func``)
     - -57.6 ps
     - -49.5 ps, now from ``capture[1323]_reg`` into a sorter
   * - placement repair
     - +10.6 ps, 49.8% utilization
     - +13.0 ps, 49.0%
   * - clock tree
     - 7,030 hold buffers, 88,255 cells, 51.6%
     - 4,668 hold buffers, 82,004 cells, 50.3%; +10.0 ps setup,
       +15.0 ps hold
   * - gated branches
     - about 100 ps early
     - 99.8 and 101.6 ps early, then 4.9 and 3.1 ps late after four
       buffers each
   * - scan pairs on different leaves
     - 4,225
     - 628
   * - register clock skew (placement estimate)
     - not measured at this stage
     - 108.7 ps (``make LEVEL=engine metrics METRICS_STAGE=cts``)
   * - global route, before repair
     - -137.6 ps setup, -20.8 ps hold
     - -64.9 ps setup, -15.1 ps hold, no overflow, 1,037 mm
   * - global route, after repair
     - +7.2 ps setup, -20.8 ps hold (not repaired)
     - +33.9 ps setup, +10.0 ps hold; 635 slew buffers, 205 setup
       buffers, 32 hold buffers
   * - global route stage time
     - 1,078 s
     - 1,307 s

Setup repair at global route ended at +50.6 ps with 58 endpoints short of
the 65 ps margin, and the incremental route after legalization took it to
+33.9 ps. The engine's chains are 1,225 and 1,226 flops, inside the 1,230
that leave 170 top flops on each of the 28 chains.

Detailed route and extraction
=============================

``make LEVEL=engine final`` then routed the global-route database with
fourteen threads (3,156 s, with the earlier stages held by ``make -o``),
filled it and wrote the GDS. The router's violations by round::

    round      0       1      2      3    4    5    ...  9   10   11   12
    this run   33,188  8,965  7,760  695  170  105  ...  11  10   10   0

No antenna violation was reported. The final stage's own extraction (the
rules that sign-off uses, with the technology LEF's via resistances) read
at SS::

    worst slack max 16.8
    worst slack min 33.5
    tns max 0.0

So the gap between the global-route estimate after repair and extraction
fell from 71 ps to 17 ps. Sign-off's slack and electrical checks alone on
this database (``signoff run --only slack,electrical``, 484 s) agree::

    figures: period_ns=1 setup_slack_ns=0.016756 hold_slack_ns=-0.00225
    fail hold/func/FF: -0.00225 ns, g_post[17].u_sram.read_enable_q_reg/QN
         to g_post[17].u_sram.u_macro/ren_in; 1 of 21563 endpoints miss
    fail slew/func/SS: 22 pins over; worst _109135_/B1 0.342 ns

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``engine_floorplan_route``
     - this run
   * - setup, SS
     - -63.8 ps, 210 endpoints
     - +16.8 ps, met in every mode
   * - hold
     - -6.5 ps at SS (13), -4.4 ps at FF (20)
     - -2.25 ps at FF, one endpoint (a memory's read enable)
   * - slew over 320 ps (SS, TT, FF)
     - 98, 51, 70 pins, worst 381 ps
     - 22, 11, 14 pins, worst 342 ps

.. image:: pictures/engine_closure.png
   :width: 480

Top IR with the segmented abstract
==================================

``flow/abstract.tcl`` now writes each M5 supply strap of the engine as one
pin piece per top M6 pitch. On the top's grid every piece gets exactly one
via and the grid is unchanged. To judge it before a top rebuild, the top's
final DEF of ``engine_floorplan_route`` was read again with the new LEF
(``/var/cache`` scratch, not committed) and sign-off's ``ir`` alone was run
on it::

    FAIL  ir           2 of 3 items passed, 623 s
            fail pending/*: nothing fails under the pending row ldpc_decoder:ir
    ir_drop_pct 0.68, ir_drop_mv 4.76

That is 0.68% against the 2.4% limit, where the full-height pins read
6.74%. The top's own database still carries the old pins, so the row stays
until the top is rebuilt.

Not run or not checked
======================

- The ECO stage's new set-up (review finding L3) has not run.
- The engine's rtl check was started beside this run's global route and
  stopped before its Yosys run ended, to leave the memory to the detailed
  route. It has still not run alone.
- The top has not been rebuilt with the new abstract, ring-clock leaves
  and engine views.
- The engine's whole sign-off run has not been made on this database,
  only its slack and electrical checks.
