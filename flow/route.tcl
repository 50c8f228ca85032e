source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/grt.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -output_maze $::env(OUT_DIR)/route_maze.log \
  -droute_end_iter 40 \
  -verbose 1

# ANTENNAS AFTER ROUTING
# Each repair reroutes the nets that it touched.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/route_antennas.rpt

global_connect
write_db $::env(OUT_DIR)/route.odb
