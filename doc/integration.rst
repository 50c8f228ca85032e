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
(``test_mode`` held at 1 and ``scan_en`` free, so that its paths to every SE
pin are timed with the shift and capture paths) and ``bist``. Times are in ps and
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
``ring_clk`` cycles. Whenever both resets are asserted, power-up included,
``rst_n`` must rise at least 16 ``ring_clk`` cycles after ``ring_rst_n`` is
asserted, so that the engines load the reset values of their configuration.
``rst_n`` alone resets the core logic of the top and the engines, drops
codewords in flight and makes the core reload its configuration copies
from CONTROL and LIMITS on the ring, which keep their values.
``ring_rst_n`` alone resets CONTROL and LIMITS in every node and not the
core copies. BIST_STATUS and BIST_RESULT show the engines' BIST state in the
core, so ``rst_n`` clears them, also after a finished march, and
``ring_rst_n`` does not.

Clock insertion delays and skew
-------------------------------

The mean clock arrival at the registers after the level's clock pin, at
each corner, is the insertion delay that the level's timing views carry.
The figures are sign-off's, from run ``bist_mend_release``:

.. include:: generated/clocks.rst

At the top the engines' ``clk`` pins are fed by a trunk of their own up
the spine, ahead of the registers' tree, and a delay line of ten buffers
between ``clk`` and the registers' tree sets the top's registers late by
about the engines' insertion delay, so that hold into and out of the
engines is balanced at both corners. The chip's tree drives the block's
``clk`` and ``ring_clk`` pins, and the block's own insertion delay above
is what the chip's tree must allow for at the block's ports.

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
``bist_mend_release``:

.. include:: generated/budgets.rst

An input's figure is its arrival after the engine's clock edge, and an
output's latest figure is the part of the period that the top needs after
the pin, so a negative one means the top captures more than a period after
the engine's edge. The top's registers run behind the engines' by the
delay line, which is why the earliest input arrivals at FF sit about
200 ps after the engine's edge. ``scan_in`` and ``scan_out`` carry
nothing in this mode; they are listed because the chains stay connected,
and the top's SDC cuts setup from its lockup latches into ``scan_in`` in
``func`` and ``bist`` (see the specification, Clocks and modes). 16 pins,
the test controls and the engine ID straps, have no path in this mode.
``engine_budgets.csv`` holds the ``shift`` and ``bist`` rows as well.


Ring programming and BIST
=========================

After both resets the controller reads each node's ID register (the top is
node 0, the engines nodes 4 to 7), writes the configuration registers it
needs, and starts BIST by writing bit 0 of the top's ``CONTROL``. It then
reads ``BIST_STATUS`` until bit 8 (all done) is set. Bits 0 to 3 show each
engine done, and bits 4 to 7 show which engines failed. Each engine's
``BIST_RESULT`` gives its done and fail bits and the index of the first
failing memory. The march of all 108 memories takes 5,580 ``clk`` cycles
from the start write to all done, against 6,000: in the sign-off bench and
in ``make bist-sim`` on the final netlist of the top with its engines,
fault-free and with a planted memory fault that the read-back names by
engine and memory (run ``bist_mend_release``).

Test
====

``scan_in[27:0]`` and ``scan_out[27:0]`` carry 28 chains. Chain ``k`` runs
through a segment of top flops and then through engine chain ``k mod 7`` of
``u_engine_sw`` (chains 0 to 6), ``u_engine_nw`` (7 to 13), ``u_engine_se``
(14 to 20) or ``u_engine_ne`` (21 to 27), and ends on a top flop near its
scan output. The chains are stitched by the flow after placement, and no
chain segment ends on a synchronizer's first stage. A lockup latch stands
where a chain enters an engine and where it changes clock. ``shift`` runs
``clk`` at 10 ns with ``test_mode`` at 1, and ``scan_en`` at 1 while the
chains shift and at 0 for a capture cycle.

.. include:: generated/scan.rst

``build/scan/top/chains.txt`` from ``make LEVEL=top scan-sim`` lists each
chain's flops and latches in order. The engines' read capture registers
(1,664 in each engine) are plain flops, off the chains; the march test
reads every word through them (see Known limits).

Power and IR drop
=================

Sign-off's power is the sign-off workload in ``func`` at TT, and its static
IR drop that of the same workload, with the engines' currents spread over
their supply pin pieces at the top and one bump of each rail every 40 um.
The project's own static analysis (``make ir-bist``) runs ``func`` and
``bist`` with logic toggling at 20% and 25 or 27 memories of each engine
active, a coarser activity than sign-off's workload. The block has a single
``VDD`` and ``VSS``; the specification's 3% per rail is shared as 0.6%
inside an engine and 2.4% at the top.

.. include:: generated/power.rst

Known limits
============

Memory timing is an estimate
----------------------------

The memories have a typical view only, read at every corner with a 10%
cell derate (both levels' SDC), so every slack that starts or ends at a
memory pin is an estimate at SS and FF. Worst memory paths in the engine's
sign-off run (``func``, run ``bist_mend_release``):

.. include:: generated/memory_paths.rst

The engine's worst hold at FF (+4.7 ps) is on a scan input and touches no
memory; the memory paths above rest on the memory's typical figures.

Capture registers off the scan chains
-------------------------------------

The engines' 1,664 read capture registers are plain flops (review finding
C2), and scan capture loads them from the memories, whose words the
patterns do not set. ``python3 flow/metrics/capture_cone.py`` on the final
engine netlist of run ``bist_mend_release`` finds 3,348 of its 85,835 standard
cells (3.90%) fed only by capture registers, memory read data and
constants: no scan pattern can set them, so stuck-at faults there are left
to the march test and the functional patterns (review finding L4).

Undetected miscorrection
------------------------

A codeword with many symbol errors can converge to another codeword. The
block then sends it as corrected, with ``fail`` clear in ``dec_status``. The
controller must run its own outer check on every codeword, such as a CRC
over the decoded data, to catch these miscorrections (review finding L5).

The rate was measured on the reference model with hard reads, one flipped
bit in each of the corrupted symbols, the default limits (three fast-mode
and 20 min-max iterations) and 8,900 random codewords. 91 of them were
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
