=====================================================
Scan-shift simulation and four-state reset simulation
=====================================================

Scan shift
==========

``make scan-sim LEVEL=engine`` and ``make scan-sim LEVEL=top`` (2 threads)
write the level's netlist from its placed database, trace every chain from
``scan_in[k]`` to ``scan_out[k]``, and shift 256 bits through each chain in
Icarus with the kit's cell models, once with ``ring_clk`` 2.5 ns late and
once 2.5 ns early. A chain passes when every bit comes out after exactly its
flop count with the polarity of that count, since each SDFHx1 inverts.

.. list-table::
   :header-rows: 1

   * - level and database
     - chain lengths (flops)
     - shift
     - 1,400-flop limit
     - time
   * - engine, placement of ``engine_outline``
     - 1,437, 1,438 five times, 1,514 (10,141)
     - pass, 7 of 7
     - fail, 7 of 7
     - 3 min 41 s
   * - engine, placement of ``engine_repair``
     - 1,439 six times, 1,515 (10,149)
     - pass, 7 of 7
     - fail, 7 of 7
     - 4 min 4 s
   * - top with four engine netlists, placement of ``top_place``
     - 1,536 to 1,727 (45,012)
     - pass, 28 of 28
     - fail, 28 of 28
     - 21 min 52 s

Engine chain 3 is the longest because it carries the 76 ring flops and a
lockup latch on ``ring_clk``. The top's lead-in segments are 99 to 213 flops,
not the planned 80. Top chains 3, 10, 17 and 24 change clock twice (top
``clk``, engine ``ring_clk``, engine ``clk``), each time through a lockup
latch, where the plan allows one crossing at the entry into an engine. The
script reports this and does not fail on it.

The check was seen to fail on two broken copies of the engine netlist. With
one flop's scan input left open, chain 5 failed 256 of 256 bits in both
runs. With ``scan_lockup_3`` bypassed, chain 3 failed 137 of 256 bits, only
in the run with ``ring_clk`` early.

After placement repair and the clock tree the engine's chains still shift:
``make scan-sim LEVEL=engine SCAN_DB=build/engine/cts.odb`` passed the shift
of all seven chains (lengths unchanged, 1,515 the longest) and failed only
the length limit. The floorplan check's own chain tracer, by contrast, stops
at the buffers that repair put into scan nets ("chain 3 does not reach
scan_out[3]" on the repaired database); the simulation is the check of
record. The routed databases have not been simulated yet.

Four-state reset
================

``make four-state`` (12 s) runs the RTL top in Icarus with ``ring_rst_n``
low for 4 ring cycles and ``rst_n`` low for 16 core cycles, then checks every
control output in each of 600 cycles: ``chan0_ready``, ``chan1_ready``,
``dec_valid``, ``dec_last``, ``dec_status``, ``ring_out_valid`` and
``scan_out``.

The first run failed: ``dec_status`` was X from the first cycle after reset,
because the output register loaded the return buffer's head, which has no
reset, on every free cycle. The status register is now reset and loads only
with a beat, and the run passes. ``dec_data`` stays X until the first beat;
it is a data output and is reported, not judged. The check was seen to fail
on a copy of the stream input with its count reset removed, where both ready
outputs went X from cycle 4.
