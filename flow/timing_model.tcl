source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $::env(OUT_DIR)/$stage.odb
foreach lib [concat [corner_libs $corner] [block_libs $corner]] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source $platform/setRC.tcl

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the port driver into every arc, so the
# view is written from the functional SDC less its set_driving_cell lines.
set source_sdc [open $::env(SDC_DIR)/$::env(TOP)_func.sdc]
set text [read $source_sdc]
close $source_sdc
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(OUT_DIR)}]
set plain_sdc $view_dir/timing_model_$corner.sdc
set stripped [open $plain_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $stripped $line
  }
}
close $stripped
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $plain_sdc

# SCAN ENABLE
# The view carries scan_en's setup and hold to the SE pins, which the top's
# shift mode times, and no arcs from scan_in, whose paths into the engine are
# timed flat.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The routed block is extracted; earlier stages are estimated. At the top
# the extraction holds the top's own nets, and the engines are timed
# through their own views.
if {$stage eq "final"} {
  read_spef $::env(OUT_DIR)/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib
