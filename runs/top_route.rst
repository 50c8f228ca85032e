======================
Top routed, first pass
======================

``make LEVEL=top route VIEW_STAGE=cts`` on 8 threads took the top of
``top_clock_tree`` through global route (173 s) and detailed route
(2,592 s). The engines are their abstracts from the clock-tree stage, placed
at R0 (``u_engine_sw``, ``u_engine_nw``) and MY (``u_engine_se``,
``u_engine_ne``).

Global and detailed route
=========================

Global route met no overflow on M2 to M7: 7.7% of the resources used, 360 mm
of wire. After repair on routed estimates, setup read +10.2 ps and hold
+9.7 ps (flow constraints). The detailed router started at 6,520
violations and ended at none in its fifth round; ``check_antennas`` found no
violation. ASAP7 has no antenna diode cell, so the global router's antenna
repair (GRT-0246) had nothing to insert.

The final stage (fill, hand-off views, extraction) was run on a copy of the
routed database, since the top's GDS waits for the engine's. With extracted
parasitics at SS the flow constraints read -13.3 ps setup and -0.2 ps hold.

A sign-off run of some checks
=============================

``signoff run`` with the top's configuration pointed at that copy ran the
layout and timing checks that need no engine GDS: size, structure,
crossings, placement, macros, grid, routing, antenna, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. Placement,
macros, grid, routing, parasitics, corners and sdc passed; antenna has no
rules in the kit (N/A). The first runs failed these:

- structure: the 29 lockup latches were not listed; they now are, under
  ``[[allow]]``, and structure passes.
- crossings: 21 crossings had no ``[[crossing]]`` entry. The top's
  configuration now names its synchronizers, the reset synchronizer, the
  BIST fail flags and the hold copy (both qualified by a synchronized
  handshake) and the lockups into the engines, and crossings passes 9 of 9.
  The engine's configuration got its own entries, which pass 8 of 8 on the
  engine's clock-tree netlist.
- constrained: the lockup latch paths between ``ring_clk`` and ``clk`` had
  no bound, because both SDCs made them false through the latches' outputs.
  A maximum delay of the shift period through the same pins passed
  constrained but failed exceptions: a latch output starts its paths, so no
  path passes through it. Without any exception the paths failed slack
  (-52.6 ps setup into ``u_engine_se/scan_in[3]``, -123.3 ps hold into
  ``u_stream_0.pin_data[63]_reg``). The SDCs now bound the paths from each
  latch to the other clock by the shift period and cut their hold, and
  constrained, exceptions and slack (but for the misses below) pass.
- slack: output setup -18.0 ps from ``u_engine_sw/scan_out[1]`` to
  ``scan_out[1]`` (2 endpoints), hold -5.5 ps at FF from ``ld_sw_valid_reg``
  into ``u_engine_sw/ld_valid`` (16 endpoints), in every mode.
- electrical: 327 pins over the 320 ps slew limit at SS (worst 526 ps on a
  placement buffer's input in the spine), and ``dec_ready`` meets logic with
  no buffer.
- clocks: 109 of 4,479 clock pins over 60 ps of slew at TT, worst 176 ps at
  a lockup latch at the end of a 20-sink leaf. Port skew passes at every
  corner (43 ps against 50 ps at SS).

The slew misses come from the spine, where repair worked on global-route
estimates and the routed wires came out longer. The lockup latch sits far
from the leaf buffer that its cluster shares.

ECO attempt
===========

``flow/eco.tcl`` extracted the routed top, buffered ``dec_ready`` and
``scan_en``, repaired 133 slew nets (185 buffers, 36 resized) and 134 hold
endpoints (148 buffers), and found no setup violation. It then destroyed the
wires of the 1,067 nets that touched new or moved cells and rerouted. The
detailed router's first round climbed to 468,893 violations at 60%, so the
run was stopped. The global router's incremental mode, started on a
database read from disk, appears to have given new guides to every net
rather than to the touched ones. The stage stays out of the chain to the
final database until it reroutes only what it changed.
