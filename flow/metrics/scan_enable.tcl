source $::env(FLOW_DIR)/platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
if {$level ni {engine top} || $corner ni {SS FF}} {
  error "level $level or corner $corner unknown"
}
set top [dict get {engine ldpc_engine top ldpc_decoder} $level]
set netlist build/$level/final.v
set spef build/$level/final.spef
set sdc $::env(SCAN_ENABLE_SDC)
set block_libs {}
if {$level eq "top"} {
  set block_libs [list build/engine/ldpc_engine_$corner.lib]
}
foreach input [list $netlist $spef $sdc {*}$block_libs] {
  if {![file readable $input]} {
    error "missing input $input"
  }
}

set report [open $::env(SCAN_ENABLE_REPORT) w]
set misses {}
proc figure {name value} {
  puts $::report "$name $value"
  puts "$name $value"
}
figure level $level
figure corner $corner
figure sdc $sdc

# DESIGN
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $block_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
# test_mode reaches only the clock gates' SE pins, and OpenSTA passes no
# clock edge through a gate whose SE is held at 1, which would leave the
# registers behind the gates (the engines' syndrome rings) untimed here. It
# is left free, so that their clocks pass the gates as they do in shift.
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# SE PINS
# Every scan flop's SE pin must be timed from scan_en, for setup at SS and
# hold at both corners. An SE pin with no finite slack is untimed.
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set enable_pins {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name==SE"] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend enable_pins $pin
  }
}
if {![llength $enable_pins]} {
  error "no scan flop SE pins"
}
figure se_pins [llength $enable_pins]
if {$level eq "top"} {
  set engine_pins [get_pins -quiet u_engine_*/scan_en]
  figure engine_scan_en_pins [llength $engine_pins]
  set enable_pins [concat $enable_pins $engine_pins]
}

foreach {check delay} $checks {
  set untimed 0
  set worst ""
  set worst_slack 1e30
  foreach pin $enable_pins {
    set slack [get_property $pin slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      incr untimed
      continue
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $pin
    }
  }
  figure ${check}_untimed $untimed
  if {$untimed} {
    lappend misses "$untimed pins without $check timing"
  }
  if {$worst eq ""} {
    continue
  }
  figure ${check}_wns_ps [format %.1f $worst_slack]
  figure ${check}_end [get_full_name $worst]
  if {$worst_slack < 0} {
    lappend misses "$check slack [format %.1f $worst_slack] ps at [get_full_name $worst]"
  }
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    lappend misses "scan_en has no $check path"
  } else {
    figure ${check}_from_port_wns_ps [format %.1f [get_property [lindex $paths 0] slack]]
  }
  report_checks -from [get_ports scan_en] -path_delay $delay -fields {slew cap input_pins} -digits 1 \
    > [file rootname $::env(SCAN_ENABLE_REPORT)]_$check.rpt
}
close $report

if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  exit 1
}
