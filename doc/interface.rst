=========================================
Marigold-LDPC decoder block: interface
=========================================

This is what the controller sees at the ports of ``ldpc_decoder`` and what an
engine sees at the ports of ``ldpc_engine``. Every rule that a testbench needs
is here. The decoding itself is in the specification.

All ports of the top are synchronous to ``clk`` except the ring ports, which
are synchronous to ``ring_clk``, and ``rst_n``, which is asserted
asynchronously. A transfer on a valid/ready interface happens in a cycle in
which both are high. Inputs are sampled at the rising edge of their clock.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``chanN_valid``
     - in
     - 1
     - clk
     - channel N beat valid (N = 0, 1)
   * - ``chanN_data``
     - in
     - 64
     - clk
     - hard or soft bits, 16 symbols
   * - ``chanN_first``
     - in
     - 1
     - clk
     - first beat of a codeword
   * - ``chanN_last``
     - in
     - 1
     - clk
     - last beat of a codeword
   * - ``chanN_soft``
     - in
     - 1
     - clk
     - with ``chanN_first``: the codeword is a soft read of 288 beats
   * - ``chanN_ready``
     - out
     - 1
     - clk
     - the block takes the beat
   * - ``dec_valid``
     - out
     - 1
     - clk
     - corrected beat valid
   * - ``dec_data``
     - out
     - 64
     - clk
     - 16 information symbols of one row
   * - ``dec_status``
     - out
     - 16
     - clk
     - status of the codeword, the same on all its beats
   * - ``dec_last``
     - out
     - 1
     - clk
     - beat 127 of the codeword
   * - ``dec_ready``
     - in
     - 1
     - clk
     - the controller takes the beat
   * - ``bm_wr_in``
     - in
     - 288
     - clk
     - buffer manager write bus, in
   * - ``bm_wr_out``
     - out
     - 288
     - clk
     - the same bus two cycles later
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, active low, synchronous
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring beat valid
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring beat valid
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - ring beat
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - test mode: clock gates open, held 0 in functional use
   * - ``scan_in``
     - in
     - 28
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 28
     - clk
     - scan chain outputs

Channel streams
===============

A codeword on channel N is a run of beats from a beat with ``chanN_first``
to a beat with ``chanN_last``: 144 beats for a hard read, 288 for a soft read
(``chanN_soft`` high with ``chanN_first``). Beats are taken when
``chanN_valid`` and ``chanN_ready`` are both high, and ``chanN_valid`` may
fall again without a transfer. ``valid`` may have gaps, which hold the engine
and cost throughput. The sequencer is expected to send a codeword's beats
back to back once started, and the throughput figure is measured so.

- Between codewords, a beat without ``chanN_first`` is taken and dropped.
  After ``rst_n`` this discards the rest of a codeword that was cut off.
- ``chanN_first`` inside a codeword is ignored; the beat counts as data.
- A codeword whose beat count is not 144 (hard) or 288 (soft) is returned
  with ``fail = 1`` and unspecified data.
- ``chanN_ready`` is low while the block is in reset, while no engine can
  take the codeword at the head of the stream, and when the stream FIFO is
  full.
- Each channel numbers its codewords 0, 1, 2, ... 63, 0, ... in arrival
  order, from 0 after ``rst_n``. The number is in ``dec_status[6:1]``.
- When both channels wait for the only free engine, they are served in turn
  (round-robin, channel 0 first after reset). After every cycle in which
  exactly one channel is granted, the other channel has priority. With two
  free engines both channels start at once, and the channel with priority
  takes the engine of lower number. Free engines are taken lowest number
  first.
- Every beat up to ``chanN_last`` goes to the engine, so a codeword of wrong
  length is not cut by the top. A waiting codeword can have up to four beats
  taken into its stream FIFO before ``chanN_ready`` falls.
- A channel is held while its next sequence number still belongs to a
  codeword in an engine, so a number is never in use twice.

Corrected stream
================

Each codeword leaves as 128 beats on ``dec_``, beat ``r`` carrying row ``r``,
with ``dec_last`` on beat 127 and the status on every beat. A codeword's 128
beats stay together. Once the last beat of a codeword has left its return
buffer, the first engine after the one served last, in the order sw, nw, se,
ne (sw after reset), that has a codeword waiting is served. A codeword waits
once its first beat is in its engine's return buffer, so codewords need not
leave in the order in which their engines finished. ``dec_valid`` stays high
until the beat is taken, and ``dec_data``, ``dec_status`` and ``dec_last``
do not change while ``dec_valid`` is high and ``dec_ready`` low.

``dec_status``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - ``fail``
   * - 14:10
     - ``iterations`` of the mode that finished
   * - 9
     - ``mode``: 0 fast mode, 1 min-max
   * - 8:7
     - engine: 0 ``u_engine_sw``, 1 ``u_engine_nw``, 2 ``u_engine_se``, 3 ``u_engine_ne``
   * - 6:1
     - sequence number
   * - 0
     - channel

Passing bus
===========

