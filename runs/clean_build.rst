=======================================
make signoff from a clean checkout
=======================================

Review finding L6: ``make signoff`` had never run in one piece. This run
cloned the repository at df560dc into a new folder, linked ``build/`` to a
new, empty cache folder, and ran ``make signoff`` there, as a new user
would, with ``/usr/bin/time -v`` around it. ``make signoff`` runs
``flow/signoff.sh``: both levels to GDS, the sign-off command on each with
the release bars, and the project's own checks, side by side where memory
allows; its step table is ``build/signoff_make/steps.txt``.

First invocation: stopped in the engine's ECO stage
===================================================

``build/signoff_make/steps.txt``::

    top_synth          exit   0      10 s     126640 kB
    engine_flow        exit   2    6060 s   35154008 kB
    wall time 6060 s
    peak memory in use 47428 MB
    not signed off: engine-flow

The peak memory in use counts the whole machine: the top's whole sign-off
run of run ``rtl_positions`` ran beside this build's engine detailed
route, which alone peaked at 35.2 GB (its largest process).

Stage times of the engine (``build/engine/runtime.txt``, seconds): synth
121, floorplan 8, pdn 70, place 811, resize 109, cts 316, grt 1,375, route
2,977, eco stopped after 124. Synthesis took 121 s against 339 to 460 s
for the RTL before df560dc.

The ECO stage stopped with STA-2204: an output port, ``rt_data[57]``, was
over the slew limit, and the ECO's report loop took every violator for a
pin. Its extracted database also read -27.3 ps of setup at SS, where the
routed engine before df560dc had read +16.8 ps at the same point::

    worst slack max -27.3
    worst slack min -0.8
    ...
    g_post[10].u_sram.write_data_q[46]_reg/D  1275.36 1302.68  -27.32 (VIOLATED)
    g_post[1].u_sram.write_data_q[46]_reg/D   1286.47 1305.99  -19.52 (VIOLATED)
    g_sorter[2].g_shared.u_sorter.vector[23]_reg/D 1329.98 1344.36 -14.37 (VIOLATED)

Nine endpoints were under 0 ps: two memories' write data from
``bist_busy_reg`` through its buffer tree, and a sorter's vector. The
port ``rt_data[57]`` sits on the east edge, 153 um from the BUFx3 in R
that drives it. The ECO had no setup step, since no earlier build had
needed one: global route after repair read +23.2 ps (+33.9 ps before
df560dc), so the routed database lost about 50 ps where the earlier one
lost about 17 ps. Why this placement lost more was not analysed further.

Review finding L10 gives the fixes (commits 8b3efb0 and the one after
it): the ECO takes a port as a violator, buffers a port-bound net halfway
between its driver and the port, and swaps the cells of each path under
5 ps of setup one flavor faster.

The ECO stage again
===================

``make LEVEL=engine eco`` in the same checkout, after the fixes were
pulled (the first fix read a port's net with ``get_nets -of_objects``,
which OpenSTA refuses for ports, STA-0100, and stopped after 117 s; the
second takes it from the block terminal). From ``build/engine/eco.log``::

    worst slack max -27.3
    worst slack min -0.8
    pins over 300 ps after the swaps: 14
    port register clock swaps: 4
    setup round 0: 13 endpoints under 5 ps
    setup round 1: 0 endpoints under 5 ps
    setup swaps: 46
    worst slack max 7.7
    hold round 2: 1 endpoints under 5 ps     (a memory read enable, +2.1 ps)
    wire-bound nets over 320 ps: 1, to ports: 1
      net13559: 14 of 27 loads to eco_slew_024634 at 102.03 132.57 um
      rt_data[57]: buffer eco_port_024635 at 124.53 120.53 um, halfway to port rt_data[57]
    nets rerouted: 4 (net13559, eco_slew_0_net24640, eco_port_0_net24641, rt_data[57])
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.decision_key\[39\]_reg/SE does not have access point
    ECO reroute stopped: DRT-1231

