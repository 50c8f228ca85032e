=====================================================
BIST mend and timed scan enable: the new layout
=====================================================

Commit 4de88f8 changes the RTL of both levels (the BIST result holds from
the edge at which done rises) and times ``scan_en`` in ``shift``, so both
levels are laid out again. Two runs went into one clone of the repository
with ``build/`` linked to a new, empty cache folder.

Run ``bist_mend_build``
=======================

``make signoff`` from a clean checkout at 4de88f8, started at 20:49 UTC.
At 21:52, while the engine was in detailed routing, the checkout was
moved forward to commit 24bd4fb, which adds the bench case, the engine's
copy of its run list, documents and ``make scan-enable``. No step had read
those files yet, and no layout stage reads them (a stage's stamp hashes
only its RTL, scripts and SDCs).

The engine's stages (``build/engine/runtime.txt``, seconds): synth 138,
floorplan 11, pdn 89, place 993, resize 147, cts 412, grt 1,370, route
3,131, eco 1,971, trim 210. Global route after repair read +53.0 ps of
setup and +10.1 ps of hold, and the detailed route ended with 0
violations. The ECO's first extraction then read -16.6 ps of setup, and
the slew check failed widely::

    slew round 0: 234 pins over 300 ps
    slew round 1: 201 pins over 300 ps
    slew swaps: 24
    pins over 320 ps after the swaps: 129
    wire-bound nets over 320 ps: 9, to ports: 0
      net12512: 19 of 37 loads to eco_slew_123202 at 106.9 126.2 um
      net12525: 23 of 46 loads to eco_slew_223203 at 106.1 117.4 um
      net12484: 19 of 37 loads to eco_slew_323204 at 106.2 125.8 um
      net12546: 20 of 40 loads to eco_slew_423205 at 109.3 117.5 um
      net12533: 20 of 40 loads to eco_slew_523206 at 108.7 117.6 um
      net12537: 14 of 27 loads to eco_slew_623207 at 110.0 116.5 um
    [ERROR DRT-1231] Pin u_syndrome.g_ring\[1\].g_entry\[110\].shifted\[1\]_reg/SE does not have access point
    access retry 1: nets rerouted as well: net16695
    [INFO DRT-0199]   Number of violations = 975.

(six of the nine splits shown). The nets over the limit are the buffered
fan-outs of the posterior read selects (``feed_post_select`` and
``feed_half_select`` registers, 26 to 67 loads each) into the memory read
multiplexers. Six of the split buffers landed within 4 by 10 um of each
other, and the reroute ended after 40 rounds with 975 violations (150
shorts on M2, 119 on M3, 117 on M4), 573 of them in the 30 by 30 um
square from (90, 110) um that holds those buffers. The trim stage's extraction of that database read -440.7 ps
of setup (``g_sorter[2]``) and 77 pins over 320 ps. The run was stopped
there, before the engine's final stage.

Cause
-----

Both databases of the engine were timed again with the flow's
constraints, once with the global-route estimate of ``grt.odb`` and once
with the ECO's extraction of ``route.odb``, and each net's worst load slew
compared (the 22,363 of 86,170 nets whose estimate is over 50 ps):

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - routed / estimate, median
     - 95th percentile
     - largest
     - over 300 ps routed
   * - 1 to 3
     - 13,642
     - 1.00
     - 1.25
     - 1.99
     - 10
   * - 4 to 15
     - 7,806
     - 1.00
     - 1.27
     - 2.27
     - 5
   * - 16 to 23
     - 381
     - 1.04
     - 1.29
     - 1.61
     - 0
   * - 24 to 47
     - 349
     - 1.07
     - 1.57
     - 2.80
     - 9
   * - 48 and more
     - 185
     - 1.14
     - 1.54
     - 1.94
     - 2

The global-route repair works to a slew margin of 30% (224 ps against the
320 ps limit), which covers the smaller nets. Of the 14 nets over 320 ps
after routing, nine have 26 to 67 loads, and their estimates read 167 to
237 ps. The fix, in ``flow/grt.tcl`` (commit 786d343), gives the engine's
repair at global route ``set_max_fanout 20``, so that such nets are split
where the placer can still spread the new buffers and are routed from the
start.

Run ``bist_mend_signoff``
=========================

``make signoff`` again in the same folder at 786d343, which reused the
stages through the clock tree. The global-route stage's ``repair_design``
with the fanout limit then ran single-threaded for over 21 minutes
without a line of progress (the whole stage had taken 23 minutes in run
``bist_mend_build``). The machine was shut down while it ran, and the
build folder was lost with it: the run gave no figure.

