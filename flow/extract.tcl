source $::env(FLOW_DIR)/platform.tcl

# The ECO stage extracts route.odb into eco_route.spef; the trim stage
# extracts eco.odb (EXTRACT_STAGE and EXTRACT_SPEF).
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(OUT_DIR)/eco_route.spef"}]
read_db $::env(OUT_DIR)/$stage.odb
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
