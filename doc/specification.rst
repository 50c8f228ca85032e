==========================================
Marigold-LDPC decoder block: specification
==========================================

The block decodes the non-binary LDPC code of two NAND channels of the SSD
controller. The top level ``ldpc_decoder`` holds four copies of one hardened
partition, ``ldpc_engine``, placed as ``u_engine_sw``, ``u_engine_nw``,
``u_engine_se`` and ``u_engine_ne``. Every engine holds 27 two-port SRAMs, so
the block has 108. It runs at 1.0 GHz on ASAP7 at the slow corner (SS, 0.63 V,
100 C).

This document is the specification that the reference model, the RTL, the
testbench and the flow are built from. Ports, protocols and registers are in
the interface description. Where this document and the reference model
disagree, the disagreement is a bug in one of them and is fixed before either
is used as a reference.

Code
====

Field and symbols
-----------------

Symbols are elements of GF(16) built with the field polynomial
x^4 + x + 1 (0x13). A symbol value ``a`` is a 4-bit number whose bit ``k`` is
the coefficient of x^k. Addition is XOR. Multiplication is the usual
polynomial product reduced by 0x13, written ``a * b`` below.

A codeword has 2,304 symbols in 18 block columns of 128 rows. Symbol
``(c, r)`` is column ``c`` (0 to 17), row ``r`` (0 to 127). Columns 0 to 15
carry the 2,048 information symbols (1 KB) and columns 16 and 17 the 256
parity symbols.

Parity checks
-------------

The parity-check matrix has two layers, ``L = 0`` and ``L = 1``, of 128
checks each. Check ``i`` of layer ``L`` contains the 18 symbols
``(c, (i + s_L[c]) mod 128)`` for ``c = 0 .. 17``, each with the nonzero
coefficient ``h_L[c]``, and is satisfied when

    sum over c of  h_L[c] * x(c, (i + s_L[c]) mod 128)  =  0.

Each symbol is in exactly one check per layer. Symbol ``(c, r)`` is in check
``(r - s_L[c]) mod 128`` of layer ``L``. The syndrome of a check is the left
side of the equation above, a GF(16) value.

.. list-table:: Shifts and coefficients
   :header-rows: 1

   * - c
     - s0
     - s1
     - h0
     - h1
   * - 0
     - 21
     - 119
     - 11
     - 3
   * - 1
     - 92
     - 92
     - 12
     - 3
   * - 2
     - 1
     - 50
     - 12
     - 3
   * - 3
     - 57
     - 29
     - 12
     - 10
   * - 4
     - 112
     - 56
     - 6
     - 9
   * - 5
     - 77
     - 113
     - 1
     - 10
   * - 6
     - 8
     - 63
     - 3
     - 3
   * - 7
     - 29
     - 98
     - 6
     - 7
   * - 8
     - 98
     - 35
     - 1
     - 4
   * - 9
     - 64
     - 14
     - 12
     - 12
   * - 10
     - 49
     - 71
     - 15
     - 15
   * - 11
     - 119
     - 85
     - 3
     - 4
   * - 12
     - 42
     - 77
     - 8
     - 14
   * - 13
     - 70
     - 22
     - 11
     - 13
   * - 14
     - 85
     - 105
     - 3
     - 7
   * - 15
     - 35
     - 8
     - 9
     - 4
   * - 16
     - 15
     - 43
     - 5
     - 1
   * - 17
     - 105
     - 0
     - 12
     - 12

The reference model checks these rules on the table, and fails if any breaks:

- No 4-cycles. The differences ``d[c] = (s1[c] - s0[c]) mod 128`` are all
  different.
- Full rank. The 256 x 256 part of the parity-check matrix over columns 16
  and 17 is invertible over GF(16), so that every information part has one
  codeword.
- Fast-mode spacing. Fast mode reads symbol ``(c, r)`` at step
  ``2r + g(c)`` of an iteration, with ``g(c) = 0`` for ``c < 9`` and 1
  otherwise. For each layer and every pair of columns, the step distance
  ``(2 (s_L[c'] - s_L[c]) + g(c') - g(c)) mod 256`` lies between
  ``K_f = 8`` and ``256 - K_f``. Two symbols of one check are therefore
  never read within 8 steps of each other, in either order and across the
  iteration boundary.
- Min-max ordering. For ``LANES`` = 2 and 4 and a write delay of
  ``W + 1 = 3`` slots (one slot more than the design uses), every message
  that a check reads was written by the other layer's check in an earlier
  slot. The exact condition is in the min-max section.

Symbol order on the wire
------------------------

Stream position ``p`` (0 to 2,303) is symbol ``(p mod 18, p div 18)``,
row-major. A 64-bit beat holds 16 consecutive symbols, symbol ``p`` in bits
``[4(p mod 16) + 3 : 4(p mod 16)]``, so a hard-read codeword is 144 beats. The
16 symbols of a beat always lie in 16 different columns.

A soft read sends the 144 hard beats and then 144 soft beats. Soft beat ``b``
carries one soft bit for each hard bit of hard beat ``b``, in the same bit
position. A soft bit of 1 marks a weak bit.

A corrected beat ``r`` (0 to 127) carries the 16 information symbols of row
``r``: symbol ``(c, r)`` in bits ``[4c + 3 : 4c]``. 128 beats carry the 1 KB.

Decoding algorithm
==================

This section is exact. The reference model follows it, and the RTL must give
the same decisions, status and cycle-level outcomes that are stated here.

Posterior vectors and decisions
-------------------------------

Each symbol has a posterior vector ``P[x]`` of 16 reliabilities, one per
symbol value ``x``, 4 bits each. 0 is most likely, 15 least. The vector is
kept normalized, so its minimum is 0. The decision of a symbol is the lowest
``x`` with ``P[x] = 0`` unless stated otherwise.

Initial reliabilities
---------------------

For a symbol with hard bits ``b`` (4 bits) and weak flags ``w`` (4 bits, all
zero for a hard read):

    P[x] = min(15, sum over bits k with x_k != b_k of (w_k ? 1 : 4))

So ``P[b] = 0`` and the decision is ``b``. A soft beat rewrites the vectors of
its 16 symbols with the weak flags applied. The decision stays ``b``.

Load
----

A load writes every posterior vector, writes every message half-word with a
zero message and the decision (``b``), and computes the 256 syndromes of the
decisions. A soft read rewrites the posterior vectors a second time. A
codeword whose beat count is wrong (``ld_last`` on a beat other than 144 for
a hard read or 288 for a soft read, or that many beats without ``ld_last``)
is not decoded. It is
returned with status ``fail = 1``, ``mode = 0``, ``iterations = 0``, and its
data beats are not specified.

Right after the load the syndrome is tested. If every syndrome is zero the
codeword is returned with ``mode = 0`` and ``iterations = 0``.

Fast mode
---------

A fast-mode iteration visits every symbol once, 9 symbols a step, 256 steps:
step ``2r`` visits ``(0..8, r)`` and step ``2r + 1`` visits ``(9..17, r)``.
Visits follow step order. Because of the spacing rule, visits inside one step
are independent, and every visit sees the syndromes left by all earlier
visits. The update of one symbol ``(c, r)`` with vector ``P`` and decision
``z`` is:

1. For each layer ``L``, read the syndrome ``S_L`` of its check
   ``(r - s_L[c]) mod 128``.
2. For each layer with ``S_L != 0``, the target is
   ``t_L = z xor (S_L * inv(h_L[c]))``, the value that would satisfy that
   check. Let ``n`` be the number of failed layers (0, 1 or 2).
3. ``Q[z] = min(15, P[z] + n)``. For each failed layer,
   ``Q[t_L] = max(0, Q[t_L] - 2)``, applied twice when both targets are
   equal. Other entries are unchanged.
4. ``m = min Q``, ``P' = Q - m`` entry by entry.
5. The new decision ``z'`` is ``z`` if ``P'[z] = 0``, else the lowest ``x``
   with ``P'[x] = 0``.
6. Write ``P'`` back. Write the message half-word with a zero message and the
   decision ``z'``. If ``z' != z``, add ``h_L[c] * (z xor z')`` to the
   syndrome of the symbol's check in both layers.

With ``n = 0`` the vector and the decision are unchanged. After each
iteration the syndrome is tested: all zero ends decoding with ``mode = 0``
and ``iterations`` set to the number of fast-mode iterations run. After
``fast_limit`` iterations (a ring register, default 3, sampled at codeword
start) with a nonzero syndrome, decoding falls back to min-max. A
``fast_limit`` of 0 goes to min-max straight after the load test.

Message format
--------------

A message half-word is 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - decision of the symbol
   * - 27:24, 23:20
     - candidate 0 symbol, reliability
   * - 19:16, 15:12
     - candidate 1 symbol, reliability
   * - 11:8, 7:4
     - candidate 2 symbol, reliability
   * - 3:0
     - default reliability

The message ``R[x]`` that it stands for is the reliability of the first
candidate (0, then 1, then 2) whose symbol is ``x``, or the default if none
is. A zero message gives ``R[x] = 0`` for every ``x``. Message memory ``j``
word ``r`` holds symbol ``(2j, r)`` in bits 31:0 and ``(2j+1, r)`` in bits
63:32.

Min-max check node
------------------

Because every symbol has column weight 2, the message into a check of one
layer is the posterior plus the latest message from the check of the other
layer. The message memory keeps only that latest message, read and then
overwritten by the same edge. Posterior vectors are not written in min-max,
so min-max starts from the vectors that fast mode left.

A check with edges ``j`` (its 18 columns ``c``, symbol ``(c, r_c)``) is
processed in two phases.

Phase A, for every edge in any order:

1. ``Q[x] = min(15, P[x] + R[x])`` with ``R`` the stored message.
2. ``m = min Q``, ``Qn = Q - m``. ``z`` is the lowest ``x`` with
   ``Qn[x] = 0``.
3. The edge record keeps ``z``, the old decision from the half-word, and the
   three smallest entries of ``Qn`` other than ``z`` as (symbol, value)
   pairs, ordered by value and then by symbol.
4. ``beta = beta xor (h[c] * z)`` (``beta`` starts at 0).
5. For each of the three pairs ``(s, v)``, with
   ``g = h[c] * (s xor z)``: if ``v < m1[g]`` then ``m2[g] = m1[g]``,
   ``m1[g] = v``, ``idx[g] = c``; otherwise if ``v < m2[g]`` then
   ``m2[g] = v``. ``m1`` and ``m2`` start at 15 and ``idx`` at none, for the
   15 nonzero ``g``.

Phase B, for every edge ``c`` with record ``(z, s1..s3, v1..v3)``:

1. For each ``e`` (0 to 15), ``g = beta xor (h[c] * e)``, and
   ``out[z xor e] = 0`` if ``g = 0``, else ``m2[g]`` if ``idx[g] = c``,
   else ``m1[g]``.
2. The new message takes the three smallest entries of ``out`` as candidates
   0 to 2, ordered by value and then by symbol, and the fourth smallest value
   as the default.
3. ``Qr[x]`` is 0 for ``x = z``, ``v_k`` for ``x = s_k``, and 15 otherwise.
   ``T[x] = Qr[x] + Rnew[x]`` (5 bits, no saturation). The new decision is
   the lowest ``x`` with the smallest ``T``.
4. Write the half-word (new decision and new message). If the decision
   changed, add ``h_L[c] * (old xor new)`` to the syndrome of the symbol's
   check in both layers.

The result of a check does not depend on the order of its edges, because an
equal value never replaces ``m1`` and, where two edges tie, ``m1 = m2``.

Min-max schedule
----------------

An iteration runs layer 0, checks 0 to 127, then layer 1, checks 0 to 127.
``LANES`` lanes (2 or 4; the design uses the value in ``ldpc_pkg``) process
checks in slots of 18 cycles. In slot ``t`` of a layer, lane ``k`` takes
check ``LANES * t + k`` and reads one edge a cycle. Lane ``k`` starts at
column ``o_k = 2k * floor(9 / LANES)`` and visits columns ``(o_k + e) mod 18``
for ``e = 0 .. 17``, so in any cycle the lanes use different posterior
memories and different message memories. A layer takes ``128 / LANES`` slots
and an iteration ``4,608 / LANES`` cycles.

Every edge is written exactly ``W = 2`` slots after it is read, in the same
cycle of its slot. A message memory therefore sees in one cycle only the
read and the write of one lane, on one column and on different rows.

The schedule equals the sequential algorithm (checks in order, each check
completed before the next) because of the ordering rule: for every column
``c`` and check ``j``, the write slot of the layer-0 check
``(j + d[c]) mod 128`` comes before the read slot of layer-1 check ``j``, and
the write slot of the layer-1 check ``(j - d[c]) mod 128`` comes before the
read slot of layer-0 check ``j`` of the next iteration:

    floor(((j + d) mod 128) / LANES) + W  <  128 / LANES + floor(j / LANES)

and the same with ``-d``. The model checks it with ``W + 1``.

Min-max convergence
-------------------

Slots are counted continuously from the first min-max read. Let ``Z(t)`` be
true when all 256 syndromes are zero after every write of slot ``t`` has
been applied and before any write of slot ``t + 1``.

- If ``Z(t)`` holds and reads are running, no read is issued in slot
  ``t + 2`` or later. The writes of the edges still in flight are completed
  (their last write is in slot ``t + 3``), and the syndrome is tested again
  after them. If it is zero, decoding ends with success. Otherwise reads
  resume in slot ``t + 4`` with the check that slot ``t + 2`` would have
  read, and the iteration count is not changed by the pause.
- When the last read of iteration ``min_max_limit`` has been issued, reads
  stop, the edges in flight are completed and the syndrome is tested. Zero
  is success, anything else is failure.

The status of a min-max codeword has ``mode = 1`` and ``iterations`` equal
to the number of iterations whose first read was issued. A codeword that
fails is returned with its last decisions and ``fail = 1``. A
``min_max_limit`` of 0 returns the codeword as failed when fast mode ends,
with ``mode = 0``.

Fall-back
---------

From the last fast-mode write of a codeword (the write request of the last
visit) to the first min-max read request is at most 7 cycles.

Unload
------

The unloader reads the decisions of row ``r`` from message memories 0 to 7,
word ``r``, and sends corrected beat ``r``, for ``r = 0 .. 127``. Every beat
carries the codeword's 16-bit status.

Status
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - ``fail``: the syndrome was not zero at the end, or the beat count was wrong
   * - 14:10
     - ``iterations`` of the mode that finished
   * - 9
     - ``mode``: 0 fast mode, 1 min-max
   * - 8:7
     - engine (``engine_id``)
   * - 6:1
     - sequence number of the codeword on its channel
   * - 0
     - channel

Engine partition
================

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - loader
     - ``ldpc_loader``
     - takes ``ld_`` beats, computes initial vectors, writes 16 posterior words
       and the message half-words a cycle, feeds the syndrome by rows
   * - reliability-update datapath
     - ``ldpc_fast_update``
     - fast mode, nine symbols a cycle
   * - min-max lane
     - ``ldpc_minmax_lane``
     - one check at a time, one edge a cycle, phases A and B
   * - GF(16) helpers
     - ``ldpc_gf_mul_const``, ``ldpc_gf_permute``
     - multiplication by a coefficient, permutation of a 16-entry vector
   * - candidate sorter
     - ``ldpc_sorter``, ``ldpc_min_finder``
     - four best (symbol, value) pairs of a 16-entry vector in two cycles.
       The ``2 * LANES`` sorters of the lanes also serve the first fast-mode
       symbols of a step. The other fast-mode symbols need only the minimum
       and its symbol, which a comparison tree of the same latency gives
   * - syndrome check
     - ``ldpc_syndrome``
     - 256 syndromes, rotating, with the zero test
   * - mode control
     - ``ldpc_mode_control``
     - codeword sequencing, iteration counts, fall-back, convergence, status
   * - unloader
     - ``ldpc_unloader``
     - reads decisions, sends ``rt_`` beats under credit
   * - ring node
     - ``ldpc_ring_node``
     - engine registers on the ring, in ``ring_clk``, with core-domain copies
   * - BIST controller
     - ``ldpc_bist``
     - March C- of the 27 memories at 1 GHz
   * - memory wrapper
     - ``ldpc_sram_128x64``
     - input registers, ``fakeregfile_128x64``, read capture register
   * - clock gate, synchronizer
     - ``ldpc_clock_gate``, ``ldpc_sync``
     - wrappers around ``ICGx1_ASAP7_75t_R`` and a two-flop synchronizer

Memories
--------

All 27 memories are ``fakeregfile_128x64`` (128 words of 64 bits, a read port
and a write port, both on ``clk``, bit write mask) inside
``ldpc_sram_128x64``. Posterior memory ``post[c]`` holds column ``c``: word
``r`` is the vector of ``(c, r)``, ``P[x]`` in bits ``[4x+3:4x]``. Message
memory ``msg[j]`` holds columns ``2j`` and ``2j+1`` as above.

The wrapper registers every memory input (enables, addresses, write data and,
for message memories, one mask bit per half) and captures every read word in
a register. A read requested in cycle ``t`` (inputs presented to the wrapper)
returns its word from the capture register in cycle ``t + 3``. A write
requested in cycle ``t`` is performed at the clock edge that ends cycle
``t + 1``, so a read requested in cycle ``t + 1`` or later sees it. Posterior
write masks are tied high. A read and a write of one address requested in
the same cycle never happen; the memory model returns X for such a read, and
the testbench treats that as a failure.

Memory port use (fast mode reads the message words for the current
decisions, which can differ from the lowest zero of a vector):

.. list-table::
   :header-rows: 1

   * - activity
     - posterior reads
     - posterior writes
     - message reads
     - message writes
   * - load, hard beats
     - 0
     - 16
     - 0
     - up to 9 (one or two halves each)
   * - load, soft beats
     - 16
     - 16
     - 0
     - 0
   * - fast mode
     - 9
     - 9
     - 5 or 4
     - 5 or 4 halves
   * - min-max
     - ``LANES``
     - 0
     - ``LANES``
     - ``LANES`` halves
   * - unload
     - 0
     - 0
     - 8
     - 0
   * - BIST
     - 27
     - 27
     - (all memories)
     -

Syndrome structure
------------------

Updates at 18 or more computed addresses a cycle would need a decoder per
source on each of 256 registers. The syndrome unit instead keeps each layer
as a register ring of 128 4-bit entries that rotates by one entry each time
the schedule moves on one row (load and fast mode) or by ``LANES`` entries a
slot (min-max). A visit then reads and writes the syndrome at a position that
depends only on its column, its layer and its pipeline delay. The loader
assembles the decisions of a row before applying them, since a load beat
spans two rows. The zero test is an OR tree of two pipeline stages. This
structure needs ``LANES`` to divide 128, which limits it to 2 and 4 of the
accepted range.

A load, a fast-mode iteration and a min-max layer each cover 128 rows or
checks and leave the rings at rotation 0. Min-max that converges part way
through a layer, and a load cut short by ``ld_last``, can leave them at
another rotation ``R`` (a multiple of ``LANES`` in min-max). When a codeword
ends, the unit turns the rings on to rotation 0 and then runs one lap that
feeds zeros in, alongside the unload. The clear takes 128 cycles from
rotation 0 and ``256 - R`` cycles otherwise, and the engine is idle again
when both are over. From the cycle in which decoding ends, the last beat
leaves the top's return buffer at least 150 cycles later, since the eight
credits come back over a nine-cycle loop. After a clear from rotation 0 the
unload ends last. After one from rotation ``R``, ``rt_idle`` rises
``259 - R`` cycles after decoding ends, at most ``109 - R`` after the last
beat left. This gives the bounds in the interface description (Load bus).

Codeword schedule
-----------------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - load, hard read
     - 144
   * - load test
     - about 6
   * - fast-mode iteration, with drain and test
     - 256 + at most 12
   * - unload
     - 128 plus return back-pressure
   * - min-max iteration
     - 4,608 / ``LANES``

A codeword that converges within three fast-mode iterations takes at most
about 1,100 cycles, so four engines return four codewords per 1,200 cycles
when the channels keep them loaded.

Top level
=========

- Two channel streams (``chan0_``, ``chan1_``), each with a skid register at
  the pins and a FIFO, and a dispatcher that gives each codeword to a free
  engine. When both streams wait for one engine they are served round-robin.
  A channel is held while its next sequence number still belongs to a
  codeword in an engine.
- Four load buses (``ld_``) and four return buses (``rt_``), each with one
  register stage in the spine beside its engine's pins.
- A return arbiter, round-robin over engines, that keeps the 128 beats of a
  codeword together, and the corrected stream ``dec_`` with the status on
  every beat. The order is given in the interface description (Corrected
  stream).
- The passing bus ``bm_wr_in`` to ``bm_wr_out``: exactly two register stages,
  no reset, no enable, bit order kept.
- The ring master node and the ring route: west pins, top node,
  ``u_engine_sw``, ``u_engine_nw``, ``u_engine_ne``, ``u_engine_se``, back to
  the west pins.
- A reset synchronizer for ``rst_n`` and registered, synchronous resets for
  the engines and the top logic.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``clk``
     - ``clk``
     - 1.0 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - core, engines and top
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns in every mode
     - asynchronous to ``clk`` in ``func`` and ``bist``

The modes are ``func`` (``scan_en = 0``, ``test_mode = 0``), ``shift``
(``test_mode = 1`` and ``scan_en`` free, so that shift, capture and
``scan_en`` itself are timed at 100 MHz) and ``bist`` (both 0, BIST paths to
the memories timed at 1 GHz). Timing is
signed off at SS (0.63 V, 100 C) for setup and hold and at FF (0.77 V, 0 C)
for hold, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The memory has
a typical view only, so it gets a 10% derate and every figure that rests on
it is an estimate.

Crossings between ``ring_clk`` and ``clk`` go only through two-flop
synchronizers or handshakes qualified by one. Each has a
``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold``.

One exception lies inside ``clk``. In ``func`` and ``bist`` the top's core
lockup latches, which open on the falling edge and feed only the engines'
``scan_in`` pins, have their setup to ``clk`` cut: with ``scan_en`` at 0
each engine scan input reaches only scan flops' SI pins, which the flop
then ignores. The structural proof runs on the final netlists (``make
scan-in-proof``), and ``shift`` times the same paths at 100 MHz.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
     - what it resets
   * - ``rst_n``
     - asserted asynchronously at the pin, synchronized to ``clk``
     - 16 ``clk`` cycles
     - all core logic of the top and the engines, but not CONTROL and LIMITS
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``, registered at the pin, carried around
       the ring one register a node
     - 4 ``ring_clk`` cycles
     - CONTROL and LIMITS in every node, but not their core-domain copies

``rst_n`` alone cuts off every codeword in flight in both directions.
``dec_valid`` can drop without ``dec_last``, and sequence numbers restart at
0. After it, each channel input discards beats up to one with
``chanN_first``. While the synchronized reset is asserted, ``chanN_ready``
is low and ``dec_valid`` is low. When ``rst_n`` ends, every engine asks its
ring node to reload its core-domain copies and takes no codeword until they
are loaded, so a core reset alone keeps the configuration that the ring reads
back. A ``rst_n`` during BIST stops it. BIST_STATUS and BIST_RESULT show the
engines' BIST state in the core, so ``rst_n`` clears them, also after a
finished march, and ``ring_rst_n`` does not.

``ring_rst_n`` alone resets CONTROL and LIMITS and leaves the core copies as
they were. A ring packet that starts in the first ``ring_clk`` cycle after
``ring_rst_n`` ends is handled, because the reset travels ahead of it through
the nodes.

BIST
====

Each engine tests its 27 memories in parallel with March C- at 1 GHz:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` over
seven data backgrounds: all zeros, then the six stripes in which bit ``k``
of the word is bit ``n`` of ``k`` (``n = 0 .. 5``). ``0`` and ``1`` in the
elements mean the background and its complement. In a read-then-write
element the controller reads address ``a`` and writes it one cycle later
while it reads the next address, so an element takes 128 cycles plus the
read latency.

The first background runs in the address order 0, 2, 4, ..., 126, 1, 3, ...,
127 for ``up`` and its exact reverse for ``down``. The other six use 0 to
127. In the plain order a coupling fault from row ``a`` to row ``a + 1`` can
hide, because row ``a + 1`` is read in the same cycle as row ``a`` is
written. In the interleaved order no two adjacent rows are consecutive.

Every read word is compared with the expected word in the capture register.
The first failing memory (0 to 17 for ``post``, 18 to 26 for ``msg``) is
kept with a fail flag. The top starts all four engines with one write of its
CONTROL register. The start first stops dispatch. Each engine starts its
march when it is idle and stays busy to the dispatcher until it is done.
From the start command in an idle block to the last engine's done takes at
most 6,000 core cycles; the testbench measures it through the ring as
``FIGURE bist_cycles``.

Scan
====

Scan has 28 chains at the top, seven through each engine. Chain ``k`` starts
with a segment of top flops near its engine and then runs through engine
chain ``k mod 7``: ``u_engine_sw`` takes chains 0 to 6, ``u_engine_nw`` 7 to
13, ``u_engine_se`` 14 to 20 and ``u_engine_ne`` 21 to 27. It ends on one
more top flop near its scan output, since the engine's last flop cannot
reach the west edge within the 400 ps budget of the functional modes. No
chain holds more than 1,400 flops. A chain changes clock domain only
through a lockup latch, and never ends on a synchronizer's first stage.
Scan ports are in the RTL. In the RTL the engine's ``scan_out`` is tied low
and the flow stitches the chains.

The memories' read capture registers are plain flops, off the chains. The
march test reads every word through them, and with them on the chains the
block's flops would average 1,609 a chain. Scan capture then cannot set the
first stage of logic behind a memory directly.

In the engine netlist of run ``engine_floorplan_route``, 3,466 of the 88,566
cells (3.9 %, memories, filler and tap cells not counted) have a fan-in cone
whose only sources are capture registers and tie cells, so no scan flop or
port can set them. Memory read data is counted as an uncontrollable source
too, but it reaches no cell except through a capture register. Of these cells
1,959 are buffers and 788 inverters that carry the capture outputs to their
loads, and 719 are the first gates behind a read word. 3,051 lie behind the
posterior memories and 415 behind the message memories. They feed the
posterior write-data registers (the fast-update write-back), the shared
candidate sorter, the fast-mode minimum finder and the BIST compare. The
figures come from ``python3 flow/metrics/capture_cone.py
build/engine/final.v``.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - engine cells
     - about 76,000 synthesized, at most 152,000 planned
     - ``LANES`` = 2 at first synthesis (74,165 cells, run
       ``first_full_pass``). The planned bound is twice that estimate. The
       requirements' figure of about 26,000 stays beside it as a deviation.
   * - top cells
     - about 12,000 placed
     -
   * - engine scan flops
     - at most 8,610
     - seven chains of 1,230, which leaves 170 top flops on each of the 28
       chains of 1,400
   * - BIST
     - about 5,450 cycles
     - 7 backgrounds x 6 elements x (128 + about 2)
   * - fast-mode syndrome latency
     - at most 8 steps
     - the spacing rule ``K_f``
   * - min-max write delay
     - 2 slots (36 cycles)
     - phase A, the end of the check, and phase B in pipeline
   * - fall-back
     - at most 7 cycles
     - drain, zero test, first read