``bm_wr_out`` in cycle ``t + 2`` equals ``bm_wr_in`` in cycle ``t``, bit for
bit, in every mode and during reset. It has no reset and no enable.

Ring
====

The ring is a chain of nodes clocked by ``ring_clk``: the west pins, the top
node (node 0), then ``u_engine_sw``, ``u_engine_nw``, ``u_engine_ne`` and
``u_engine_se``, and back to the west pins. Every beat, valid or not, moves
one node a ``ring_clk`` cycle. ``ring_in_*`` and ``ring_rst_n`` are
registered at the pins and ``ring_out_*`` are driven by registers. The ring
input has no ready.

A packet is two beats with ``ring_in_valid`` high in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - header
     - 15
     - 1 read, 0 write
   * - header
     - 14:12
     - node: 0 top, 4 + engine number for an engine, 3 every engine (write
       only, a read returns zero)
   * - header
     - 11:8
     - 0
   * - header
     - 7:0
     - register address
   * - data
     - 15:0
     - write data; for a read, any value, replaced by the node

A packet leaves ``ring_out`` a fixed number of ``ring_clk`` cycles after it
entered (the pin registers, the node registers and the port registers on the
way), with the data beat of a read holding the register's value. A user takes
the response from ``ring_out`` and needs no other knowledge of the latency.
A packet to a node that does not exist, or a read of an unused address,
returns its data beat as zero. Packets are separated by at least one idle
beat. Between packets, ``ring_out_valid`` is low.

- The top node clears the data beat of every read, and the owning node fills
  it in. A write to nodes 1 and 2 returns zero data. Any other write returns
  its data unchanged.
- A header with bits 11:8 not zero names an unused address. It reads as
  zero, and a write to it has no effect.
- A packet that is in flight when ``ring_rst_n`` is asserted is dropped. The
  pins never show a cut packet. ``ring_out_valid`` stays low from the third
  ``ring_clk`` edge at which ``ring_rst_n`` is sampled low until the reset has
  gone round the ring.

