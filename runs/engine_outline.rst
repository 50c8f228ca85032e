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

What follows
============

The BIST write data is now registered three times, once for each memory row,
so that each copy drives nine memories. The next run measures it. The group
select needs the same treatment, one copy for each memory row, and is not yet
done.
