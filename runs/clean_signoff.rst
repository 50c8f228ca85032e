=====================================================
make signoff in one piece from a clean checkout
=====================================================

Review finding L6: ``make signoff`` had never run in one piece. This run
cloned the repository at commit b1417d3 into a new folder on a machine
whose caches were empty, linked ``build/`` to a new, empty cache folder,
and ran ``make signoff`` there once, as a new user would, with
``/usr/bin/time -v`` around it. ``make signoff`` runs ``flow/signoff.sh``:
both levels from their sources to GDS, the sign-off command on each with
the release bars (``--release``), and the project's own checks, side by
side where memory allows. It started at 12:46:44 UTC.

Steps
=====

``build/signoff_make/steps.txt`` (name, exit status, wall time, largest
process)::

    top_synth          exit   0      16 s     126332 kB
    engine_flow        exit   0    8679 s   38077688 kB
    four_state         exit   0      20 s     102528 kB
    engine_scan        exit   0     482 s    1194372 kB
    engine_signoff     exit   1    2630 s   10435524 kB
    top_flow           exit   0    4171 s   18504180 kB
    scan_in_proof      exit   0      15 s     601784 kB
    bist               exit   0     858 s    3458164 kB
    top_scan           exit   0    3007 s    4637140 kB
    top_signoff        exit   1    4655 s   17583780 kB
    top_metrics        exit   0      43 s    2158504 kB
    engine_metrics     exit   0      98 s    2430320 kB
    handoff            exit   0     888 s    2601000 kB
    ir_bist            exit   0     906 s    4521064 kB
    flat_timing        exit   2    1592 s    8585900 kB
    wall time 19098 s
    peak memory in use 40973 MB
    sign-off runs (--release): ldpc_engine: SIGNOFF FAIL ldpc_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults ldpc_decoder: 
    not signed off: engine_signoff top_signoff flat_timing

The machine's peak memory in use is sampled every 5 s by the script. It
includes two runs made beside this one on the same machine (below, The
trim stage tried on this build): a sign-off ``slack`` run at four jobs on
a copy of the engine and the engine's floorplan and placement again at
seven threads, both while the top's detailed route and the engine's
sign-off run were going. The largest process of each step is the step's
own. ``/usr/bin/time -v`` around ``make signoff`` read 5:18:18 of
wall time. The script's verdict line names the engine's verdict and leaves
the top's empty: it looks for the top's log under the name
``decoder_signoff.log``, where the step writes ``top_signoff.log``
(fixed after this run). The top's run read SIGNOFF FAIL on ``levels``
alone (below).

The large steps did not overlap: the engine's detailed route and its
ECO's route ran with only the top's synthesis (16 s) beside them, and
the engine's sign-off run (rtl check included) ran beside the top's
stages.

The engine
==========

Stage times (``build/engine/runtime.txt``, seconds): synth 133, floorplan
9, pdn 71, place 872, resize 103, cts 335, grt 1,110, route 2,225, eco
3,322, final 132, gds 20; the views follow. The detailed route ended with
0 violations.

The ECO stage (``build/engine/eco.log``)::

    worst slack max 4.7
    worst slack min -4.4
    pins over 320 ps after the swaps: 5
    setup round 0: 1 endpoints under 5 ps
    setup round 1: 0 endpoints under 5 ps
    worst slack max 6.4
    hold round 0: 12 endpoints under 5 ps
    wire-bound nets over 320 ps: 1, to ports: 1
    nets rerouted: 4 (net13483, eco_slew_0_net24606, eco_port_0_net24607, rt_data[57])
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.record_line\[613\]_reg/SE does not have access point
    ECO reroute stopped: DRT-1231

