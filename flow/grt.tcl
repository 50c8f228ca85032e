source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/cts.odb
read_corners
set_thread_count $::env(THREADS)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# About 60% of the engine's overflow lies in gcells at the memories' pin
# edges, which the global router counts as blocked while the detailed router
# reaches the pins. The stage therefore stops after ten rounds of overflow
# removal and goes on with what is left, which its congestion report lists.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
pin_access
global_route -congestion_report_file $::env(OUT_DIR)/grt_congestion.rpt \
  -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED ESTIMATES
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 3
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
write_db $::env(OUT_DIR)/grt.odb
