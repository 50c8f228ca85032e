source $::env(FLOW_DIR)/platform.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $::env(OUT_DIR)/$stage.odb
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
source $::env(FLOW_DIR)/rc.tcl
set mode $::env(MODE)
if {$stage ni {place resize}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_DIR)/$::env(TOP)_$mode.sdc
if {$stage ni {place resize}} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

set report [open $::env(OUT_DIR)/${stage}_$mode.rpt w]
puts $report "mode $mode corner SS"
puts $report "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# AREA AND CELLS
# Utilization counts cells, taps and macros over the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0
set counts {cells 0 flops 0 taps 0 macros 0 slvt 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[regexp {^(SDFH|DFFHQN)} $name]} {
      dict incr counts flops
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
puts $report "utilization_pct [format %.1f [expr {100 * $used / ([$core dx] * double([$core dy]))}]]"
dict for {kind count} $counts {
  puts $report "${kind} $count"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/${stage}_${mode}_paths.rpt
check_setup -verbose > $::env(OUT_DIR)/${stage}_${mode}_check.rpt