As in run ``clean_build``, the incremental reroute stopped on a scan
enable pin that the ECO had not touched, and the fallback destroyed every
wire and routed the engine again from the guides (38 min 45 s, 37.2 GB
peak). The router ended its rounds with 92 violations in its own count
(60 shorts, 18 end-of-line keep-outs, 9 metal spacings, 4 cut spacing
tables, 1 cut short), on and around the rerouted nets. The sign-off
command's routing, DRC and LVS checks pass on the result (below), and its
figure ``router_violations`` reads 0. One of the router's shorts, between
``net13521`` and ``net13483`` on M4, was looked up in the final DEF, and
neither net has an M4 wire or via in the marker's box; the router's count
was not explained further.

The final stage's extraction read -1.8 ps of setup at SS on one endpoint
(``tns max -1.8``), where the ECO had judged its swaps at +6.4 ps before
its reroute.

The engine's sign-off run, ``signoff run signoff/ldpc_engine.toml
--release -j 8`` (2,630 s, 10.4 GB), read::

    FAIL  slack        52 of 54 items passed, 1095 s
            fail setup/func/SS: -0.001768 ns (at least 0), capture[525]_reg/QN to g_sorter[0].g_shared.u_sorter.vector[15]_reg/D; 1 of 21564 endpoints miss, by 0.001768 ns in all
            fail setup/bist/SS: -0.001768 ns (at least 0), capture[525]_reg/QN to g_sorter[0].g_shared.u_sorter.vector[15]_reg/D; 1 of 21545 endpoints miss, by 0.001768 ns in all
    PASS  routing      6 of 6 items passed, 2611 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ldpc_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the record among them: cell area 11,191 um2
against 11,180 recorded, wire length 932,899 um against 932,414, power
253.9 mW, synthesized cells 73,310 as recorded. Hold at FF reads
+0.23 ps, on a memory read enable (``g_post[17]``), whose timing view is
typical only. Clock arrival at the registers: ``clk`` 378.6, 284.9 and
232.5 ps at SS, TT and FF; ``ring_clk`` 98.3, 72.1 and 57.6 ps. Register
clock skew 95.6 ps, port register skew 31.8 ps, clock slew 50.4 ps.

.. image:: pictures/clean_signoff_engine.png
   :width: 480

The same sources did not give the same engine as run ``clean_build``
(commit df560dc, whose flow differs only in the ECO stage): global route
after repair read +38.6 ps against +23.2 ps, and the detailed route took
2,225 s against 2,977 s. The synthesized netlist is the same on this
machine when synthesized again (equal SHA-256). Floorplan, power grid and placement,
run again on this machine at the same seven threads in a folder of their
own, gave byte-identical databases and DEF, so those stages repeat here.
The later stages were not run twice, and the earlier build's databases
are gone, so where the two builds parted is
not known.

The trim stage tried on this build
==================================

Review finding L11. The trim stage (commit f94bd5e, ``flow/trim.tcl``)
extracts the ECO's database in a session of its own and repeats the ECO's
setup and hold swaps on it; a swap keeps every footprint, so no wire
moves. It ran on a copy of this build's ``eco.odb`` in a folder of its
own (``make LEVEL=engine final`` with ``THREADS_engine=4``, the ECO's
database kept)::

    worst slack max -1.8
    worst slack min 0.2
    setup round 0: 2 endpoints under 5 ps
      g_sorter[0].g_shared.u_sorter.vector[15]_reg/D -1.8 ps: 7 cells one flavor faster
      g_sorter[0].g_shared.u_sorter.vector[12]_reg/D 3.6 ps: 2 cells one flavor faster
    setup round 1: 0 endpoints under 5 ps
    setup swaps: 9
    hold round 0: 9 endpoints under 5 ps     (none can be mended by a swap; the worst +0.2 ps)
    worst slack max 8.3

The final stage's extraction then read +8.3 ps, and sign-off's slack check
on the result (``signoff run signoff/ldpc_engine.toml --only slack -j 4``,
706 s) passed all 54 items: setup +21.2 ps at SS, hold +0.23 ps at FF.
The other checks were not run on the trimmed engine, and the top was not
rebuilt against it.

The top
=======

