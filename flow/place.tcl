source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $::env(OUT_DIR)/pdn.odb
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source $platform/setRC.tcl
read_sdc $::env(SDC_DIR)/$::env(TOP)_func.sdc

# PLACEMENT SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

# SCAN CHAINS
# Chains are stitched by location once the flops have their places.
if {$::env(TOP) eq "ldpc_engine"} {
  set chains [stitch_chains [ord::get_db_block] $::env(SCAN_CHAINS)]
} else {
  set chains [stitch_top_chains [ord::get_db_block] {u_engine_sw u_engine_nw u_engine_se u_engine_ne} 7]
}
puts "scan chains: $chains"

global_connect
estimate_parasitics -placement

write_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def
set picture $::env(OUT_DIR)/place.png
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
