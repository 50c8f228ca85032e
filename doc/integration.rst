=================
Integration notes
=================

These notes are for the chip team that places ``ldpc_decoder`` in the SSD
controller. Ports, protocols and registers are in the interface description,
and the sizes are derived in the floorplan notes.

Views
=====

``make LEVEL=engine views`` writes the engine's abstract
(``build/engine/ldpc_engine.lef``) and one timing view per corner
(``ldpc_engine_SS.lib``, ``_TT`` and ``_FF``), each corner in an OpenROAD
session of its own. The views are written from the functional constraints
without their port drivers, because ``write_timing_model`` would count the
driver into every arc. The top's placement reads the slow view.

The views come from the routed engine's final database. ``make LEVEL=engine
final views`` and ``make LEVEL=top final`` build the routed GDS, DEF,
netlists (with and without supplies) and SPEF of both levels in
``build/engine`` and ``build/top``.

Placement of the block
======================

- The die is about 1.2:1 and is set by the engine abstract: two engines on
  each side of a 40 um spine, 10 um apart from south to north, with a plain
  channel of 4.32 um round the die.
- Channel data and ``bm_wr_in`` enter on the south edge, corrected data and
  ``bm_wr_out`` leave on the north edge, and the ring, reset and test ports
  are on the west edge. ``bm_wr_in[k]`` and ``bm_wr_out[k]`` keep the same
  order from west to east.
- ``clk`` enters at the centre of the south edge.
- The block routes signals on M1 to M7. M8 and M9 carry power over the whole
  die, with one bump of each rail every 40 um in both directions.

Constraints
===========

Each level has one SDC per mode in ``flow/constraints``: ``func``, ``shift``
(``scan_en`` and ``test_mode`` held at 1) and ``bist``. Times are in ps and
loads in fF. The port budgets are the specification's: 400 ps in and 550 ps
out on channel and corrected data, 500 ps each way on the passing bus, 4 ns
on the ring, 400 ps on scan ports in ``func`` and ``bist`` and 4 ns on every
port in ``shift``. ``rst_n`` is asynchronous and bounded by a maximum delay.

Clocks and resets
=================

``clk`` runs at 1.0 GHz (10 ns in ``shift``) and ``ring_clk`` at 100 MHz,
asynchronous to ``clk``. ``rst_n`` must be low for at least 16 ``clk`` cycles
and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. At power-up, ``rst_n``
must rise at least 16 ``ring_clk`` cycles after ``ring_rst_n`` is first
asserted, so that the engines load the reset values of their configuration.

Test
====

``scan_in[27:0]`` and ``scan_out[27:0]`` carry 28 chains. Chain ``k`` runs
through a segment of top flops and then through engine chain ``k mod 7`` of
``u_engine_sw`` (chains 0 to 6), ``u_engine_nw`` (7 to 13), ``u_engine_se``
(14 to 20) or ``u_engine_ne`` (21 to 27), and ends on a top flop near its
scan output. The chains are stitched by the flow after placement, and each
holds 1,371 flops: 157 or 158 top flops, 1,212 or 1,213 engine flops and
one tail flop. The engines' read capture registers (1,664 in each engine)
are plain flops, off the chains; the march test reads every word through
them. BIST is started and read through the ring, as the interface
describes.

Known limits
============

A codeword with many symbol errors can converge to another codeword. The
block then sends it as corrected, with ``fail`` clear in ``dec_status``. The
controller must run its own outer check on every codeword, such as a CRC
over the decoded data, to catch these miscorrections.

We measured the rate on the reference model with hard reads, one flipped bit
in each of the corrupted symbols, the default limits (three fast-mode and 20
min-max iterations) and 8,900 random codewords. 91 of them were
miscorrected. Selected rows:

.. list-table::
   :header-rows: 1

   * - symbol errors
     - codewords
     - corrected
     - fail set
     - miscorrected
   * - 2
     - 1,000
     - 997
     - 2
     - 1 (0.1 %)
   * - 4
     - 1,000
     - 990
     - 4
     - 6 (0.6 %)
   * - 10
     - 1,000
     - 917
     - 66
     - 17 (1.7 %)
   * - 16
     - 300
     - 172
     - 116
     - 12 (4.0 %)
   * - 24
     - 300
     - 33
     - 262
     - 5 (1.7 %)
   * - 28
     - 200
     - 8
     - 192
     - 0

At 28 errors and more nearly every codeword fails with the flag set. The
full table comes from ``python3 model/miscorrection.py`` (fixed seed, four
processes, 809 s). The RTL was not run on these codewords, since the
testbench holds the RTL to the model bit for bit.
