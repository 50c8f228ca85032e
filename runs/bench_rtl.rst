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

Mutants
=======

A mutant run on the engine (``--only mutants``, 9 minutes on 4 cores)
caught 22 of 30 mutants over all modules, against 26 needed, and 17 of 20 in
control logic, against 14. The top's draw, in a clean-checkout run of
``make ci`` (30 minutes on 4 cores), caught 19 of 30 and 12 of 20. Survivors
include the fast-mode raise on the sorter input, the weak-bit weight of the
loader and the lanes' table updates. Better tests for them are the next work.
The whole ``make ci`` took 45 minutes on that checkout.
