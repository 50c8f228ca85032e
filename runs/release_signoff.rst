=====================================================
Release 1.0: make signoff from a clean checkout
=====================================================

Review findings L6 and L11. This run cloned the repository at commit
63852b6 into a new folder, linked ``build/`` to a new, empty cache
folder, and ran ``make signoff`` there once, as a new user would, with
``/usr/bin/time -v`` around it, starting at 00:47:04 UTC. The flow is the
one of run ``trim_signoff`` with the ECO's access retry and the trim
stage's slew swaps (commit 9f17278). Nothing else ran on the machine
while it ran but short reads of its finished files (hashes, the pin
order, capture cone and doc-figures scripts and the layout pictures,
each a few seconds).

Steps
=====

``build/signoff_make/steps.txt`` (name, exit status, wall time, largest
process)::

    top_synth          exit   0      10 s     126596 kB
    engine_flow        exit   0    8485 s   38227052 kB
    four_state         exit   0      15 s     102760 kB
    engine_scan        exit   0     402 s    1193936 kB
    engine_signoff     exit   0    2298 s    9994380 kB
    top_flow           exit   0    3611 s   19838504 kB
    scan_in_proof      exit   0      14 s     601968 kB
    bist               exit   0     693 s    3437388 kB
    top_scan           exit   0    2206 s    4636456 kB
    top_signoff        exit   0    3864 s   16562024 kB
    top_metrics        exit   0      40 s    2157568 kB
    engine_metrics     exit   0      89 s    2425560 kB
    handoff            exit   0     841 s    2582524 kB
    ir_bist            exit   0     878 s    4491596 kB
    flat_timing        exit   0    1443 s    8501432 kB
    wall time 17403 s
    peak memory in use 40399 MB
    sign-off runs (--release): ldpc_engine: SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults ldpc_decoder: SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signed off

The script's peak memory in use is sampled every 5 s; with nothing else
running it is the build's own. ``/usr/bin/time -v`` around ``make
signoff`` read 4:50:02 of wall time and exit status 0, and its largest
process was the engine's detailed route (38.2 GB on fourteen threads).
The script's last line reads ``signed off``.

The large steps did not overlap: the engine's detailed route and its
ECO's route ran with only the top's synthesis (10 s) beside them, and
the engine's sign-off run (rtl check included) ran beside the top's
stages, whose detailed route took 41 min of the top flow's 3,611 s.

The engine
==========

Stage times (``build/engine/runtime.txt``, seconds): synth 136, floorplan
10, pdn 75, place 1,025, resize 144, cts 427, grt 1,617, route 2,590, eco
1,760, trim 158, final 135, gds 17; the views follow. Synthesis and
placement gave the same files as runs ``clean_signoff`` and
``trim_signoff`` (equal SHA-256 of ``synth.v`` and ``place.odb``); the
resize stage's detailed placement reads 795,849.2 um of wire after
legalization, against 795,849.3 and 795,849.4 um in those runs, and the
builds part from there. Global route after repair read +23.2 ps of
setup at SS and +10.2 ps of hold. The detailed route ended with 0
violations.

The ECO stage (``build/engine/eco.log``)::

    worst slack max -27.3
    worst slack min -0.8
    slew swaps: 14
    pins over 320 ps after the swaps: 3
    port register clock swaps: 4
    setup round 0: 13 endpoints under 5 ps
    setup round 1: 0 endpoints under 5 ps
    setup swaps: 46
    worst slack max 7.7
    hold round 0: 1 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in -0.9 ps: swapped
    hold round 1: 1 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in 2.1 ps: not mended
    hold swaps: 0 data-path cells, 1 memory clock taps
    wire-bound nets over 320 ps: 1, to ports: 1
    nets rerouted: 4 (net13559, eco_slew_0_net24640, eco_port_0_net24641, rt_data[57])
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.decision_key\[39\]_reg/SE does not have access point
    ECO reroute stopped: DRT-1231
    access retry 1: nets rerouted as well: net17717

