source $::env(FLOW_DIR)/platform.tcl

read_db $::env(HANDOFF_INPUT)/final.odb
read_corners
set_thread_count $::env(THREADS)
read_spef $::env(HANDOFF_INPUT)/final.spef

# PORT REFERENCES
# The mode's SDC measures the routed clock tree and hangs its port delays on
# the register nearest each clock's mean arrival, through the sign-off
# command's own Tcl. It is read on the final database at both corners and
# written back with those reference pins fixed, so that the written file
# needs nothing but the netlist.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(TOP)_$::env(MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
