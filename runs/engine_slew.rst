=====================================================
Engine slew by a split net and an incremental reroute
=====================================================

Run ``engine_eco`` left the engine's whole sign-off run OPEN on two items:
14 pins over the 320 ps slew limit, all loads of one net, and the rtl
check, which runs out of memory. This run changed the ECO stage so that it
can add a buffer and reroute, reran the ECO, final and view stages on the
routed database of ``engine_closure``, and made the engine's whole sign-off
run on the result (``signoff run signoff/ldpc_engine.toml --record``).

Cause of the slew misses
========================

``net11494`` has 32 loads over 26 by 16 um, driven by ``place11494``, a
BUFx5 already in SLVT. A session on the ECO database with sign-off's SPEF
tried larger drivers in its place (``replace_cell``), with this worst load
slew at SS:

.. list-table::
   :header-rows: 1

   * - driver
     - worst load slew (ps)
   * - BUFx5 (as routed)
     - 329.6
   * - BUFx6f
     - 323.8
   * - BUFx8
     - 317.4
   * - BUFx10
     - 313.3
   * - BUFx12f
     - 310.9
   * - BUFx16f
     - 308.1

The slew is bound by the net's wire, not by its driver, so a larger driver
only reaches the limit without margin. The worst setup path through the
net had 90.8 ps of slack, enough for one more buffer.

The ECO's split and reroute
===========================

After its threshold swaps the ECO stage (``flow/eco.tcl``) now takes each
net that still has a load over 320 ps, moves the half of its loads
farthest from the driver onto a new BUFx4f in SLVT at their centre, and
legalizes that buffer with every other cell locked. Only the nets of new
or moved cells lose their wires. An incremental global route with the
route stage's layers, reserves and pin access gives their guides, and the
detailed router runs with the route stage's settings. A database without
such a net keeps its routing untouched (the top's ECO has none). From
``build/engine/eco.log``::

    pins over 320 ps after the swaps: 14
    wire-bound nets over 320 ps: 1
      net11494: 16 of 32 loads to eco_slew_021591 at 23.965875 126.005625 um
    nets rerouted: 2 (net11494, eco_slew_0_net21590)
    [INFO DRT-0199]   Number of violations = 195.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The detailed router walked the whole engine in its first round (about six
minutes at 33 to 35 GB on 14 threads) and settled in six rounds; the ECO
stage took 1,247 s in all. This is the first incremental reroute of the
engine that has routed clean: the two before it ran in sessions that had
extracted the database themselves (review finding L3). On the final
stage's own extraction the worst load of either net reads under 280 ps,
and setup and hold are unchanged (+16.8 ps, +0.5 ps).

The rtl check alone, once more
==============================

Before this run, the rtl check ran alone on the machine on the databases
of ``engine_eco`` (``signoff run --only rtl``, signoff 1.6d). Its Yosys run
(``read_slang`` of the engine RTL, then ``proc``, ``flatten`` and
``techmap`` without optimization) grew to about 48 GB and was killed by the
out-of-memory killer after 2,226 s. In the whole run below, beside the
top's rebuild, it was killed after 196 s. Its pending row stays a 'tool:'
row with the same stand-ins.

The check's own Yosys script was then run in parts, from the project's
root with an address-space limit. Reading, ``proc`` and ``flatten`` take
under a minute; the growth is in the generic ``techmap``. Before it the
flattened engine has 37,199 cells, 328 of them ``$mod``, from the
``% 18`` and ``% 128`` of 32-bit ``int`` expressions in
``rtl/engine/ldpc_engine.sv`` and ``rtl/engine/ldpc_syndrome.sv``, which
the generic map turns into full dividers:

.. list-table::
   :header-rows: 1

   * - part of the check's script
     - result
   * - ``techmap t:$mod`` alone
     - stopped at the 30 GB limit after 274 s (27.4 GB resident)
   * - ``techmap`` of every cell but ``$mod``
     - done in 222 s, 16.0 GB peak

Narrow unsigned arithmetic in those expressions (a compare and subtract
for ``% 18``, the low seven bits for ``% 128``) would very likely let the
check run on this machine. That is an RTL change, which the freeze admits
with this report as its reason; it has not been made, since it rebuilds
both levels.

Whole sign-off run
==================

``signoff run signoff/ldpc_engine.toml --record`` (signoff 1.6d, 1,778 s,
beside the top's rebuild)::

    PASS  lvs          7 of 7 items passed, 329 s
    PASS  drc          3 of 3 items passed, 818 s
    PASS  electrical   19 of 19 items passed, 1046 s
    PASS  slack        54 of 54 items passed, 1049 s
    PASS  clocks       24 of 24 items passed, 1412 s
    PASS  routing      6 of 6 items passed, 1778 s
    SIGNOFF OPEN ldpc_engine (not signed off): 27 passed; open: rtl;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``engine_eco``
     - this run
   * - setup, SS
     - +16.8 ps
     - +16.8 ps (``capture[1295]_reg`` to a sorter register)
   * - hold
     - +0.55 ps
     - +0.55 ps
   * - slew over 320 ps (SS, TT, FF)
     - 14, 3, 13 pins, worst 329.6 ps
     - none; worst 313.4 ps at SS (``place13372/A``), 303.4 ps at FF
   * - port register skew, clk, SS
     - pass
     - 46.4 ps against 50
   * - clock slew, TT
     - pass
     - 49.5 ps against 60
   * - IR drop, VDD and VSS
     - pass
     - 0.27% and 0.24% against 0.6%
   * - power, ``func`` at TT
     - 253.6 mW
     - 253.6 mW
   * - DRC, LVS, routing
     - pass
     - pass (0 of 84,716 signal nets open)
   * - rtl
     - open (killed for memory)
     - open (killed for memory after 196 s)
   * - verdict
     - OPEN (electrical, rtl)
     - OPEN (rtl, a 'tool:' row)

The engine's pending row for electrical is removed. What stays open for
the engine is the rtl check alone, whose row starts with 'tool:'; its
stand-ins are sign-off's equiv and gatesim checks, which pass here, and
the project's BIST and scan simulations on the final netlists.

.. image:: pictures/engine_slew.png
   :width: 480

Not run or not checked
======================

- The engine databases before the ECO stage are those of
  ``engine_closure``. Since then the scripts of its earlier stages changed
  only in code that the engine does not run (the top's stitching, long-net
  and clock-net cuts, whose engine branch is the same), so their
  checkpoints were kept and not rebuilt; a build from a clean checkout has
  not been made with these scripts.
- Hold within 5 ps at two endpoints (``fast_update_group[4]_reg/SI`` and
  a memory read enable), below the 4 to 6 ps that flat timing reads worse
  inside a block; flat timing judges it.