The top was built against the engine's views of this build. Stage times
(``build/top/runtime.txt``, seconds): synth 16, floorplan 19, pdn 98,
place 135, resize 38, cts 150, grt 486, route 2,974 (0 violations), eco
71, final 65, gds 49. The ECO read +74.7 ps of setup and +0.3 ps of hold
on its extraction, swapped 10 drivers for slew and 11 clock buffers of
late port registers, and slowed two data-path cells for hold; it added no
cell, so nothing was rerouted. One scan input, ``u_stream_1.write_pointer[0]_reg/SI``
from ``chan1_ready_reg``, stayed at +0.3 ps (its path has no cell to
slow). The final stage read +59.6 ps of setup.

The top's sign-off run, ``signoff run signoff/ldpc_decoder.toml --release
-j 8`` (beside the top's scan and BIST simulations; the DRC deck alone
took 4,644 s), read::

    PASS  slack        54 of 54 items passed, 982 s
    PASS  routing      6 of 6 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 4644 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ldpc_engine: build/signoff/ldpc_engine/report.json says FAIL
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Setup +75.3 ps at SS (``u_stream_1.read_pointer[1]_reg`` to
``ld_ne_data[59]_reg``), hold +0.26 ps at FF (the scan input above), worst
slew 296.1 ps, clock slew 28.8 ps, port registers within 28.6 ps of their
mean in ``func`` at SS (limit 50 ps), static IR 0.45% (VDD) and 0.31% (VSS) of
the top's 2.4%, power 1,025.5 mW of which 1,015.6 mW in the four engines'
views, 13,166 synthesized cells and 21,521 placed standard cells (87.2%
of the spine's rows), 2,582 of them (12.0%) SLVT. The record passes:
cell area 3,286 um2 against 3,323 recorded, wire length 328,256 um
against 328,864.

.. image:: pictures/clean_signoff_top.png
   :width: 480

The BIST march on the final netlists, the scan shift and capture of
every chain, the scan input proof and the four-state run passed; their
logs are in ``runs/bist_scan.rst``.

Flat timing, IR in bist, metrics and hand-off
=============================================

``make -j3 flat-timing FLAT_STAGE=final`` on the final netlists and SPEF
of both levels (six sessions, three side by side; 1,592 s for the step),
worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup inside the engines
     - setup across the boundary
     - hold inside
     - hold across
   * - ``func`` and ``bist``, SS
     - -1.8 (four endpoints, one in each engine copy; TNS -7.1)
     - +482.5
     - +25.4
     - +75.4
   * - ``func`` and ``bist``, FF
     - -
     - -
     - +0.2
     - +3.5
   * - ``shift``, SS
     - +684.3
     - +4,399.1
     - +25.4
     - +75.5
   * - ``shift``, FF
     - -
     - -
     - +0.2
     - +9.1

The step exits 2 because setup inside the engines misses in ``func`` and
``bist`` at SS: the engine's own miss, seen in each of its four copies.
Every path across the boundary is met.

``make ir-bist`` (906 s): the engine drops 0.27% (VDD) and 0.29% (VSS) in
both modes, the top 0.40% and 0.36% in ``func`` and 0.40% and 0.37% in
``bist``, 0.69% for both levels together. The layout metrics (``make
metrics``): engine 86,264 standard cells at 51.6%, 17.4% SLVT; top 21,521
at 87.2%, 12.0% SLVT; top chains 1,383 to 1,385 flops. ``make handoff``
(888 s) built every view; its manifest is in ``runs/handoff.rst``.

Verdict
=======

``make signoff`` ran in one piece, every step to its end, in 5 h 18 min
on 15 cores; its largest process was the engine's detailed route
(38.1 GB), and the machine's peak memory in use was 41.0 GB with the side
runs named above. It is not signed off: the engine's sign-off run failed
on one setup endpoint at -1.8 ps (SIGNOFF FAIL), the top's failed only on
``levels``, which reads the engine's verdict, and flat timing shows the
engine's miss in its four copies. Review finding L6 is closed: the build
runs whole from a clean checkout. Review finding L11 is open: the trim
stage mends the miss on a copy of this build, and a clean ``make
signoff`` with it is the next run.