The incremental reroute stopped on a scan enable pin that the ECO had not
touched, and the fallback destroyed every wire and routed the engine again
from the guides (2,275 s for the stage, 37.0 GB peak). It ended after its
40 rounds with 42 violations, all on the four rerouted nets and their
neighbours (32 shorts, six end-of-line keep-outs, two cut spacings, two
end-of-line spacings); the count was 42 already when the first attempt
stopped, and no round lowered it. Among them the halfway buffer's input
net crosses ``VSS`` on M4 twice. The final stage's own extraction then
read +11.9 ps of setup. The cause of the unresolved shorts was not found
in this session: the guides of the new nets come from an incremental
global route that allows congestion, and those nets are long (the port
net's two halves are about 77 um each).

A retry that reroutes only the nets of the pins that the router names on
DRT-1231 (as sign-off's manual describes for this kit) was written after
this run and taken out again before it could run, so that the ECO stays
the one that built the engine signed off below. It is left for a later
run.

Second invocation
=================

``make signoff`` again in the same checkout (commit 073c2ce), which went
on from the ECO's database: the engine's final, GDS and view stages, then
the engine's sign-off run with the release bars beside the top's stages to
global route. ``build/signoff_make/steps.txt`` so far::

    top_synth          exit   0       0 s       4200 kB
    engine_flow        exit   0     260 s    2811572 kB
    top_grt            exit   0     732 s    2508676 kB
    engine_signoff     exit   1    1581 s   10156036 kB
    four_state         exit   0      14 s     102720 kB

The engine's run (``signoff run signoff/ldpc_engine.toml --release -j
8``) read SIGNOFF FAIL on the record alone::

    PASS  slack        54 of 54 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  clocks       24 of 24 items passed, 1209 s
    PASS  rtl          6 of 6 items passed, 1442 s
    PASS  ir           2 of 2 items passed, 1497 s
    PASS  routing      6 of 6 items passed, 1569 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 11180, recorded as 10851 (within 217)
            fail wire_length_um: 9.3241e+05, recorded as 8.9893e+05 (within 1.8e+04)
    SIGNOFF FAIL ldpc_engine (not signed off): 28 passed; failed: record

Setup +11.9 ps at SS, hold +1.46 ps, 73,310 synthesized cells (72,399
before df560dc), power 253.9 mW. Sign-off's routing check finds no short
and no open on the final database, where the ECO's router had ended on 42
violations; its DRC deck ran on 80 of the die's 399 windows, as in every
run, and passed. The record was then written from this build in a run of its own, as
sign-off's manual asks after a change that moves the figures:
``signoff run signoff/ldpc_engine.toml --record -j 8`` read SIGNOFF PASS,
28 checks passed (record not applicable), 2,141 s beside the top's route.
``runs/signoff.csv`` now holds the engine's figures of this build (cell
area 11,180 um2, wire length 932,414 um, power 253.9 mW, setup +11.9 ps,
hold +1.46 ps, 73,310 synthesized cells).

Engine release run
==================

``signoff run signoff/ldpc_engine.toml --release -j 8 --out
build/signoff/ldpc_engine_release`` on the same database (2,271 s, beside
the top's ECO)::

    PASS  equiv        6 of 6 items passed, 313 s
    PASS  gatesim      24 of 24 items passed, 1447 s
    PASS  electrical   19 of 19 items passed, 1584 s
    PASS  slack        54 of 54 items passed, 1589 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 1801 s
    PASS  routing      6 of 6 items passed, 2134 s
    PASS  clocks       24 of 24 items passed, 2187 s
    PASS  mutants      2 of 2 items passed, 2252 s
    PASS  rtl          6 of 6 items passed, 2271 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``engine_slew`` (RTL before df560dc)
     - this build
   * - setup, SS; hold, FF
     - +16.8 ps; +0.55 ps
     - +11.9 ps; +1.46 ps
   * - clock slew at TT; port register skew
     - 49.5 ps; 46.4 ps
     - 54.5 ps; 30.7 ps
   * - register clock arrival, SS / TT / FF
     - 359.6 / 271.1 / 221.7 ps
     - 374.1 / 280.6 / 228.0 ps
   * - IR drop
     - 0.27%
     - 0.32%
   * - placed cells; utilization
     - 82,879; 50.6%
     - 86,165; 51.5%
   * - power
     - 253.6 mW
     - 253.9 mW

.. image:: pictures/clean_build_engine.png
   :width: 480


The top in the second invocation
================================

The top's route and ECO (``top_flow``, 5,797 s): its ECO split one
wire-bound net (94 loads) and its incremental reroute stopped on DRT-1231
as the engine's did, so the fallback routed the top again (3,006 s for the
stage, 20.9 GB peak), ending on 3 router violations (metal spacing to
``VDD`` on M1 and M2). The final stage read +77.8 ps of setup; the ECO had
found no setup endpoint under 5 ps and left five hold endpoints between
+4.0 and +5.0 ps.

