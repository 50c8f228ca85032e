source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/route.odb
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco_route.spef