The ECO's first extraction of the routed engine read -27.3 ps of setup;
46 swaps brought it to +7.7 ps. The incremental reroute of the four split
or swapped nets stopped on a scan enable pin that the ECO had not touched,
as in every clean build before. This time the access retry took the
wires off that pin's net (``net17717``) and routed again, once, with no
fallback: the ECO stage took 1,760 s, against 2,836 s and 3,322 s with
the fallback route in runs ``trim_signoff`` and ``clean_signoff``. The
router ended with 42 violations in its own count (32 shorts on M2 to M4,
6 end-of-line keep-outs, 2 end-of-line spacings, 2 cut spacing tables), which sign-off's routing, DRC and LVS checks do not find
(below); the count is not explained.

The trim stage (``build/engine/trim.log``), on its own extraction of the
ECO's database::

    worst slack max 7.8
    worst slack min 2.1
    slew swaps: 0
    setup swaps: 0
    hold round 0: 1 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in 2.1 ps: not mended
    memory branch round 0: 1 memories with an input under 5 ps
      g_post[17].u_sram.u_macro/ren_in 2.1 ps: wire17945 one flavor faster (3 memories, setup 590.1 ps)
    memory branch round 1: 1 memories with an input under 5 ps
      g_post[17].u_sram.u_macro/ren_in 4.0 ps: wire17947 one flavor faster (6 memories, setup 585.2 ps)
    memory branch round 2: 0 memories with an input under 5 ps
    memory branch swaps: 2
    worst slack max 7.8
    worst slack min 5.8

The memory read enable that missed in run ``trim_signoff`` was again the
engine's worst hold endpoint, and the memory clock branch swaps took it
from +2.1 to +5.8 ps. The final stage's extraction read +7.8 ps of setup.

The engine's sign-off run, ``signoff run signoff/ldpc_engine.toml
--release -j 8`` (2,298 s, 10.0 GB), read SIGNOFF PASS::

    PASS  slack        54 of 54 items passed, 1224 s
    PASS  electrical   19 of 19 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  lvs          7 of 7 items passed, 397 s
    PASS  routing      6 of 6 items passed, 2281 s
    PASS  rtl          6 of 6 items passed, 1959 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(seven of its 29 passed checks shown). Setup +7.8 ps at SS, in ``func``
and ``bist`` alike (``capture[432]_reg`` to
``g_sorter[0].g_shared.u_sorter.vector[50]_reg/D``); hold +5.8 ps at FF
(``g_post[17].u_sram.read_enable_q_reg`` to the memory's ``ren_in``,
whose timing view is typical only); output ports +140.0 ps of setup and
+39.2 ps of hold. Worst slew 302.0 ps at FF and 296.2 ps at SS (limit
320 ps), clock slew 54.0 ps at TT (limit 60 ps), register clock skew
92.8 ps, ``clk`` port registers within 30.9 ps of their mean in ``func`` at SS
(limit 50 ps).
Clock arrival at the registers: ``clk`` 373.1, 279.8 and 227.3 ps at SS,
TT and FF; ``ring_clk`` 98.2, 72.1 and 57.5 ps. Static IR drop 0.26% (VDD) and
0.32% (VSS) of the engine's 0.6% share, power 253.9 mW (229.8 mW in the memories), cell
area 11,180 um2, wire length 932,489 um, 86,165 placed standard cells at
51.5% of the rows. The record passes. The mutation check passes at 90%
of its mutants killed, with its survivors listed in its report.

.. image:: pictures/release_signoff_engine.png
   :width: 480

The top
=======

The top was built against the engine's views of this build. Stage times
(``build/top/runtime.txt``, seconds): synth 10, floorplan 18, pdn 88,
place 111, resize 35, cts 154, grt 432, route 2,482 (0 violations), eco
52, trim 59, final 59, gds 46. The ECO read +59.6 ps of setup and +2.7 ps
of hold on its extraction and swapped 20 clock buffers of late port
registers; no slew or setup swap was needed and it added no cell, so
nothing was rerouted. One scan input,
``u_return_arbiter.g_buffer[2].u_buffer.g_entry[4].word[50]_reg/SI`` from
``bm_wr_out[283]_reg``, stayed at +3.2 ps (no swap on its path adds
delay); the trim stage read the same and changed nothing.

