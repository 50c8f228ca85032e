======================================
Engine outline sized from its netlist
======================================

The first placement (``engine_first_place``) filled 79% of the planned
160.272 x 146.88 um outline and overflowed in global route. Two changes went
into this run. The five sorters that served only fast mode became minimum
finders, and the outline was sized to hold the synthesized engine at 52%.

What was run
============

``make LEVEL=engine place`` on 8 threads: synthesis, floorplan, power grid,
timing-driven global placement with scan stitching, and the SS timing report
of ``func`` and ``bist`` with placement parasitics. No global route was run
on this placement.

Changes
=======

- ``ldpc_min_finder`` (a four-level comparison tree, same two-cycle latency as
  the sorter) for fast-mode symbols 4 to 8. The testbench passed its 15 items
  with it.
- Outline 191.808 x 174.96 um. Pin channels between memory pairs 12.96 um
  instead of 9.18, middle memory row at 70.704 um, so each band is 36.5 um.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - cells after synthesis
     - 79,987
     - 73,312
   * - flops
     - 10,013
     - 10,013
   * - placed cells (without taps)
     - 80,961
     - 78,564
   * - SLVT cells after placement
     - 18,221 (22%)
     - 15,784 (20%)
   * - utilization (cells, taps, memories)
     - 79.0%
     - 54.4%
   * - placer's minimum feasible density
     - 0.79
     - 0.44
   * - setup WNS / TNS at SS, ``func``
     - -37.5 / -490.0 ps
     - -50.5 / -2,901.4 ps
   * - setup WNS / TNS at SS, ``bist``
     - -28.8 / -74.9 ps
     - -105.7 / -1,583.6 ps
   * - hold WNS at SS (ideal clocks)
     - -6.8 ps
     - -6.8 ps

The worst ``bist`` paths start at one register of the BIST write data and end
at the write-data registers of memories across the whole engine::

    Startpoint: bist_write_data[8]_reg
    Endpoint: g_post[6].u_sram.write_data_q[8]_reg
        -105.66   slack (VIOLATED)
    Startpoint: bist_write_data[8]_reg
    Endpoint: g_post[13].u_sram.write_data_q[8]_reg
         -69.71   slack (VIOLATED)

The worst ``func`` path is the fast-mode group select into the posterior
write data, as in the first run::

    Startpoint: fast_update_group_reg
    Endpoint: g_post[3].u_sram.write_data_q[26]_reg
         -50.49   slack (VIOLATED)

Diagnosis
=========

In the larger outline the memories are further apart, so a register that
drives all 27 memories now spans the whole engine. Each BIST write-data bit
has 27 loads spread over 190 x 175 um. The fast-mode group select drives the
column multiplexers of nine posterior memories and grew worse for the same
reason.

Second run: BIST write data by row
===================================

The BIST write data was then registered three times, once for each memory
row, and the engine was synthesized and placed again in the same outline.
The placement step stopped at its picture (a ``save_image`` line, since
rewritten), after it had written the database, so the timing reports were run
by hand on that database with the flow's own ``flow/report_place.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - one BIST register
     - one per row
   * - placed cells (without taps)
     - 78,564
     - 80,667
   * - flops
     - 10,013
     - 10,141
   * - utilization
     - 54.4%
     - 55.1%
   * - setup WNS / TNS at SS, ``func``
     - -50.5 / -2,901.4 ps
     - -78.5 / -14,301.9 ps
   * - setup WNS / TNS at SS, ``bist``
     - -105.7 / -1,583.6 ps
     - -90.7 / -1,114.6 ps

The worst paths of the second run::

    Startpoint: bist_write_data[48]_reg
    Endpoint: g_post[8].u_sram.write_data_q[48]_reg
         -90.66   slack (VIOLATED)
    Startpoint: u_loader.soft_write_reg
    Endpoint: g_post[0].u_sram.write_data_q[25]_reg
         -78.48   slack (VIOLATED)

A row copy still spans 127 um of memories, so the BIST path gained only
15 ps. The ``func`` miss moved to the loader's soft-pass select, which, like
the fast-mode group select, steers the write data of many posterior memories
from one register.

What follows
============

- Every select that steers the write data of several memories (the loader's
  soft-pass select, the fast-mode group select, the BIST write data) gets a
  register copy for each memory or for each pair of memories, placed beside
  its wrapper. A flop a memory costs 27 flops per select, against the scan
  budget that is already exceeded.
- The engine's flop count (10,141 against 9,240) and cell count (80,667
  placed against about 26,000) stay open. The lanes and the memory wrappers
  hold most of the flops.
- Global route has not been run on the enlarged outline.

.. image:: pictures/engine_outline_place.png
   :width: 360
