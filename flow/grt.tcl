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
# The engine's bands are close to full in east-west tracks, and ten rounds
# of overflow removal leave a few thousand gcells over, mostly where the
# bands spill across the memory rows. The stage goes on with what is left,
# which its congestion report lists, and the detailed router settles it.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
# M2 and M3 keep more in reserve for pin access, M4 and up carry no pins.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.1
# Under overflow the global router drops the tree's double-spacing rules one
# clock net at a time, with ten more rounds after each, which took the
# engine's route from eight minutes to nearly an hour. The engine's rules
# are dropped ahead.
if {$::env(TOP) eq "ldpc_engine"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "non-default rule dropped: [$net getName]"
      $net setNonDefaultRule NULL
    }
  }
}
pin_access
global_route -congestion_report_file $::env(OUT_DIR)/grt_congestion.rpt \
  -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED ESTIMATES
# Routed wires came out longer than these estimates on the top (327 slew
# misses and 23 ps of setup lost at extraction), so repair keeps margins.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 20
# Hold is repaired at the clock tree. Hold repair here, on 2,607 endpoints
# at -189.7 ps (FF, global-route estimates), made no step in 16 minutes
# with setup kept and in 40 with setup allowed to fall, so it is left out
# until the cause is found.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/grt_congestion_repair.rpt

# ANTENNAS
# The kit has no antenna diode (GRT-0246), and repair_antennas without one
# left the engine with no global routes to estimate from (EST-0005), so
# antennas are checked after detailed routing only.
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
write_db $::env(OUT_DIR)/grt.odb