The top's sign-off run (``--release``) was stopped by the out-of-memory
killer after 366 s: a flat-timing run of three sessions at once, started by
hand beside it, had taken the rest of the machine. It has no verdict. The
steps after it ran side by side::

    top_signoff        exit 137     366 s   12779348 kB
    scan_in_proof      exit   0      18 s     601408 kB
    top_metrics        exit   0      40 s    2125680 kB
    engine_metrics     exit   0     130 s    2387848 kB
    bist               exit   0     805 s    3432688 kB
    ir_bist            exit   0     888 s    4541324 kB
    handoff            exit   0     930 s    2545364 kB

- ``make bist-sim``: 5,580 cycles from the start write to all done against
  6,000, fault-free and with the planted fault in ``u_engine_nw`` memory
  5 (BIST READBACK PASS, BIST SIM PASS).
- ``make scan-in-proof``: PROOF PASS.
- ``make ir-bist``: engine 0.29% in ``func`` and ``bist``; top 0.51% in
  both, 0.80% for both levels together against 3% per rail.
- ``make handoff``: 31 files in ``build/handoff/MANIFEST.tsv``.
- The second invocation ended after 10,183 s with "not signed off:
  engine top flat_timing": the engine's run before its record was
  written, the top's stopped run, and its flat-timing step, which had
  lost sessions to the out-of-memory killer beside the hand-started
  flat-timing run and was then stopped by hand.
  Its peak memory in use, 48,316 MB, counts the runs started beside it.
- ``make scan-sim SCAN_CAPTURE=1`` on the top with its engines: 28 chains,
  38,772 flops, 1,383 to 1,385 a chain against 1,400; every chain shifts,
  and the capture compare passes (28 passed, 0 failed, 34,143 bits
  compared).
- Flat timing, ``func`` at SS (run again by hand with one session at a
  time): setup +11.9 ps inside the engines and +469.7 ps across the
  boundary; hold +18.4 ps inside and +65.5 ps across.
- Flat timing, ``func`` at FF (a session of its own): hold +1.5 ps
  inside the engines and +9.1 ps across the boundary (``ld_sw_tag[4]_reg``
  to ``u_engine_sw/ld_tag_q[4]_reg``), no failing endpoint.

.. image:: pictures/clean_build_top.png
   :width: 480

Not run or not checked
======================

- ``make signoff`` has not run in one piece: the first invocation
  stopped, and the second went on from the ECO stage in the same
  checkout.
- The top's sign-off run of this build has no verdict (stopped by the
  out-of-memory killer, above), so the top's release run, ``levels`` on
  this GDS and the record of the top's figures are still to come.
- Flat timing in ``bist`` and ``shift`` was still running when this
  record was written; its results are not part of it.
- The integration notes' figures name runs ``engine_slew`` and
  ``top_lockups``; they were not regenerated from this build's hand-off.
- The second invocation's ``steps.txt`` wall time and peak memory are not
  a figure of ``make signoff`` alone: sign-off runs and flat timing were
  started by hand beside it.
