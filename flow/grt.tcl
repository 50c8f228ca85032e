source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/cts.odb
read_corners
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# The engine's bands are close to full in east-west tracks, and ten rounds
# of overflow removal leave a few thousand gcells over, mostly where the
# bands spill across the memory rows. The stage goes on with what is left,
# which its congestion report lists, and the detailed router settles it.
global_route_layers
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
# Margins from the routed engine of run engine_floorplan_route: with the
# fitted wire RC its global-route estimate still read setup 68.5 ps better
# than sign-off's extraction, and 98 pins whose estimate had met the slew
# limit with 15% to spare came out up to 19% over it. Hold is repaired here
# at both corners as well, with 10 ps for the 4 to 6 ps that flat timing
# reads worse inside a block and the 6.5 ps that extraction lost against
# the clock tree stage.
# In the engine, nets of more than 20 loads came out of detailed routing
# with slews up to 2.8 times this estimate (95th percentile 1.6, against
# 1.25 for smaller nets): the limit of 20 loads a driver that the resize
# stage sets holds here too.
if {$::env(TOP) eq "ldpc_decoder"} {
  repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 100
} else {
  set_max_fanout 20 [current_design]
  repair_design -slew_margin 30 -cap_margin 20
}
repair_timing -setup -setup_margin 65
repair_timing -hold -hold_margin 10 -setup_margin 0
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
