==========================================================
Top rebuild with the scan fixes, and flat timing
==========================================================

The top's whole sign-off run of ``top_rebuild`` failed two checks, both in
its scan: the ring chain's lockup latch took a synchronizer's first stage
(crossings), and setup missed by 10.0 ps at SS in ``func`` and ``bist`` on
the half-cycle paths from the core lockup latches into the engines'
``scan_in`` (slack). This run fixed both at their cause, rebuilt the top
from its floorplan against the engine views of run ``engine_slew``, and
made the top's whole sign-off run and flat timing on the result.

Changes
=======

- Scan stitch (``flow/scan.tcl``): a segment that would end on a
  synchronizer's first stage (``stage1_reg``, ``stage_one_reg``) ends on
  its last other flop instead, for the ring segment and the core segments
  of the top and the ring segment of the engine. The engine's stitch is
  unchanged by this, since its ring segment did not end on a first stage
  (its crossings check passes).
- Top SDC, ``func`` and ``bist``: ``set_false_path -setup`` from the core
  lockup latches (``scan_lockup_0`` to ``scan_lockup_27``) to ``clk``. The
  reason is written beside it, and its proof is ``make scan-in-proof``
  (``tests/scan/scan_in_proof.py``): on the final netlists the latches
  reach only engine ``scan_in`` pins, those reach only SI pins of scan
  flops, and every such flop's SE is the engine's ``scan_en``, which is
  the top's ``scan_en`` with even inversions. Hold stays timed, and
  ``shift`` times both. Its self-test, in ``make ci``, fails the proof on
  six broken copies of a fixture.
- ECO stage (``flow/eco.tcl``): besides the split of wire-bound slew nets
  (run ``engine_slew``), an endpoint still under 0 ps of hold after the
  threshold swaps gets a BUFx2 in R ahead of its pin, routed the same way.

The rebuild
===========

From ``build/top/runtime.txt`` and the stage reports (SS, placement or
global-route parasitics, ``func``):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - setup (ps)
     - hold (ps)
     - cells
   * - place
     - 52
     - -29.7
     - -5.3
     - 14,336
   * - resize
     - 26
     - +110.2
     - +30.8
     - 16,722
   * - cts (delay line of 10 stages)
     - 133
     - +30.1
     - +25.2
     - 20,772
   * - grt, after repair
     - 391
     - +75.1
     - -3.2
     - -
   * - route (0 violations)
     - 2,631
     - -
     - -
     - -
   * - eco, first run and second run (below)
     - 1,333 and 1,401
     - -
     - -
     - -

The first ECO run found one net of 106 loads (``net3330``, behind a BUFx10
in SLVT) with its loads at up to 370 ps, split it (53 loads to a new
buffer), and rerouted it to 0 violations. A session on its final database
with the final stage's SPEF then read hold -2.6 ps at FF on one scan
input::

    u_return_arbiter.g_buffer[0].u_buffer.g_entry[7].word[1]_reg/QN
      -> hold7933/Y (BUFx2_ASAP7_75t_R) -> u_dispatcher.g_bist[3].fail_reg/SI
    clock 323.9 ps at launch, 406.8 ps at capture           slack -2.6 (FF)

Both cells of the path were R already, so the threshold swaps could not
mend it; the ECO's hold buffer was added for it, and the second ECO run
from the same routed database reads::

    hold under 0 ps after the swaps: u_dispatcher.g_bist[3].fail_reg/SI -2.7 ps, setup 754.8 ps
      net3330: 53 of 106 loads to eco_slew_011053 at 215.44675471698113 42.81028301886792 um
      hold buffer eco_hold_011054 ahead of u_dispatcher.g_bist[3].fail_reg/SI
    nets rerouted: 4 (net3330, eco_slew_0_net11051, net7931, eco_hold_0_net11052)
    [INFO DRT-0199]   Number of violations = 0.

On the final SPEF the split nets' worst loads read 126 and 134 ps, no pin
is over the slew limit, and the worst hold at the top is +2.3 ps.

Flat timing
===========

