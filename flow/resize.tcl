source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/place.odb
read_corners
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
read_flow_constraints
set_dont_use $dont_use_cells

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the posterior
# memories' write masks alone take 1,152 pins of the constant one. Each
# load gets its own tie cell beside it.
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# PORT BUFFERS
puts "port buffers: [buffer_ports]"

# ELECTRICAL REPAIR
# At the top, two-pin nets of 170 to 190 um across the spine and between
# the engines' ring ports came out of routing at 380 to 460 ps of slew with
# estimates inside the limit (run engine_eco), so long nets are cut there
# regardless of the estimate.
# In the engine, nets of more than 20 loads came out of detailed routing
# with slews up to 2.8 times their global-route estimate (run
# bist_mend_build), so they get at most 20 loads a driver here, where
# buffering is cheap and the clock tree and the later repairs see it. The
# global-route stage keeps the same limit.
estimate_parasitics -placement
if {$::env(TOP) eq "ldpc_decoder"} {
  repair_design -max_wire_length 100
} else {
  set_max_fanout 20 [current_design]
  repair_design
}
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
write_db $::env(OUT_DIR)/resize.odb