The top's sign-off run, ``signoff run signoff/ldpc_decoder.toml --release
-j 8`` (3,864 s, 16.6 GB, beside the top's scan and BIST simulations;
the DRC deck took 3,854 s of it), read SIGNOFF PASS::

    PASS  slack        54 of 54 items passed, 834 s
    PASS  electrical   19 of 19 items passed, 832 s
    PASS  routing      6 of 6 items passed, 1336 s
    PASS  lvs          7 of 7 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 3854 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(seven of its 30 passed checks shown). Setup +58.1 ps at SS
(``scan_in[0]`` to ``ring_out_data[4]_reg/SI``), output ports +104.9 ps; hold +3.2 ps at FF (the scan input
above), output ports +92.6 ps. Worst slew 292.5 ps at SS, clock slew
28.3 ps at TT, ``clk`` port registers within 40.7 ps of their mean in
``func`` at SS (limit 50 ps). Static IR 0.46% (VDD) and 0.32% (VSS) of the top's
2.4%, power 1,025.5 mW of which 1,015.6 mW in the four engines' views,
13,166 synthesized cells and 21,721 placed standard cells (87.2% of the
spine's rows). The record passes: cell area 3,294 um2 against 3,323
recorded, wire length 327,924 um against 328,864. ``levels`` reads the
engine's report of this run.

.. image:: pictures/release_signoff_top.png
   :width: 480

The BIST march on the final netlists, the scan shift and capture of
every chain, the scan input proof and the four-state run passed; their
logs are in ``runs/bist_scan.rst``.

Flat timing, IR in bist, metrics and hand-off
=============================================

``make -j3 flat-timing FLAT_STAGE=final`` on the final netlists and SPEF
of both levels (six sessions, three side by side; 1,443 s for the step),
worst slack in ps, with no failing endpoint anywhere:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - setup across the boundary
     - hold
     - hold across
   * - ``func`` and ``bist``, SS
     - +7.8
     - +504.0
     - +17.9
     - +67.6
   * - ``func`` and ``bist``, FF
     - -
     - -
     - +3.2
     - +14.7
   * - ``shift``, SS
     - +664.9
     - +4,383.1
     - +17.9
     - +79.0
   * - ``shift``, FF
     - -
     - -
     - +5.8
     - +16.1

The worst setup is the engine's own sorter endpoint, in its copies, and
the worst hold in ``func`` and ``bist`` at FF the top's scan input named
above; in ``shift`` at FF it is the engine's memory read enable.

``make ir-bist`` (878 s): the engine drops 0.27% (VDD) and 0.29% (VSS) in
both modes, the top 0.42% and 0.43% in ``func`` and ``bist``, 0.72% for
both levels together. The layout metrics (``make metrics``): engine
86,165 standard cells at 51.5%, 17.6% SLVT; top 21,721 at 87.2%, 11.9%
SLVT; top chains 1,383 to 1,385 flops. ``make handoff`` (841 s) built
every view; its manifest is in ``runs/handoff.rst``. ``make doc-figures
FIGURES_RUN=release_signoff`` and ``make pin-order
PIN_ORDER_RUN=release_signoff`` then wrote the integration notes' tables
and the pin orders from this build (the pin orders are unchanged from run
``clean_signoff`` but for the run's name), and
``flow/metrics/capture_cone.py`` on the engine's final netlist counted
3,235 of its 86,165 standard cells (3.75%) fed only by the capture
registers, memory read data and constants (review finding L4).

Verdict
=======

``make signoff`` ran in one piece from a clean checkout at commit 63852b6,
every step passed, in 4 h 50 min on 15 cores, with the engine's detailed
route the largest process (38.2 GB) and 40.4 GB the machine's peak memory
in use. Both sign-off runs with the release bars read SIGNOFF PASS: the
engine at setup +7.8 ps and hold +5.8 ps, the top at setup +58.1 ps and
hold +3.2 ps, and ``levels`` passes on the engine's report of the same
build. This build is release 1.0. Review findings L6 and L11 are closed.
The hold margins are thin at both levels (open in the README), and the
builds part at the resize stage, so another clean build lands on margins
of its own.