Commit 97e8b9d sets the same limit at the resize stage, on the
placement estimate, where a split costs no incremental global route and
the clock tree, timing repair and placement see the new buffers. The
global-route stage keeps the limit, so that its ``repair_design`` finds
only the few nets that the later stages have grown.

Run ``bist_mend_release``
=========================

A new clone at 97e8b9d, with ``build/`` linked to a new, empty cache
folder. The stages were run by level rather than by ``make signoff``, so
that each level's record could be renewed on its final layout before its
run with the release bars (a release run compares the record and cannot
write it): ``make LEVEL=engine final views``, the engine's sign-off run
with ``--record`` on the groups that give the record's figures, the
engine's run with ``--release``; the same for the top after ``make
LEVEL=top final``; then the remaining steps of ``make signoff`` one by
one, as listed below. The checkout was moved forward between steps; each
commit is named where it came in, and where one changed a stage's inputs
the stages from there were run again, except as the rebuild section says.

The engine
----------

Stage times (``build/engine/runtime.txt``, seconds): synth 122, floorplan
9, pdn 65, place 773, resize 105, cts 328, grt 1,156, route 2,892, eco 153,
trim 143, final 118, gds 20. The resize stage's ``repair_design`` found 445
fanout violations and inserted 2,085 buffers on 720 nets; at global route
it found 12, inserted 568 buffers on 296 nets, and the stage read +25.1 ps
of setup and +10.0 ps of hold after repair. The detailed route ended with
0 violations. The ECO (``build/engine/eco.log``)::

    worst slack max -5.1
    worst slack min 1.5
    slew round 0: 7 pins over 300 ps
    slew round 1: 4 pins over 300 ps
    slew swaps: 3
    pins over 320 ps after the swaps: 0
    port register clock swaps: 1
    setup round 0: 4 endpoints under 5 ps
    setup round 1: 0 endpoints under 5 ps
    setup swaps: 18
    worst slack max 16.2
    hold round 0: 4 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in 2.4 ps: swapped
      g_post[11].u_sram.u_macro/ren_in 2.5 ps: swapped
      rt_data[7]_reg/SI 4.7 ps: not mended
      rt_data[1]_reg/SI 4.8 ps: not mended
    wire-bound nets over 320 ps: 0, to ports: 0

Its first extraction read -5.1 ps of setup (-27.3 ps in run
``release_signoff``, -16.6 ps in run ``bist_mend_build``), no pin was over
the slew limit, and no net needed a split, so the ECO made only swaps of
the same footprint and routed nothing: 153 s, against 1,760 s in run
``release_signoff``. The trim stage changed nothing (setup +16.2 ps, hold
+4.7 ps on its own extraction).

.. image:: pictures/bist_mend_release_engine.png
   :width: 480

The engine's record was renewed with ``signoff run
signoff/ldpc_engine.toml --only
size,placement,routing,power,slack,constrained,exceptions,electrical,clocks
--record`` (all nine groups passed; commit 2818142), and its run with the
release bars then read SIGNOFF PASS at 2818142 (29 checks passed).

The top's first layout, and a hold miss the flow did not see
-------------------------------------------------------------

``make LEVEL=top final`` on those views took 4,439 s of stages (route 2,583 s,
ECO 1,154 s: one net of 112 loads split by wire, two nets rerouted to 0
violations). Its trim stage read +57.5 ps of setup and +0.7 ps of hold. The
top's record run then failed its slack group at FF in every mode::

    fail hold/func/FF: -0.000746 ns (at least 0), dec_ready to u_return_arbiter.skid_valid_reg/D

The ECO and trim stages had read that path at +5.8 ps. The port budgets
are set against the register nearest the mean clock arrival, which the
SDC measures when it is read, and those stages read their constraints
before their parasitics. Timed again on the same database in both
orders, the path read +5.84 ps with the constraints first (reference
register ``u_return_arbiter.g_buffer[3].u_buffer.g_entry[3].word[34]_reg``)
and -1.30 ps with the parasitics first (``g_buffer[0]...g_entry[6].word[38]_reg``);
sign-off had taken ``u_stream_1.g_entry[3].word[6]_reg``. Commit 33362dd
reads the parasitics first in the ECO, trim and final stages. The top's
record run was stopped, and both levels were built again from their
routed databases.

The engine's ECO, trim and final databases came out byte for byte the
same as before (its ECO made the same swaps), and so did its abstract, timing views and final netlist; its GDS was written
again, so its run with the release bars was repeated.

The top
-------

