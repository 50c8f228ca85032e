source $::env(FLOW_DIR)/platform.tcl

# POST-ROUTE TRIM
# The ECO stage judges its swaps on the routed database before it reroutes
# what it changed, and its reroute moves the slack: in the build of
# b1417d3 from a clean checkout the ECO read +6.4 ps of setup at SS after
# its swaps, and its fallback route of every net (after DRT-1231) left
# -1.8 ps on one endpoint in the final stage's extraction (review finding
# L11). This stage extracts the ECO's database in a session of its own,
# as the ECO does, and repeats the ECO's setup and hold swaps on it. A
# swap keeps every footprint and pin, so no wire moves and the final
# stage's extraction holds the same wires.
set spef $::env(OUT_DIR)/trim_eco.spef
exec env EXTRACT_STAGE=eco EXTRACT_SPEF=$spef openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl \
  > $::env(OUT_DIR)/trim_extract.log 2>@1
read_db $::env(OUT_DIR)/eco.odb
read_corners
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_DIR)/swaps.tcl
# The targets and the setup reserve of hold swaps are the ECO's.
set setup_swaps [setup_swap_rounds 5 3]
puts "setup swaps: $setup_swaps"
lassign [hold_swap_rounds 5 30 3] hold_swaps tap_swaps
puts "hold swaps: $hold_swaps data-path cells, $tap_swaps memory clock taps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_placement -verbose
write_db $::env(OUT_DIR)/trim.odb
