==========================================
Engine ECO stage and whole sign-off run
==========================================

Run ``engine_closure`` left the routed engine with one hold endpoint at
-2.25 ps (FF, a memory's read enable) and 22 slew pins over 320 ps at SS.
This run put an ECO stage into the chain between the detailed route and
the final stage, and made the engine's whole sign-off run on the result.
Placement, tree and routing are those of ``engine_closure``.

The incremental reroute
=======================

The ECO stage as written in ``engine_closure`` repaired on extracted
parasitics, legalized only new cells and rerouted their nets. The repair
itself went well (27 slew misses and 20 hold endpoints mended, 94 nets to
reroute), but the detailed router again took almost every net for new::

    Completing 30% with 1787750 violations.
    Completing 100% with 4598772 violations.
    Error: checkConnectivity break, net _000007_   (8,363 such nets)
    Command terminated by signal 11

The route stage's layers and pin access were set this time, so that was
not the cause (review finding L3). The cause showed in the next attempt.
An ECO session that only swapped cells, and then wrote its database,
produced a final DEF with 277,000 ``NEW`` wire segments instead of
2,084,001 and 27,375 direct ``VIA12 VIA23`` stacks instead of none.
Sign-off read that layout as 18,939 V1 enclosure markers, 2,532 M3 and 493
M2 corner-spacing markers in 80 of its 399 DRC windows, and 12,337
corner-spacing markers in its routing check. Both ECO sessions had run
``extract_parasitics`` on the routed database in the same session, and the
extraction rewrites the encoding of the wires it walks. The final stage had
never shown this because it writes its database before it extracts.

The ECO stage now extracts in a child session (``flow/extract.tcl``) and
reads the SPEF. Its final DEF then has 2,084,001 segments and no stack, and
sign-off's DRC, LVS and routing checks pass. The incremental reroute has
not been tried again with this fix.

Threshold swaps
===============

Since the reroute could not be trusted, the stage changes only the
threshold flavor of placed cells, which keeps every footprint and pin. It
times the routed engine at SS and FF on the child session's SPEF and:

- moves the drivers of pins over 300 ps one flavor faster, twice;
- moves the clock buffers above port registers clocked more than 40 ps
  after their mean one flavor faster, leaf first;
- moves data-path cells of endpoints with less than 5 ps of hold one
  flavor slower while the path keeps 30 ps of setup, or a memory's clock
  tap one flavor faster where the path is already all R.

The timer's figures after ``replace_cell`` were wrong in the session that
had extracted the database itself (setup read -654 ps where a fresh
session on the written database read +16.8 ps); whether they are right
with the SPEF read from the child session was not checked, so the stage
reports nothing after its swaps and the final stage reports afresh. From ``build/engine/eco.log``::

    slew swaps: 13
    pins over 320 ps after the swaps: 14
    port registers round 0: 164, mean clock arrival 380.8 ps, 3 over 40 ps late
    port register clock swaps: 4
    g_post[17].u_sram.u_macro/ren_in -2.4 ps: swapped
    hold swaps: 0 data-path cells, 1 memory clock taps

The 14 pins left are the loads of one 40-pin net, ``net11494``, whose
driver ``place11494`` is a BUFx5 already in SLVT. A larger driver needs
its nets rerouted.

GDS stream
==========

Sign-off's LVS found five M2 pieces of the database missing from the GDS.
The router ends some wires with a point 3 nm from the one before and an
extension of 0 (``( 142500 * ) ( 142497 * 0 )``). KLayout's DEF reader
joins such a stub into the path before it ("Joining path ... because of
short-edged begin or end segments"), and the path loses a few nm of metal
that the database has. ``flow/def_stubs.py`` now writes each such stub as
a path of its own before streaming (25 in the engine), and the GDS rule
streams that copy of the DEF. KLayout then warns of no join, and LVS
passes.

Whole sign-off run
==================

``signoff run signoff/ldpc_engine.toml --record`` on this database, beside
the top's rebuild::

    OPEN  rtl          0 of 1 items passed, 229 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  drc          3 of 3 items passed, 859 s
    OPEN  electrical   10 of 19 items passed, 1106 s
    PASS  slack        54 of 54 items passed, 1117 s
    PASS  clocks       24 of 24 items passed, 1426 s

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``engine_closure`` (slack and electrical only)
     - this run
   * - setup, SS
     - +16.8 ps
     - +16.8 ps
   * - hold
     - -2.25 ps at FF, one endpoint
     - +0.55 ps, met in every mode and corner
   * - slew over 320 ps (SS, TT, FF)
     - 22, 11, 14 pins, worst 342 ps
     - 14, 3, 13 pins, worst 329.6 ps, all on ``net11494``
   * - port register skew (SS)
     - not run
     - met (69.3 ps against 50 before the clock swaps, in this run's
       first sign-off on the database with rewritten wires)
   * - DRC, LVS, routing
     - not run
     - pass

The rtl check's Yosys run was ended by the kernel's out-of-memory killer
(exit -9) in both whole runs, each time beside another run. Run alone on
the machine afterwards (``signoff run --only rtl``), it grew by about 2 GB
every 20 s and was killed at 48.07 GB resident after 9 minutes, so its
pending row is now a 'tool:' row.

.. image:: pictures/engine_eco.png
   :width: 480

Not run or not checked
======================

- The incremental reroute with the extraction moved out of the session.
- Hold within 5 ps at ``fast_update_group[4]_reg/SI`` (4.9 ps) and at the
  memory read enable (0.5 ps after its tap swap) is below the 4 to 6 ps
  that flat timing reads worse inside a block.