Top node registers (node 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - read
     - 0x1D9C
     - constant
   * - 0x01
     - CONTROL
     - write, read
     - 0
     - [0] BIST start: writing 1 starts BIST in all engines, reads as 0;
       [1] dispatch hold: 1 stops dispatching new codewords
   * - 0x02
     - BIST_STATUS
     - read
     - 0 after ``rst_n``
     - [3:0] done per engine, [7:4] fail per engine, [8] all four done

Engine node registers (node 4 + engine number, or 3 for all engines):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - read
     - constant
     - [1:0] engine number, [6:4] ``LANES``
   * - 0x01
     - LIMITS
     - write, read
     - 0x0143
     - [3:0] ``fast_limit`` (default 3), [8:4] ``min_max_limit`` (default 20)
   * - 0x02
     - BIST_RESULT
     - read
     - 0 after ``rst_n``
     - [0] done, [1] fail, [6:2] first failing memory (0 to 17 posterior,
       18 to 26 message)

Bits not listed read as zero. Writes to them and to read-only registers have
no effect. BIST_STATUS and BIST_RESULT show the engines' BIST state in the
core, so ``rst_n`` clears them, also after a finished march, and
``ring_rst_n`` does not. They read the core's state again once the ring reset
has passed, but a read that starts in the first two ``ring_clk`` cycles after
``ring_rst_n`` rises can return zero.

Configuration
-------------

Each register that the core uses (CONTROL[1], LIMITS) has a copy in the core
domain. When a ring write to it ends, the ring node starts a request and
acknowledge handshake that loads the copy. The copy is loaded within 10
``ring_clk`` cycles after the write packet leaves ``ring_out``. An engine
samples its LIMITS copy when the codeword's first beat reaches the engine, so
a write during traffic applies to the next codeword the engine starts and
never to one in flight. A write that ends while an earlier load is still in
its handshake is loaded after it. Writing CONTROL[0] with 1 sends a start
command through a handshake of its own.

After ``rst_n`` ends, the core asks for a reload of every copy, and engines
take no codeword until their copies are loaded, so the configuration read
through the ring is the one the engines use. BIST start is a command and is
not repeated by a reload.

BIST
====

A write of 1 to CONTROL[0] in node 0 starts BIST. The top stops dispatch.
Each engine starts its march when it has no codeword and is then busy to the
dispatcher until the march is done. A codeword that arrives meanwhile waits at
its stream, and a codeword in flight is finished first. BIST_STATUS and each
engine's BIST_RESULT read zero from the start write on and are set when the
march ends. A start written while an earlier start is still crossing into the
core, or while the core is in reset, is delivered afterwards. A start still
crossing into the core when ``rst_n`` falls either runs after the reset or is
stopped by it, as any BIST during ``rst_n`` is. Starts that reach the core
while an engine's march runs give that engine one more march after it,
however many there are. BIST_STATUS reads zero until that march ends, and so
does the engine's BIST_RESULT, except that it can show the earlier march's
result for one ``ring_clk`` cycle between the two. With several memories
failing in one cycle, the lowest index is reported, and the index reads zero
when the march passes.
Dispatch resumes when all four engines are done, unless CONTROL[1] holds it.
From the start command in an idle block to the last engine's done is at most
6,000 ``clk`` cycles.

Reset
=====

``rst_n`` low for at least 16 ``clk`` cycles resets the core logic of the top
and the engines. ``chanN_ready`` and ``dec_valid`` are low from the second
``clk`` edge after ``rst_n`` falls, and beats taken at the first two edges are
dropped. ``chanN_ready`` rises at the fourth edge after ``rst_n`` rises, or
later while the engines reload their configuration. The ring keeps forwarding. Codewords in flight are dropped
in both directions, ``dec_valid`` can fall without ``dec_last``, and sequence
numbers restart at 0. While the reset is in effect and until the block is
ready again, ``chanN_ready`` and ``dec_valid`` are low. The first beat
offered after ``rst_n`` rises is taken as soon as ``chanN_ready`` rises.

``ring_rst_n`` low for at least 4 ``ring_clk`` cycles resets CONTROL and
every LIMITS to the values above, and not their core copies. A packet that
starts in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is handled.

A ring reset alone does not reload the core copies, and the reload after a
core reset reads the ring registers as it finds them. Whenever both resets
are asserted, power-up included, ``rst_n`` must rise at least 16 ``ring_clk``
cycles after ``ring_rst_n`` is asserted. Otherwise a copy may keep its value
from before the ring reset, or an undefined one at power-up.

Engine ports
============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``, registered by the top
   * - ``engine_id``
     - in
     - 2
     - engine number, tied by the top
   * - ``ld_valid``
     - in
     - 1
     - load beat valid
   * - ``ld_data``
     - in
     - 64
     - load beat
   * - ``ld_first``
     - in
     - 1
     - first beat of a codeword
   * - ``ld_last``
     - in
     - 1
     - last beat of a codeword
   * - ``ld_soft``
     - in
     - 1
     - with ``ld_first``: soft read
   * - ``ld_tag``
     - in
     - 7
     - with ``ld_first``: {sequence number, channel}
   * - ``ld_bist_start``
     - in
     - 1
     - one-cycle BIST start, given only while ``rt_idle`` is high
   * - ``rt_valid``
     - out
     - 1
     - return beat valid
   * - ``rt_data``
     - out
     - 64
     - return beat
   * - ``rt_last``
     - out
     - 1
     - beat 127
   * - ``rt_status``
     - out
     - 16
     - status
   * - ``rt_credit``
     - in
     - 1
     - one credit returned by the top
   * - ``rt_idle``
     - out
     - 1
     - the engine can take a codeword or a BIST start
   * - ``rt_bist_done``
     - out
     - 1
     - BIST ended since its last start
   * - ``rt_bist_fail``
     - out
     - 1
     - BIST found a fault
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``ring_in_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 1, 16
     - ring from the previous node
   * - ``ring_out_rst_n``, ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7, 7
     - engine scan chains

Every engine port is registered inside the engine next to its pin, and on the
top side next to the engine's pins.

Load bus
--------

The top sends a codeword to an engine only while the engine's ``rt_idle`` is
high, and ``rt_idle`` falls within two cycles of the first beat. An engine
gets no new codeword or BIST start until the last beat of its previous
codeword has left the top's return buffer. ``rt_idle`` is high again at the
latest in the cycle in which the last beat of a fast-mode codeword
(``mode = 0``) leaves that buffer, at most 107 cycles (109 - ``LANES``) after
that of a min-max codeword, and at most 108 cycles after that of a codeword
of wrong length. The longer times are spent turning the syndrome rings back
to rotation 0 and clearing them. ``ld_bist_start`` is sent only while
``rt_idle`` is high, and the top then waits for ``rt_bist_done`` to fall and
rise again. The engine takes a beat in every cycle with ``ld_valid`` high.
``ld_tag`` and ``ld_soft`` are valid with ``ld_first``.

Return bus
----------

The engine sends a beat only while it holds a credit, and spends one a beat.
It has 8 credits after reset. The top returns a credit on ``rt_credit`` for
every beat that leaves its return buffer, which holds 8 beats per engine. So
the return bus never drops a beat, whatever the delays of the register stages.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both channels wait for one free engine
     - round-robin between channels, channel 0 first after reset
   * - several engines have a codeword to return
     - the next waiting engine after the one served last, as under Corrected
       stream
   * - a ring write to LIMITS during traffic
     - codewords already started keep the old limits; the next start uses
       the new copy once its handshake is done
   * - BIST start during traffic
     - dispatch stops, codewords in engines finish and leave, each engine
       starts when idle; waiting codewords stay at their stream
   * - ``rst_n`` during a load, a decode or a return
     - the codeword is dropped; the channel discards up to the next first beat
   * - ``ring_rst_n`` during a configuration handshake
     - the ring register returns to its reset value; the core copy keeps the
       value it had or the one being loaded
   * - a memory read and write of one word in one cycle
     - never requested by the design; the memory model returns X and the
       testbench fails
