===========================================
Top routed against the new engine's views
===========================================

``make LEVEL=top route VIEW_STAGE=cts`` on eight threads rebuilt the top
from placement against the abstract and timing views of the engine of
``engine_spread_route`` at its clock-tree stage. The engine's pins did not
move, so the top's floorplan stands. This run has the port buffers and the
smaller clock leaves, and predates the tail flops of the scan chains.

.. image:: pictures/top_route_engine_views.png
   :width: 360

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
     - note
   * - placement repair
     - +6.8 ps
     - -5.8 ps (before the tree)
     - five port buffers
   * - clock tree
     - -29.2 ps on ``scan_out[26]``
     - +26.0 ps
     - 178 clock buffers
   * - global route, after repair
     - +21.3 ps
     - +9.7 ps
     - no overflow, 358 mm of wire
   * - detailed route
     - -
     - -
     - no violation after the fifth round, no antenna violation, 2,258 s
   * - fill and extraction (copy)
     - -2.4 ps
     - +21.8 ps (SS)
     - flow constraints, one corner

The only setup miss after the tree was the path from an engine's last
chain flop to its scan output on the west edge, 39.5 ps over the 400 ps
budget of ``func``. Repair at global route buffered it, but the routed top
of ``top_route`` had lost 23 ps there at extraction, so the flow now ends
each top chain on a top flop near its scan output (``flow/scan.tcl``). That
change is not in this run.

Not done: the top's final database with GDS waits for the engine's GDS, no
sign-off run was made on this database, and the FF corner was not read at
extraction.
