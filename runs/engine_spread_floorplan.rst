==========================================
Engine floorplan for routing, B1
==========================================

The engine's first global route (run ``engine_global_route``) overflowed by
52,690 after twenty rounds. The overflow report and the nets behind it were
read, the floorplan was changed in four steps, and each step was judged by a global
route of the placed engine (``make route-check``, ten rounds, same
netlist, seven threads). The winning floorplan then went on to the full
flow.

Cause
=====

- The placer had pulled memory capture registers up to 85 um from their
  memories toward their readers. The output of ``g_post[9]`` (north row, y
  149 um) met its capture register at y 65 um, so a 64-bit word crossed the
  middle row for every such memory.
- Logic that the placer had put in the pin channels and between the pairs
  talked to logic in other channels at the same height, so its wires ran
  straight through the memories, where M1 to M4 are blocked (for example the
  write data of ``g_msg[0]``, driven from x 53 um for a register at x 9 um).
- The memories and their pairs took only the west 127 um of the engine, and
  the east strip of 74 um held a third of the cells at low density while
  the bands were full.
- Once those were cured, what was left is east-west demand in the bands:
  about 2,700 nets cross each vertical cut through the memory rows, against
  about 2,700 tracks in the two bands after the 25% margin. The report's
  remaining overflow is mostly that demand spilling across the memory rows.

Fixes
=====

- The input and capture registers of every memory (144 a memory, 3,888 in
  all) are put against the pins that they drive or take before global
  placement and held there through it (``flow/place.tcl``, memory
  registers).
- A soft blockage over each memory row's span keeps the global placer's
  logic to the bands and the east strip, while the held registers and later
  repair buffers may stand in the channels (``flow/floorplan_engine.tcl``,
  row spans).
- The pairs are spread over the width, with pin channels of 23.76 um and
  the pairs back to back, which leaves an east strip of 31.0 um.
- The global router keeps 30% of M2 and 25% of M3 in reserve for pin
  access, and 10% of M4 and M5, which carry no cell pins (``flow/grt.tcl``).

Results
=======

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - M2
     - M3
     - M4
     - M5
     - total overflow
     - wire (mm)
   * - first route (twenty rounds)
     - channel 12.96 um, strip 74.2 um
     - 10,656
     - 17,304
     - 16,311
     - 8,419
     - 52,690
     - 1,191
   * - B
     - as above, registers held
     - 9,468
     - 14,252
     - 21,233
     - 5,240
     - 50,193
     - 1,095
   * - A
     - channel 15.12 um, 6.18 um between pairs, strip 40.9 um, registers held
     - 9,252
     - 1,933
     - 11,754
     - 537
     - 23,476
     - 1,143
   * - C
     - A with the row spans blocked
     - 7,109
     - 1,099
     - 9,059
     - 222
     - 17,489
     - 1,192
   * - D
     - A with the middle row's span blocked
     - 7,895
     - 810
     - 9,056
     - 181
     - 17,942
     - 1,142
   * - E
     - channel 21.168 um, pairs back to back, strip 41.4 um, spans blocked
     - 1,960
     - 1,291
     - 10,646
     - 289
     - 14,186
     - 1,164
   * - F
     - channel 23.76 um, pairs back to back, strip 31.0 um, spans blocked
     - 1,482
     - 766
     - 7,747
     - 139
     - 10,134
     - 1,156
   * - C3
     - C, with reserves of 0.3, 0.25, 0.1 and 0.1 on M2 to M5
     - 4,410
     - 490
     - 5,565
     - 93
     - 10,558
     - 1,184

Trials A to F kept 25% in reserve on every layer. The reserves of C3 cut
C's overflow by 40%, so F's floorplan with C3's reserves is the one taken
on. The pictures show F's placement (``pictures/engine_spread_place.png``)
and its congestion map (``pictures/engine_spread_congestion.png``). The
middle row's channels stay the most crowded part of the engine, since the
through traffic between the bands and the middle memories' own wires share
them.

Placement repair of F met setup in both modes, +12.6 ps in ``func`` and
+12.9 ps in ``bist`` at 50.6% utilization, against +15.1 ps and 49.9% on
the old floorplan.

Not done
========

- The global router's CUGR mode (``global_route -use_cugr``) stopped on
  trial C with an assertion in ``GridGraph::rangeSearchRows``, so it was
  not judged.
- A taller engine would give the bands more tracks but take it under the
  52% utilization of the specification, so it was not tried.
