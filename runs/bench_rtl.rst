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

Survivors
=========

``signoff run --only mutants -j 2`` ran on both levels again, and each
survivor was worked through. The engine draw left five and the top draw four, one
of them in both. One survivor, a write in the last element of the march, is
now caught. The other seven change nothing at the ports while the block is
used as the specification allows, so no test can catch them.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - outcome
   * - top
     - ``ldpc_ring_master`` line 147: ``flushing`` toggles where it should
       hold, while both ring resets are high and ``reset_returned`` is low
     - Not observable at the ports, by reasoning; no proof was made. The ring reset passes one register in each of the four
       engine nodes, so a reset of at least 4 ``ring_clk`` cycles is still
       low at the top node's ring input in the first cycle after it ends at
       the node. ``reset_returned`` is set in that cycle, before the branch
       can be reached. A difference needs a ring reset shorter than the
       minimum.
   * - top
     - ``ldpc_loader`` line 192 in ``u_engine_se``: bit 1 of the excluded
       pair stuck at 1 in the compare for columns 8 and 9
     - Not observable at the ports, by reasoning; no proof was made. Columns 8 and 9 are then also read on soft beats that
       start at column 10, where they are not in the beat. No write uses
       that word, and the next beat reads both columns again.
   * - both
     - ``ldpc_fast_update`` line 273: the layer-0 syndrome test stuck true
       for the message write enables
     - Not observable at the ports, by reasoning; no proof was made. A visit with both syndromes zero then also writes its
       half-word, but with the decision it read and a zero message, which is
       what the word holds throughout fast mode.
   * - top
     - ``ldpc_bist`` line 158 in ``u_engine_sw``: ``trail_last`` loses its
       reset
     - Not observable at the ports, by reasoning; no proof was made. Its only input, ``request_last``, is reset, so two cycles
       of ``rst_n`` clear it while the compare stage after it is held in
       reset.
   * - engine
     - ``ldpc_mode_control`` line 210: ``fast_count`` loses its reset
     - Not observable at the ports, by reasoning; no proof was made. The count is cleared when a codeword starts, before it is
       used.
   * - engine
     - ``ldpc_mode_control`` line 84: ``cancel`` stuck at 0
     - Not observable at the ports, by reasoning; no proof was made. The status takes ``started`` in the cycle of the cancel,
       before it counts the dropped reads, and the one word that then enters
       each lane is the first edge of a check, which never reaches phase B.
   * - engine
     - ``ldpc_engine`` line 605: ``lane_out_valid`` left out of the read
       address select of message memory 1
     - Not observable at the ports, by reasoning; no proof was made. The address changes only while the read enable is low.
   * - engine
     - ``ldpc_bist`` line 117: ``element_writes`` stuck at 1
     - Caught by ``bist_fault``.

The memory model has a third fault for this. A write of 0 over 0 in bit
``N`` of row ``A`` sets bit ``N`` of row ``A + 1``, and ``bist_fault`` now
places it in ``post[12]`` of ``u_engine_sw`` with row 64 and bit 33. March
C- writes 0 over 0 only in its first element, and there row 65 is written
after row 64, so the engine must pass. A march that also writes in
``up(r0)`` sets row 65 in the first background and reads it later in the
same element. The mutant reports memory 12 in ``u_engine_sw``. In a trial
with row 65, whose next row the first background writes earlier, the
unchanged march reported memory 12 as well, so the fault is active in the
model.

``minmax`` now also sends the codeword of a new vector set, ``boundary``, on
channel 1. It fails fast mode and converges in min-max on a pause at the end
of its fourth iteration, so the reads that the block issues before the
retest are the first of a fifth one, and the status must still show 4. No
earlier run reached this case. It did not catch the ``cancel`` mutant, for
the reason in the table. It runs beside the long codeword, so the run's
simulated time stays at 45 us.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - mutants time
   * - engine, before
     - 28 of 30
     - 17 of 20
     - 722 s
   * - engine, after
     - 28 of 30
     - 18 of 20
     - 871 s
   * - top, before
     - 28 of 30
     - 18 of 20
     - 1,683 s
   * - top, after
     - 28 of 30
     - 18 of 20
     - 1,799 s

Lock, design, bench and coverage pass on both levels, with lines and
branches at 100%. The twelve runs took 38.6 s of CPU together in the engine
configuration and 36.1 s in the top's, on a machine shared with layout runs,
close to the bench's 40 s.
