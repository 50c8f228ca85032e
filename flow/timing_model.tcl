source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
read_db $::env(OUT_DIR)/place.odb
foreach lib [corner_libs $corner] {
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
set plain_sdc $::env(OUT_DIR)/timing_model_$corner.sdc
set stripped [open $plain_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $stripped $line
  }
}
close $stripped
read_sdc $plain_sdc

estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$corner $::env(OUT_DIR)/$::env(TOP)_$corner.lib
