=====================================
First top placement and grid-only IR
=====================================

The top was synthesized with the engines as black boxes, floorplanned around
four copies of the first engine abstract (160.272 x 146.88 um), given its
power grid and placed globally. The grid-only IR analysis of design-review
finding B3 ran on this placement.

What was run
============

Synthesis, ``flow/floorplan_top.tcl``, ``flow/pdn_top.tcl``, global placement
and the SS timing report of ``func`` and ``bist`` with a timing view of the
placed engine written by ``write_timing_model``. Then ``flow/ir_grid_top.tcl``
with each bump modelled as the M9 nodes of its rail under a 16 um pad, every
40 um.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - die
     - about 370 x 312 um
     - 369.36 x 312.48 um
   * - top cells after synthesis / placement
     - about 12,000
     - 13,026 / 13,671
   * - top flops
     -
     - 4,448, of which 2,080 in the return buffers
   * - setup WNS / TNS at SS, ``func`` and ``bist``
     - 0
     - -55.9 / -381.8 ps
   * - hold WNS at SS (ideal clocks)
     -
     - -6.2 ps
   * - static drop, VDD / VSS, ``func`` (estimate)
     - 2.4%
     - 0.53% / 0.48%
   * - static drop, VDD / VSS, ``bist`` (estimate)
     - 2.4%
     - 0.54% / 0.48%

The current was 3 mW for each active memory (24 an engine in ``func``, 27 in
``bist``), 46 mW of logic per engine without a workload, and 11 mW for the
top: 483 mW in ``func`` and 519 mW in ``bist``. The figures rest on the
memory's typical view and a vectorless logic estimate, so they are estimates.

The worst path starts at ``u_load_pipe_ne.load_channel_reg``, which selects
for 66 multiplexers on the load-data registers of ``u_engine_ne``.

What follows
============

- The IR tool puts a block's current at the centre of each supply pin shape.
  With the engine's full-height M5 pins that read 4.1%, so the analysis
  spreads the current in 5.4 um pin segments. If sign-off models the block
  the same way, the top can fail ``ir``, and the engine abstract should then
  give its supply pins in segments.
- The engine outline has grown since (``engine_outline``), so the die grows
  to about 432 x 360 um, and the floorplan reads it from the abstract.
- The load-channel select needs a copy for each half of the data bus.
- Halving the M6 and M7 straps gave 0.95% and 1.14%, so the denser grid was
  kept for margin.
