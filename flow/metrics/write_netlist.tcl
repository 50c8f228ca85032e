source $::env(FLOW_DIR)/platform.tcl

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)

# Parasitics estimated from placement stand in for extraction until the
# routed databases exist.
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