``make -j3 flat-timing`` on the final netlists and SPEF of both levels
(``build/engine/final.v`` and ``build/top/final.v``, the engine linked four
times; six sessions of 425 to 684 s, three side by side). Every session
passed. Worst paths, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - ``top_rebuild``
     - this run
     - worst path now
   * - setup inside the engines, SS (``func``, ``bist``)
     - +16.8
     - +16.8
     - inside an engine, as in its own run
   * - setup across the boundary, SS (``func``, ``bist``)
     - -67.3 on 13 endpoints
     - +495.5
     - ``u_engine_nw/g_post[8].u_sram.write_enable_q_reg`` to a return
       buffer's scan input
   * - hold inside, SS
     - +30.0
     - +34.0
     -
   * - hold across, SS
     - +71.3
     - +71.4
     - ``u_engine_se/ring_out_valid_reg`` to ``u_ring_master.out_header_reg``
   * - hold inside, FF (``func``, ``bist``, ``shift``)
     - +0.5
     - +0.5
     - inside an engine (its memory read enable, as in its own run)
   * - hold across, FF
     - +19.5
     - +11.3 (``shift`` +14.1)
     - ``ld_ne_data[49]_reg`` to ``u_engine_ne/ld_data_q[49]_reg``
   * - ``shift``, SS
     - setup +690.7
     - setup +688.8 inside, +4,397.0 across; hold +37.5 and +71.4
     - ``scan_lockup_22`` into ``u_engine_ne``

The 13 boundary misses of ``top_rebuild`` were the lockup paths that the
new exception cuts in ``func`` and ``bist``; ``shift`` times them at
100 MHz. Hold across the boundary at FF lost 8.2 ps against
``top_rebuild`` with the re-placement and stays positive.

Whole sign-off run
==================

``signoff run signoff/ldpc_decoder.toml --record`` (signoff 1.6d, 2,582 s,
alone on the machine until its mutants check had finished)::

    PASS  crossings    9 of 9 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 268 s
    PASS  slack        54 of 54 items passed, 273 s
    PASS  clocks       24 of 24 items passed, 670 s
    PASS  ir           2 of 2 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 968 s
    PASS  routing      6 of 6 items passed, 1027 s
    PASS  lvs          7 of 7 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 2582 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN ldpc_decoder (not signed off): 28 passed; open: levels;
      not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``top_rebuild``
     - this run
   * - setup, SS
     - -10.0 ps on 2 endpoints (lockup into ``u_engine_sw/scan_in[6]``)
     - +70.9 ps (``u_stream_1.read_pointer[0]_reg`` to ``ld_ne_data[50]_reg``)
   * - hold
     - +5.4 ps
     - +5.7 ps
   * - crossings
     - fails: ``scan_lockup_ring`` after a synchronizer's first stage
     - pass
   * - slew, SS
     - pass
     - pass, worst 289.8 ps
   * - clock slew, TT; port register skew, clk, SS
     - pass (29.5 ps)
     - pass (29.0 ps; 37.3 ps against 50)
   * - IR drop, VDD and VSS
     - 0.47%
     - 0.48% and 0.32% against 2.4%
   * - power, ``func`` at TT
     - 1,024.5 mW
     - 1,024.5 mW
   * - DRC, LVS, routing
     - pass
     - pass
   * - exceptions
     - pass
     - pass (34 exceptions, the new one included)
   * - levels
     - open (the engine read OPEN)
     - open: the engine reads OPEN on its rtl check alone (run
       ``engine_slew``)
   * - verdict
     - FAIL (crossings, slack)
     - OPEN (levels, a 'tool:' row)

The pending rows for the top's slack and crossings are removed, and the
levels row now starts with 'tool:', since the engine's one open item is
the rtl check that this machine cannot run.

Project checks on the final databases
=====================================

- ``make scan-in-proof`` (``build/top/scan_in_proof.log``)::

      engine: 7 scan inputs reach only SI pins of 7 scan flops held by scan_en
      top: 28 core lockup latches reach only engine scan inputs; scan_en of 4 engines is the top's scan_en
      PROOF PASS

- ``make metrics METRICS_STAGE=final``: top 22,042 standard cells without
  fill and taps, 87.2% utilization, 11.6% SLVT, register clock insertion
  576.4 to 668.9 ps at SS (mean 609.1); engine 82,879 cells, 50.6%, 20.6%
  SLVT.
- ``make ir-bist METRICS_STAGE=final`` (663 s): engine 0.27% in ``func``
  and ``bist``; top 0.42% and 0.43%, 0.69% and 0.70% with the engine's
  share, against 3% per rail.
- BIST and scan simulations on these netlists: run ``bist_scan``.

.. image:: pictures/top_lockups.png
   :width: 480

Not run or not checked
======================

- After the ECO script gained its hold buffer, the engine's ECO stamp was
  renewed by hand and its stage not rerun: the new branch acts only on an
  endpoint under 0 ps after the swaps, and the engine's ECO log has none
  (its worst is +0.5 ps). A build from a clean checkout has not been made
  with these scripts (review finding L6).
- The first ECO run's database was not signed off; only its slew and hold
  were read, in a session on its final SPEF.