The top's ECO and trim stages ran again at 33362dd from the routed
database (stage times: eco 1,704 s, trim 40 s, final 41 s, gds 36 s;
the engine's release run shared the machine). With the parasitics read
first, the ECO read the ``dec_ready`` path at -1.3 ps and slowed one cell
on it, which took it to +2.2 ps::

    worst slack max 60.1
    worst slack min -1.3
    hold round 0: 9 endpoints under 5 ps
      u_return_arbiter.skid_valid_reg/D -1.3 ps: swapped
      u_return_arbiter.g_buffer[2].u_buffer.status[15]_reg/D 1.1 ps: not mended
      ld_sw_data[44]_reg/SI 2.7 ps: not mended
      u_passing_bus.stage_one_reg[143]_reg/D 2.9 ps: swapped
      ...
    wire-bound nets over 320 ps: 1, to ports: 0
      net3331: 56 of 112 loads to eco_slew_010165 at 231.2 267.8 um
    nets rerouted: 2 (net3331, eco_slew_0_net10164)

The reroute ended with 0 violations, and the trim stage changed nothing
(setup +60.0 ps, hold +0.7 ps on ``status[15]_reg``, whose path has no
cell that a swap could slow).

The top's record run on that layout then failed only its exceptions
check: 6 of 33 exceptions matched no path in any mode. They are the
``func`` and ``bist`` exceptions from the top's core lockup latches into
the engines' ``scan_in`` pins, and the engines' views, written since
4de88f8 with ``scan_in`` held at 0, have no arcs from those pins, so at
the top those paths no longer exist; flat timing still has them. Commit
766acfb applies the three exceptions only where the engines are linked
as netlists. The SDC change alters no path that the flow's stages time,
but the top's placement stage hashes every SDC of its level, so ``make``
at 766acfb reruns the top from placement; see the rebuild below. The
record was renewed at 766acfb (``--only
size,placement,routing,power,slack,constrained,exceptions,electrical,clocks``
and then ``constrained,exceptions,sdc``; 27 exceptions, 33,786 timed
endpoints).

.. image:: pictures/bist_mend_release_top.png
   :width: 480

The top's first run with the release bars, at 766acfb, failed its
crossings check on the entry for the same paths::

    fail other/scan_lockup_*: scan_lockup_*, u_engine_ne.scan_in, u_engine_nw.scan_in, u_engine_se.scan_in, u_engine_sw.scan_in: matches no crossing that an earlier entry has not taken

The check sees no crossing through a pin that has no arcs. Commit ac79cee
takes the entry out of ``signoff/ldpc_decoder.toml`` with a comment saying
where those paths are timed (flat, in ``shift``); no layout stage reads
that file. The run was stopped and started again at ac79cee.

Sign-off with the release bars
------------------------------

``signoff run signoff/ldpc_engine.toml --release -j 8`` at 33362dd::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +16.2 ps at SS in ``func``
(``u_fast_update.write_group_column[5]_reg`` to
``g_post[5].u_sram.write_data_q[9]_reg``), +18.0 ps in ``bist``; hold
+4.7 ps at FF (``u_syndrome.g_ring[0].g_entry[59].shifted[2]_reg`` to
``rt_data[7]_reg/SI``); output ports +102.1 ps of setup and +35.8 ps of
hold. Worst slew 308.6 ps at SS (limit 320 ps), clock slew 46.4 ps at TT
(limit 60 ps), ``clk`` port registers within 27.8 ps of their mean in
``func`` at SS (limit 50 ps). Static IR drop 0.27% (VDD) and 0.32% (VSS)
of the engine's 0.6% share, power 253.8 mW, cell area 11,056 um2, wire
length 886,228 um. Coverage 100% of lines and branches; mutants 27 of 30
and 18 of 20 in control logic caught (survivors 1, 18, 25, 92, 105). The
``bench`` check ran the ``bist_fault`` run with its reads next to a start
and under a core reset, and ``gatesim`` ran it on the synthesized and
the final netlists.

``signoff run signoff/ldpc_decoder.toml --release -j 8`` at ac79cee::

    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +60.0 ps at SS (``u_stream_1.read_pointer[0]_reg`` to
``ld_ne_data[18]_reg``); hold +0.7 ps at FF (``beat_status[47]_reg`` to
``u_return_arbiter.g_buffer[2].u_buffer.status[15]_reg``, whose capture
clock runs 75 ps behind the launch through the buffer's clock gate).
Worst slew 301.9 ps at FF, clock slew 29.6 ps at TT, ``clk`` port
registers within 38.4 ps of their mean. Static IR drop 0.44% (VDD) and 0.30% (VSS); power 1,025 mW with the
engines; DRC deck, LVS and routing clean; ``levels`` read the engine's
report. Coverage 99.86% of lines and 99.80% of branches (two lines of
``ldpc_dispatcher.sv`` not reached). Mutants 29 of 30 and 17 of 20 in
control logic caught (survivors 15, 91, 99 and 100, as listed in the
README).

Shift and ``scan_en``
---------------------

Sign-off's ``shift`` mode now times every path with ``scan_en`` free. At
the engine its worst setup in ``shift`` is +762.8 ps at SS (the BIST
result crossing, bounded at 1 ns) and its worst hold +4.7 ps at FF, the
same scan input as in ``func``; at the top +771.1 ps and +0.7 ps.
``make scan-enable`` (``flow/metrics/scan_enable.tcl``) times each level's
final netlist and extraction in its ``shift`` SDC and fails on any SE pin
without a finite slack::

    engine SS  se_pins 8587  setup_untimed 0  setup_wns_ps 5003.2  hold_untimed 0  hold_wns_ps 107.4
    engine FF  se_pins 8587  hold_untimed 0  hold_wns_ps 49.9
    top SS     se_pins 4448  engine_scan_en_pins 4  setup_untimed 0  setup_wns_ps 3652.8  hold_untimed 0  hold_wns_ps 97.2
    top FF     se_pins 4448  engine_scan_en_pins 4  hold_untimed 0  hold_wns_ps 67.3

(one line a session, from ``build/metrics/scan_enable_*.rpt``). Its first
run counted 1,024 SE pins of each engine untimed: the registers of the
syndrome rings sit behind clock gates whose SE is ``test_mode``, and
OpenSTA passes no clock edge through a gate with SE held at 1. The script
now leaves ``test_mode`` free (commit 611024c), as flat timing in
``shift`` does (commit 98d5c43). Both were seen to fail on the shift SDCs
of release 1.0, which hold ``scan_en`` at 1: ``make scan-enable``
counted all 8,587 (engine) and 4,452 (top) SE pins untimed at both
corners and exited 1, and the flat ``shift`` session at FF counted all
38,796 untimed and stopped with ``scan_en has no hold path``.

Flat timing
-----------

``make -j1 flat-timing FLAT_STAGE=final`` on both levels' final netlists
and extractions, after the top's first run with the release bars was
stopped (``build/metrics/flat_*.rpt``); every session passed::

    func  SS  setup +16.2  boundary setup +503.4  hold +15.2  boundary hold +67.8
    func  FF                                      hold +0.7   boundary hold +14.7
    bist  SS  setup +18.0  boundary setup +503.4  hold +15.2  boundary hold +67.8
    bist  FF                                      hold +0.7   boundary hold +14.7
    shift SS  setup +678.0 boundary setup +3571.9 hold +17.4  boundary hold +67.8
              scan_en: 38796 SE pins, 0 untimed, setup +3571.9, hold +101.8
    shift FF                                      hold +0.7   boundary hold +14.7
              scan_en: 38796 SE pins, 0 untimed, hold +97.6

(ps). The ``shift`` sessions time the registers behind the clock gates,
which flat timing in run ``release_signoff`` had left untimed.

The project's own checks
------------------------

By hand in the same folder, with the commands of ``flow/signoff.sh``:
``make four-state`` (FOUR STATE PASS); ``make LEVEL=engine scan-sim
SCAN_CAPTURE=1 SCAN_DB=build/engine/final.odb`` and the top's (SCAN SIM
PASS at both levels, ``runs/bist_scan.rst``); ``make bist-sim`` (5,580
cycles, BIST SIM PASS); ``make scan-in-proof`` (PROOF PASS); ``make
LEVEL=engine metrics`` and ``LEVEL=top metrics`` (SLVT 21.0% and 3.2%,
chains at most 1,227 and 1,386 flops); ``make ir-bist METRICS_STAGE=final``
(engine 0.27% and 0.30%, top 0.47% and 0.46% in ``func`` and ``bist``,
0.77% both levels); ``make handoff`` (``runs/handoff.rst``); ``make
pin-order`` and ``make doc-figures`` with the run named
``bist_mend_release``. The engine's final database is the same byte
for byte in both of its builds, and every check of the top ran on its
second layout, the one signed off.

The top rebuilt at 766acfb
--------------------------

The top's placement stage hashes every SDC of its level, so after 766acfb
``make LEVEL=top final`` reruns the top from placement, though the
exceptions that changed match no path in the top's own timing. To compare
the result with the signed-off layout, a second clone at 766acfb, with
the engine's build folder and the top's synthesis, floorplan and grid
copied in, ran ``make LEVEL=top final`` beside the top's release run,
with an out-of-memory score that made it the first to go. Its stages
through global route ran (place 64 s, resize 24 s, cts 96 s, grt 214 s;
the engine's views were written again from the same database and came
out the same byte for byte), and its detailed route's first iteration
ended with 9,551 violations, as in the signed-off build. The kernel then
killed the route when memory ran short. A second attempt from the global
route was started at 05:28 UTC and had not ended when this record was
written, so whether ``make`` at ac79cee reproduces the signed-off top is
not shown.
