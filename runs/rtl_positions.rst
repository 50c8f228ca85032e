=====================================================
The rtl check's memory: constant tap-position tables
=====================================================

Until this change the engine's rtl check could not run on this machine:
its Yosys run was killed by the out-of-memory killer at about 48 GB, alone
on the 47 GB machine, twice (runs ``engine_eco`` and ``engine_slew``), and
the engine's whole sign-off run read SIGNOFF OPEN on that check alone, with
the top's levels check open behind it. This record gives the cause, the
RTL change (commit df560dc, with this report as its reason under the RTL
freeze) and the checks run on it.

Cause
=====

The rtl check reads the RTL with ``read_slang`` and maps it with ``proc``,
``flatten``, ``opt_expr``, ``wreduce`` and a generic ``techmap``, without
the full optimization of synthesis. Its script, taken from the check's
folder (``rtl/read_slang-written/read.ys``), was run again from the
project's root, first to ``opt_clean`` with a cell count, on the RTL
before and after the change:

.. list-table::
   :header-rows: 1

   * - cells before ``techmap`` (engine, by type)
     - RTL of fa9bae6
     - RTL of df560dc
   * - ``$mod``
     - 328 (252 in the syndrome, 76 in the engine's column selects)
     - 0
   * - ``$mul``
     - 252 (syndrome)
     - 0
   * - ``$shiftx`` and ``$shift``
     - 252 and 72 (syndrome)
     - 0
   * - ``$neg``
     - 144 (syndrome)
     - 0
   * - all cells, before flattening
     - 31,567
     - 29,794

The syndrome's tap-position functions (``update_position``,
``lane_position``, ``read_position``, ``recheck_position``) are called with
loop indices in the update and read logic. Synthesis folds them, but the
check's reader elaborates each call as logic: a 32-bit divider for each
``%``, a multiplier for each ``128 * ring`` and a shifter across the
1,024-bit ring vectors for each indexed read or write. The generic
``techmap`` of those cells is what grew past the machine.

The previous record (``engine_slew``, The rtl check alone, once more) put
the growth on the ``$mod`` cells alone, from a run that deleted them
before ``techmap``. Deleting them also left the shifters' indices undriven,
so that run removed the shifters too; its figure of 16.0 GB for the rest of
the engine did not hold. With only the ``%`` rewritten (compare and
subtract, low seven bits), the script was stopped at 28 GB, still in
``techmap``.

The change
==========

- ``rtl/engine/ldpc_syndrome.sv``: the four position functions fill four
  ``localparam`` tables (seven bits an entry), and the update and read
  logic indexes the rings with entries of those tables, which are
  elaboration-time constants. The functions themselves take ``mod 128`` as
  the low seven bits and ``mod 18`` by one subtraction, both exact for
  their non-negative arguments.
- ``rtl/common/ldpc_pkg.sv``: ``mod18()`` on a 6-bit value by compare and
  subtract; ``rtl/engine/ldpc_engine.sv`` uses it for the lane read
  columns and the registered column selects in place of ``% 18`` on
  ``int``. It is exact for values below 54; the argument is at most 48
  (a 5-bit cycle count plus a lane offset below 18).

The logic is the same function of the same registers: the rtl check below
compares the routed netlist built from the RTL before the change with the
RTL after it, and passes.

With the change the check's whole script, ``techmap`` included, ran in
25 s with a peak of 1.1 GB.

Checks on the new RTL
=====================

- ``signoff run signoff/ldpc_engine.toml --only design,bench``: both pass
  (design 14 of 14; bench, 834 cycles per four codewords, 5,580 BIST
  cycles).
- ``--only coverage,mutants``: coverage 5 of 5 items (155 s); mutants 2 of
  2 items (363 s). The survivors listed by the command include one in the
  new code: ``rtl/common/ldpc_pkg.sv:124``, 'value >= 6'd18' stuck at 1,
  in the logic of ``feed_half_select``, the registered select of each
  lane's message half-word (``lane_in_half``). It is a test weakness,
  listed here: its effect at the ports has not been analysed, and the
  bench has not been improved for it. The other survivors are those of
  run ``bench_rtl`` (Survivors).
- ``--only rtl`` on the routed engine of run ``engine_slew`` (its final
  netlist, built from the RTL before the change): PASS, 6 of 6 items,
  239 s, with the command's notes that it compared with ``scan_en`` = 0
  and ``test_mode`` = 0 and left the scan outputs out.

Whole sign-off runs on the routed databases
===========================================

Both levels' databases are those of runs ``engine_slew`` and
``top_lockups`` (routed from the RTL before the change); their sign-off
runs read the RTL of df560dc.

Engine: ``signoff run signoff/ldpc_engine.toml -j 8`` (signoff 1.6d,
1,461 s, beside the first stages of the clean build)::

    PASS  equiv        6 of 6 items passed, 226 s
    PASS  slack        54 of 54 items passed, 833 s
    PASS  electrical   19 of 19 items passed, 831 s
    PASS  clocks       24 of 24 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1211 s
    PASS  rtl          6 of 6 items passed, 1332 s
    PASS  mutants      2 of 2 items passed, 1339 s
    PASS  routing      6 of 6 items passed, 1461 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``engine_slew``
     - this run
   * - verdict
     - OPEN (rtl: 'tool:' row, killed at about 48 GB)
     - PASS
   * - rtl
     - not run to its end
     - 6 of 6 items
   * - setup, SS; hold, FF
     - +16.8 ps; +0.55 ps
     - +16.8 ps; +0.55 ps
   * - mutants (all modules; control logic)
     - pass
     - 90%; 90%
   * - IR drop
     - 0.27%
     - 0.27%

Top: ``signoff run signoff/ldpc_decoder.toml -j 8`` (signoff 1.6d,
3,860 s, beside the clean build's engine detailed route, which took most
of the machine's memory; the sign-off run's processes had an out-of-memory
score of 1,000 so that the route would not be the one stopped)::

    PASS  rtl          6 of 6 items passed, 98 s
    PASS  crossings    9 of 9 items passed, 194 s
    PASS  slack        54 of 54 items passed, 692 s
    PASS  electrical   19 of 19 items passed, 690 s
    PASS  clocks       24 of 24 items passed, 807 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  lvs          7 of 7 items passed, 1029 s
    PASS  routing      6 of 6 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 2153 s
    PASS  drc          3 of 3 items passed, 3860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``top_lockups``
     - this run
   * - verdict
     - OPEN (levels: the engine read OPEN)
     - PASS
   * - levels
     - open
     - 1 of 1 items: the engine's whole run above passed on this GDS and
       RTL
   * - setup, SS; hold, FF
     - +70.9 ps; +5.7 ps
     - +70.9 ps; +5.7 ps
   * - mutants (all modules; control logic)
     - pass
     - 96.7%; 90%
   * - IR drop
     - 0.48%
     - 0.48%

Flat timing across both levels was met on these same final netlists and
SPEF (run ``top_lockups``, Flat timing); it was not run again, since the
netlists did not change.

Not run or not checked
======================

- The layouts judged above were built from the RTL before the change;
  ``make`` at df560dc builds new ones from the new RTL. That build, from a
  clean checkout, was started beside these runs and is recorded on its
  own.
- The mutant survivor in ``mod18()`` has no better test yet.
