source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/route.odb
read_corners
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(OUT_DIR)/eco_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The incremental route starts from the first route's layers, reserves and
# pin access. Started without them, its guides differed from the first
# route's, and the detailed router took every net for new (3,981,640
# violations on the engine, run engine_floorplan_route).
global_route_layers
pin_access
global_route -start_incremental

# PORT BUFFERS
puts "port buffers: [buffer_ports]"

# REPAIR ON EXTRACTED PARASITICS
# Hold keeps 5 ps more than sign-off needs, since flat timing reads hold
# inside a block a few ps worse than the block alone.
repair_design
repair_timing -hold -hold_margin 10 -setup_margin 0
repair_timing -setup -setup_margin 0

# LEGALIZATION
# Only new and resized cells may move. Left free, the legalizer moved
# routed cells as well, and the reroute of their nets left the detailed
# router with 469,000 violations (run record top_route).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# REROUTE
# Nets of every cell that is new or has moved lose their wires, and the
# router rebuilds them from new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental -allow_congestion

# A net that the router cannot reach (DRT-1231) stops it even where the ECO
# did not touch it. The fallback then routes every net again from the
# guides, which takes about as long as the first detailed route.
if {[catch {detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "ECO reroute stopped: $message"
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt

write_db $::env(OUT_DIR)/eco.odb
