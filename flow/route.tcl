source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/grt.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -output_maze $::env(OUT_DIR)/route_maze.log \
  -droute_end_iter $::env(ROUTE_ROUNDS) \
  -verbose 1

# ANTENNAS AFTER ROUTING
# The kit has no antenna diode (GRT-0246), and repair_antennas without one
# dropped the global routes at the global-route stage (EST-0005), so the
# routed nets are checked and reported here, not repaired.
check_antennas -report_file $::env(OUT_DIR)/route_antennas.rpt

global_connect
write_db $::env(OUT_DIR)/route.odb
