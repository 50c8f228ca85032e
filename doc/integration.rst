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
   * - ``ldpc_engine_context_MODE.sdc``, ``engine_budgets.csv``
     - the engine's port budgets as the routed top times them (engine
       folder only, see Engine budgets)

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
asynchronous to ``clk``. Both enter on the die's edge and are buffered
inside the block, so the chip's tree drives one pin each. ``rst_n`` must be
low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. At power-up, ``rst_n`` must rise at least 16
``ring_clk`` cycles after ``ring_rst_n`` is first asserted, so that the
engines load the reset values of their configuration. ``rst_n`` alone
resets the core logic of the top and the engines, drops codewords in flight
and makes the engines reload their configuration copies from the ring
registers, which keep their values. ``ring_rst_n`` alone resets the ring
registers of every node and not the core copies.

Inside an engine the registers' mean clock arrival after its ``clk`` pin
is the insertion delay that its timing views carry (runs ``engine_eco``
and ``engine_slew``, sign-off's figures, equal in both):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 359.6 ps
     - 271.1 ps
     - 221.7 ps
   * - ``ring_clk``
     - 99.4 ps
     - 73.5 ps
     - 59.1 ps

The spread of the engine's register clock arrivals is 117.7 ps at SS, and
its port registers lie within 46.4 ps of their mean. At the top the
engines' ``clk`` pins are fed by a trunk of their own up the spine, ahead
of the registers' tree, and a delay line of ten buffers between ``clk``
and the registers' tree sets the top's registers late by about the
engines' insertion delay, so that hold into and out of the engines is
balanced at both corners. The top's own port registers sit at a mean of
567.4 ps after its ``clk`` pin at SS, 428.8 ps at TT and 350.9 ps at FF,
and its ``ring_clk`` port registers at 377.9, 291.4 and 242.9 ps (run
``top_lockups``, sign-off's figures).

Engine budgets
==============

The engine's SDC gives each ``clk`` port half the period outside, counted
from the mean arrival at its registers: 500 ps of input delay and 500 ps of
output delay in ``func`` and ``bist``, 4 ns in ``shift`` and on the ring.
The ports are registered on both sides, at the engine's ports and at the
top's load and return registers, so each side has one register-to-pin or
pin-to-register path within its half. The four engines are placed at R0
and MY, and the mirrored copies see the same wire lengths from the spine,
so one set of budgets and one set of views serves both orientations.

``make engine-context`` times the routed top with the engines' views, one
session per mode and corner, and writes what the top actually leaves each
engine port, counted from the clock edge at the engine's own ``clk`` pin:
the latest arrival or requirement at SS and the earliest at FF, the worst
of the four copies. ``make handoff`` puts the result, as the engine's
context SDC for each mode (``ldpc_engine_context_MODE.sdc``) and as
``engine_budgets.csv``, in the engine's folder. Figures of run
``top_lockups`` (``make handoff``):

.. list-table::
   :header-rows: 1

   * - ports (``func``)
     - direction
     - latest at SS (ps)
     - earliest at FF (ps)
   * - ``ld_bist_start`` (1)
     - input, ``clk``
     - 496.1
     - 218.1
   * - ``ld_data`` (64)
     - input, ``clk``
     - 558.3
     - 210.9
   * - ``ld_first`` (1)
     - input, ``clk``
     - 525.7
     - 222.8
   * - ``ld_last`` (1)
     - input, ``clk``
     - 508.3
     - 215.2
   * - ``ld_soft`` (1)
     - input, ``clk``
     - 512.4
     - 214.4
   * - ``ld_tag`` (7)
     - input, ``clk``
     - 509.5
     - 210.9
   * - ``ld_valid`` (1)
     - input, ``clk``
     - 499.8
     - 214.4
   * - ``ring_in_data`` (16)
     - input, ``ring_clk``
     - 420.7
     - 125.4
   * - ``ring_in_rst_n`` (1)
     - input, ``ring_clk``
     - 527.4
     - 149.0
   * - ``ring_in_valid`` (1)
     - input, ``ring_clk``
     - 387.3
     - 132.6
   * - ``ring_out_data`` (16)
     - output, ``ring_clk``
     - 251.1
     - -88.1
   * - ``ring_out_rst_n`` (1)
     - output, ``ring_clk``
     - 206.8
     - -49.6
   * - ``ring_out_valid`` (1)
     - output, ``ring_clk``
     - 216.8
     - -63.2
   * - ``rst_n`` (1)
     - input, ``clk``
     - 503.5
     - 216.2
   * - ``rt_bist_done`` (1)
     - output, ``clk``
     - -183.6
     - 213.6
   * - ``rt_bist_fail`` (1)
     - output, ``clk``
     - -163.8
     - 182.6
   * - ``rt_credit`` (1)
     - input, ``clk``
     - 510.6
     - 213.9
   * - ``rt_data`` (64)
     - output, ``clk``
     - -90.8
     - 181.2
   * - ``rt_idle`` (1)
     - output, ``clk``
     - -193.2
     - 205.4
   * - ``rt_last`` (1)
     - output, ``clk``
     - -154.4
     - 208.7
   * - ``rt_status`` (16)
     - output, ``clk``
     - -129.9
     - 197.2
   * - ``rt_valid`` (1)
     - output, ``clk``
     - -232.2
     - 217.5
   * - ``scan_in`` (7)
     - input, ``clk``
     - 1118.8
     - 709.9
   * - ``scan_out`` (7)
     - output, ``clk``
     - -103.6
     - 155.5

An input's figure is its arrival after the engine's clock edge, and an
output's latest figure is the part of the period that the top needs after
the pin, so a negative one means the top captures more than a period after
the engine's edge. Against the engine's own budgets (500 ps from a mean
register arrival of 359.6 ps at SS, so 859.6 ps after the pin edge) the
latest core input, ``ld_data`` at 558.3 ps, leaves about 301 ps. The top's
registers run behind the engines' by the delay line, so their inputs
arrive no earlier than 210.9 ps after the engine's edge at FF, and the
outputs must hold for up to 217.5 ps. ``scan_in`` and ``scan_out``
carry nothing in this mode; they are listed because the chains stay
connected, and the top's SDC cuts setup from its lockup latches into
``scan_in`` in ``func`` and ``bist`` (see the specification, Clocks and
modes). 16
pins, the test controls and the engine ID straps, have no path in this
mode.


Ring programming and BIST
=========================

After both resets the controller reads each node's ID register (the top is
node 0, the engines nodes 4 to 7), writes the configuration registers it
needs, and starts BIST by writing bit 0 of the top's ``CONTROL``. It then
reads ``BIST_STATUS`` until bit 8 (all done) is set; bits 0 to 3 show each
engine done, and bit 5 shows a failure. Each engine's ``BIST_RESULT``
gives its done and fail bits and the index of the first failing memory.
The march of all 108 memories takes 5,580 ``clk`` cycles from the start
write to all done, against 6,000 (the sign-off bench and ``make bist-sim``
on the final netlists, runs ``engine_slew``, ``top_lockups`` and
``bist_scan``).

Test
====

``scan_in[27:0]`` and ``scan_out[27:0]`` carry 28 chains. Chain ``k`` runs
through a segment of top flops and then through engine chain ``k mod 7`` of
``u_engine_sw`` (chains 0 to 6), ``u_engine_nw`` (7 to 13), ``u_engine_se``
(14 to 20) or ``u_engine_ne`` (21 to 27), and ends on a top flop near its
scan output. The chains are stitched by the flow after placement, and no
chain segment ends on a synchronizer's first stage. In the routed top of
run ``top_lockups`` they hold 1,383 to 1,385 flops, 38,772 in
all: 156 to 158 top flops, 1,225 or 1,226 engine flops and one tail flop.
A lockup latch stands where a chain enters an engine and where it changes
clock. The engines' read capture registers (1,664 in each engine) are plain
flops, off the chains; the march test reads every word through them.

Power and IR drop
=================

Each engine draws 253.6 mW in ``func`` over the sign-off workload, 229.8 mW
of it in its memories (sign-off's power figure, runs ``engine_eco`` and
``engine_slew``), all on the single ``VDD`` and ``VSS`` rails. The block
draws 1,024.5 mW in ``func`` over the same workload (runs ``top_rebuild``
and ``top_lockups``), 1,014.5 mW of it in the four engines (run
``top_rebuild``). Sign-off's static IR drop is 0.27% of the supply inside
an engine. At the top, with the engines' currents spread over their supply
pin pieces and one bump of each rail every 40 um, it is 0.48% (3.3 mV) on
``VDD`` and 0.32% on ``VSS``, inside the top's 2.4% share (run
``top_lockups``). The project's own static analysis in ``func`` and ``bist`` (``make
ir-bist``, logic toggling at 20% and 25 or 27 memories of each engine
active, a coarser activity than sign-off's workload) reads 0.27% inside an
engine in both modes (engine 119 mW in ``func`` and 125 mW in ``bist``), and
0.42% in ``func`` and 0.43% in ``bist`` at the top, 0.70% for both levels
together against 3% per rail (runs ``engine_slew`` and ``top_lockups``).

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
