source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/trim.odb
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl

# FILL
# Each threshold's cells take fillers of their own implant.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# HAND-OFF VIEWS
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/final_pg.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef

set ::clock_tree_built 1
# Parasitics ahead of the constraints, as in the ECO stage.
read_spef $::env(OUT_DIR)/final.spef
read_flow_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT_DIR)/final.png
