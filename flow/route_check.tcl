source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/place.odb
foreach lib [corner_libs SS] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl

# GLOBAL ROUTE
# A trial of the placed floorplan. Congestion is reported and kept, and an
# overflow does not stop the run. Ten rounds of rip-up show whether the
# overflow clears, at a minute each on the engine. Nets of over 1,000 pins
# (scan enable, resets) are left out, since repair turns them into buffer
# trees before the real route.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
# M2 and M3 keep more in reserve for pin access, M4 and up carry no pins.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.1
global_route -allow_congestion -verbose -congestion_iterations 10 -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(OUT_DIR)/route_congestion.rpt

# CONGESTION MAP
# The heat map of the global route is filled only in a GUI session, so this
# script runs under a virtual display.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(OUT_DIR)/route_congestion.csv
save_image -resolution 0.15 \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(OUT_DIR)/route_congestion.png
exit
