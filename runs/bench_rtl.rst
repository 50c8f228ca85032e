=========================
Testbench on the full RTL
=========================

The top-level testbench ran on the RTL of both levels through the sign-off
command, ``signoff run signoff/ldpc_decoder.toml --only lock,design,bench``.

Results
=======

Lock and design passed, and the bench passed 15 of 15 items, 86 s for the
whole check with the build. The runs took 29 s of CPU together::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 86 s
    figures: bench_cycles_per_four_codewords=834 bench_bist_cycles=5560

An earlier run failed ``minmax`` with "no codeword waited for its sequence
number". The failing vector's codeword ended after two min-max iterations,
before 64 later codewords of its channel had passed it, so the wrap case of
design-review finding O5 was not reached. The vector now runs eight
iterations (about 19,600 cycles), and the run passes.

Twelfth run
===========

A twelfth run, ``+test=corners``, loads four more vector sets: every target
column of both layers in fast mode, codewords that make every lane change a
decision of every column, codewords decoded by min-max straight after the
load (the first of them pauses on a zero syndrome and resumes), and
snapshots of heavily corrupted codewords stopped by small limits. The fail
vector now runs with ``min_max_limit`` = 16. With it the bench passed 16 of
16 items at both levels, 35.7 s of CPU for the twelve runs (engine
configuration) and 34.7 s (top)::

    PASS  bench        16 of 16 items passed, 97 s
    figures: bench_cycles_per_four_codewords=834 bench_bist_cycles=5560

Mutants
=======

``signoff run --only lock,design,bench,mutants -j 4`` on both levels, with
the twelve runs:

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - engine
     - 28 of 30
     - 17 of 20
     - 440 s
   * - top
     - 28 of 30
     - 18 of 20
     - 973 s

Among the survivors are a lane's reset held inactive in the mode control's
fast-mode counter, the retest cancel term, the message memory read select
while lanes write, the BIST write pending term, and the fast-mode message
half select on a zero syndrome. They stay listed here. Both checks pass,
so the mutant rows left the pending list.

Earlier runs, before the twelfth run, caught 22 of 30 (engine, 17 of 20 in
control logic) and 19 of 30 (top, 12 of 20).
