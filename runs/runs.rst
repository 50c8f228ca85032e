====
Runs
====

Each row is a run that decided something. Slacks are at SS with placement
parasitics unless the stage says otherwise. Overflow is the global router's
total. A dash is a figure that the run did not measure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``engine_first_place``
     - engine
     - global route
     - -29.8
     - -139.1
     - -7.8
     - 189,458
     - -
     - 23,540 core, 79.6% used
   * - ``top_first_place``
     - top
     - global placement, IR
     - -55.9
     - -381.8
     - -6.2
     - -
     - -
     - 115,417 die
   * - ``bench_rtl``
     - both
     - RTL testbench
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``engine_outline``
     - engine
     - global placement
     - -105.7 (``bist``), -50.5 (``func``)
     - -1,583.6, -2,901.4
     - -6.8
     - -
     - -
     - 33,352 core, 54.4% used
   * - ``engine_outline`` (second run)
     - engine
     - global placement
     - -90.7 (``bist``), -78.5 (``func``)
     - -1,114.6, -14,301.9
     - -6.8
     - -
     - -
     - 33,352 core, 55.1% used
   * - ``top_place``
     - top
     - global placement
     - -69.9
     - -69.9
     - -5.9
     - -
     - -
     - 159,414 die
   * - ``engine_repair``
     - engine
     - placement repair
     - +11.9 (``func``), +20.1 (``bist``)
     - 0
     - -7.0
     - -
     - -
     - 33,558 core, 55.6% used
   * - ``engine_clock_tree``
     - engine
     - clock tree, larger outline
     - +8.8
     - 0
     - +12.9 (FF)
     - -
     - -
     - 36,961 core, 50.9% used
   * - ``top_clock_tree``
     - top
     - clock tree
     - -0.8
     - -0.8
     - +8.4 (SS), +14.6 (FF)
     - -
     - -
     - 174,220 die
   * - ``scan_shift``
     - both
     - scan-shift and four-state simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``top_route``
     - top
     - detailed route, extraction on a copy
     - -18.0 (sign-off, routed)
     - -
     - -5.5 (FF)
     - 0
     - 0
     - 174,220 die
   * - ``engine_global_route``
     - engine
     - global route
     - -955 (global-route estimates)
     - -
     - -128
     - 52,690
     - -
     - 36,961 core, 50.9% used
   * - ``engine_spread_floorplan``
     - engine
     - global route of trial placements, then placement repair
     - +12.6 (``func``), +12.9 (``bist``)
     - 0
     - -8.1
     - 10,134 (trial F)
     - -
     - 36,961 core, 50.6% used
   * - ``engine_spread_route``
     - engine
     - global route, repair
     - -109.7 (global-route estimates, after repair)
     - -16,106
     - -189.7 (FF, before repair)
     - 7,909
     - -
     - 36,961 core, 51.5% used after the tree
   * - ``top_route_engine_views``
     - top
     - detailed route, extraction on a copy
     - -2.4 (extracted, SS)
     - -2.4
     - +21.8 (SS)
     - 0
     - 0
     - 174,220 die
   * - ``engine_clock_detour``
     - engine
     - trial global routes; detailed route of the earlier database stopped
       in round 10; clock tree with 40 um clock nets, global route
     - -293.8 (global-route estimates, after repair and incremental route)
     - -79,689
     - -75.8 (FF, global-route estimates)
     - 8,000
     - 8,004 (earlier database, round 9)
     - 36,961 core, 52.2% used after the tree
   * - ``first_full_pass``
     - engine
     - detailed route capped at five rounds, fill, GDS, views, whole
       sign-off run
     - -321.6 (sign-off, SS, ``func``)
     - -255,900 (sign-off, 2,451 endpoints)
     - -46.0 (sign-off, FF)
     - 7,765
     - 14,042
     - 36,961 core, 52.7% used
   * - ``first_full_pass``
     - top
     - detailed route, fill, GDS, whole sign-off run (laid out against the
       engine's clock-tree views)
     - -7.1 (sign-off, SS)
     - -7.1
     - -38.2 (sign-off, SS), -26.1 (FF)
     - 0
     - 0
     - 174,220 die
   * - ``engine_floorplan``
     - engine
     - global placement, trial global route
     - -85.2 (``func``), -80.8 (``bist``)
     - -8,901.3, -4,368.6
     - -6.8
     - 22 (trial, no repair)
     - -
     - 36,743 core, 49.4% used
   * - ``engine_floorplan_route``
     - engine
     - detailed route, fill, GDS, views, whole sign-off run
     - -63.8 (sign-off, SS, ``func`` and ``bist``)
     - -4,165 (sign-off, 210 endpoints)
     - -6.5 (sign-off, SS), -4.4 (FF)
     - 0
     - 0 (router), sign-off DRC and LVS pass
     - 36,743 core, 51.7% used
   * - ``engine_floorplan_route``
     - top
     - detailed route, fill, GDS, whole sign-off run (against the routed
       engine's views)
     - pass (sign-off); +24.2 at the final stage
     - 0
     - -20.6 (sign-off, FF, 335 endpoints), -9.7 (SS)
     - 0
     - 0 (router), sign-off LVS passes
     - 174,220 die
   * - ``engine_closure``
     - engine
     - detailed route, fill, GDS
     - +16.8 (final stage's extraction, SS); +33.9 at global route
     - 0.0
     - +33.5 (final stage's extraction, SS); +10.0 at global route
     - 0
     - 0 (router)
     - 50.3% used after the clock tree
   * - ``engine_closure``
     - top
     - IR alone, the routed top read with the segmented engine abstract
     - -
     - -
     - -
     - -
     - -
     - sign-off IR 0.68%
   * - ``engine_eco``
     - engine
     - ECO (threshold swaps), fill, GDS, whole sign-off run
     - +16.8 (sign-off)
     - 0.0
     - +0.55 (sign-off)
     - 0
     - sign-off DRC, LVS and routing pass
     - 36,961 die
   * - ``top_rebuild``
     - top
     - rebuilt from placement against the final engine views, detailed
       route, ECO, fill, GDS, whole sign-off run
     - -10.0 (sign-off, two scan paths); +89.1 at the final stage
     - -15.4 (sign-off)
     - +5.4 (sign-off)
     - 0
     - 0 (router), sign-off DRC and LVS pass
     - 174,220 die
   * - ``bist_scan``
     - both
     - BIST march and scan shift and capture on the final netlists
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``engine_slew``
     - engine
     - ECO with a split wire-bound net and an incremental reroute, fill,
       GDS, views, whole sign-off run (OPEN on the rtl 'tool:' row)
     - +16.8 (sign-off)
     - 0.0
     - +0.55 (sign-off)
     - 0
     - 0 (router), sign-off DRC, LVS and routing pass
     - 36,961 die
   * - ``top_lockups``
     - top
     - rebuilt from the floorplan with the scan fixes, ECO with a split
       net and a hold buffer, fill, GDS, whole sign-off run (OPEN on
       levels), flat timing met
     - +70.9 (sign-off)
     - 0.0
     - +5.7 (sign-off)
     - 0
     - 0 (router), sign-off DRC, LVS and routing pass
     - 174,220 die
   * - ``rtl_positions``
     - both
     - constant tap-position tables in the RTL (df560dc); whole sign-off
       runs of both levels on the layouts of ``engine_slew`` and
       ``top_lockups``: SIGNOFF PASS at both
     - +16.8 engine, +70.9 top (sign-off)
     - 0.0
     - +0.55 engine, +5.7 top (sign-off)
     - -
     - sign-off DRC, LVS and routing pass
     - 36,961 and 174,220 die
   * - ``clean_build``
     - both
     - ``make signoff`` from a clean checkout at df560dc: stopped in the
       engine's ECO (review finding L10); after the ECO fix, the engine
       reads SIGNOFF PASS with the release bars once its figures are
       recorded
     - +11.9 engine (sign-off)
     - 0.0
     - +1.46 engine (sign-off)
     - 0
     - engine: sign-off DRC and routing pass; 42 router violations left
       by the ECO's reroute
     - 36,961 die
   * - ``clean_signoff``
     - both
     - ``make signoff`` in one piece from a clean checkout at b1417d3:
       every step ran; the engine's release run failed on setup (L11), the top's only on ``levels``; the trim stage mends the engine on a copy
     - -1.8 engine, +75.3 top (sign-off, SS)
     - -1.8 engine
     - +0.23 engine, +0.26 top (sign-off, FF)
     - 0
     - sign-off DRC, LVS and routing pass at the engine and the top; the
       engine's router counts 92 after the ECO's fallback route
     - 36,961 and 174,220 die
   * - ``trim_signoff``
     - both
     - ``make signoff`` with the trim stage from a clean checkout at
       7e9da65, stopped twice: the engine's hold missed at a memory read
       enable (trim extraction), and after memory clock branch swaps
       (0e89af8) its release run failed on slew alone; the ECO's access
       retry (9f17278) on a copy of the routed engine reads SIGNOFF PASS
       for the engine (setup +5.7, hold +0.70 ps); the top not signed
       off
     - +9.3 engine (sign-off, SS)
     - 0.0
     - +0.13 engine (sign-off, FF)
     - 0
     - engine: sign-off DRC, LVS and routing pass; slew 330.2 ps on one
       net; the top was routed but not signed off
     - 36,961 and 174,220 die
   * - ``release_signoff``
     - both
     - ``make signoff`` in one piece from a clean checkout at 63852b6,
       every step passed in 4 h 50 min; both release runs read SIGNOFF
       PASS; release 1.0
     - +7.8 engine, +58.1 top (sign-off, SS)
     - 0.0
     - +5.8 engine, +3.2 top (sign-off, FF)
     - 0
     - sign-off DRC, LVS and routing pass at both levels; the engine's
       router counts 42 after the ECO's reroute with one access retry
     - 36,961 and 174,220 die
   * - ``bist_mend_build``
     - engine
     - ``make signoff`` from a clean checkout at 4de88f8, stopped after
       the engine's trim stage: high-fanout nets came out of routing over
       the slew limit, and the ECO's splits and access retry left 975
       router violations
     - -440.7 (trim extraction)
     - -
     - -
     - -
     - router: 975 after the ECO's reroute
     - 36,961 die
   * - ``bist_mend_release``
     - both
     - both levels built by level at 97e8b9d to 33362dd, the record
       renewed on each final layout, and both release runs read SIGNOFF
       PASS (engine at 33362dd, top at ac79cee); release 1.1
     - +16.2 engine, +60.0 top (sign-off, SS)
     - 0.0
     - +4.7 engine, +0.7 top (sign-off, FF)
     - 0
     - sign-off DRC, LVS and routing pass at both levels; the engine's
       ECO routed nothing, the top's reroute ended with 0
     - 36,961 and 174,220 die
