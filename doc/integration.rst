=================
Integration notes
=================

These notes are for the chip team that places ``ldpc_decoder`` in the SSD
controller. Ports, protocols and registers are in the interface description,
and the sizes are derived in the floorplan notes.

Views
=====

``make handoff`` collects the views of both levels in ``build/handoff``,
with one folder for each design (``ldpc_engine`` and ``ldpc_decoder``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - routed layout (the top's contains the four engines)
   * - ``NAME.lef``
     - abstract
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing view of each corner
   * - ``NAME.v``, ``NAME_pg.v``
     - final netlist with scan, without and with supply connections
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - extracted parasitics
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_bist.sdc``
     - constraints of each mode

``MANIFEST.tsv`` in the folder gives the size and SHA-256 of every file, and
``README.txt`` repeats the notes below.

The target reads the final files in ``build/engine`` and ``build/top`` and
never rebuilds them. If one is missing it stops with the file's name, and
``make LEVEL=engine final views`` and ``make LEVEL=top final`` must be run
first. The top's abstract is written from its final database. The engine's
is ``build/engine/ldpc_engine.lef``, the abstract that the top level reads.

Each timing view is written in an OpenROAD session of its own, from the
functional constraints without their port drivers, because
``write_timing_model`` would count the driver into every arc. The top's view
times the engines through the engine's view of the same corner. ``make
LEVEL=engine views`` writes the engine's abstract and views into
``build/engine``, and the top's placement reads the slow view from there.

The kit has a single set of extraction rules, so the three SPEF files of a
level hold the same extraction. The top's SPEF covers its own nets only.

The mode constraints place the port delays at the register nearest each
clock's mean arrival, which they measure on the routed clock tree with the
sign-off command's Tcl. The hand-off SDC files are these constraints read
on the final database at SS and FF and written back with ``write_sdc``, so
they name the chosen register pins, set the clocks propagated and need only
the netlist.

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
