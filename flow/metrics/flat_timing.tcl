source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF} || $mode ni {func bist shift}} {
  error "corner $corner or mode $mode unknown"
}
set engines {u_engine_sw u_engine_nw u_engine_se u_engine_ne}
# A SPEF path may name its corner as {CORNER} (SS, FF) or as sign-off's
# {corner} (slow, fast).
set corner_names [list {{CORNER}} $corner {{corner}} [dict get {SS slow FF fast} $corner]]
set top_spef [string map $corner_names $::env(FLAT_TOP_SPEF)]
set engine_spef [string map $corner_names $::env(FLAT_ENGINE_SPEF)]
set sdc $::env(SDC_DIR)/ldpc_decoder_$mode.sdc
foreach input [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_ENGINE_NETLIST) $sdc $top_spef $engine_spef] {
  if {$input ne "none" && ![file readable $input]} {
    error "missing input $input"
  }
}
if {($top_spef eq "none") != ($engine_spef eq "none")} {
  error "parasitics of one level only"
}

set report [open $::env(FLAT_REPORT) w]
set misses {}
proc figure {name value {least ""}} {
  puts $::report "$name $value"
  puts "$name $value"
  if {$least ne "" && $value < $least} {
    lappend ::misses "$name $value under $least"
  }
}
figure corner $corner
figure mode $mode

# NETLISTS
# One engine module serves all four instances.
suppress_msg 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design ldpc_decoder
figure instances [llength [get_cells -hierarchical *]]

# PARASITICS
# Read ahead of the SDC, which measures the clock arrival for its port
# budgets.
if {$top_spef eq "none"} {
  figure parasitics none
} else {
  read_spef $top_spef
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
  figure parasitics_top $top_spef
  figure parasitics_engine $engine_spef
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "can't parse the annotation report: $text"
  }
  figure unannotated_drivers $unannotated
  figure partially_unannotated_drivers $partial
  if {$unannotated + $partial} {
    lappend misses "nets without parasitics"
  }
}

# CLOCKS
# Netlists from before the clock tree are timed with ideal clocks.
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "FLAT_CLOCKS is $clocks, expected propagated or ideal"
}
read_sdc $sdc
# In shift, test_mode reaches only the clock gates' SE pins, and OpenSTA
# passes no clock edge through a gate whose SE is held at 1, which would
# leave the registers behind the gates untimed (the syndrome rings, 1,024
# registers in each engine). It is left free, so that their clocks pass the
# gates as they do in shift; it is held at 1 through shift and capture, so
# its own paths are not timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ENGINE CONSTRAINTS
# The top's SDC sees each engine as a block with its own views. Flat, each
# copy also takes its own SDC's mode setting, crossings and lockup
# exceptions, for the same reasons as the engine's SDC gives.
proc engine_crossings {engine clock patterns} {
  set pins {}
  foreach register [all_registers -clock $clock] {
    set name [get_full_name $register]
    foreach pattern $patterns {
      if {[string match "$engine/$pattern" $name]} {
        lappend pins [get_pins -of_objects $register -filter "lib_pin_name==D"]
      }
    }
  }
  if {![llength $pins]} {
    error "no crossing registers of $engine on $clock"
  }
  return $pins
}
foreach engine $engines {
  if {$mode ne "shift"} {
    set_case_analysis [expr {$mode eq "func" ? 1 : 0}] [get_pins $engine/bist_busy_reg/QN]
  }
  set core_crossings [engine_crossings $engine clk {*stage1_reg *fast_limit*_reg *min_max_limit*_reg}]
  set ring_crossings [engine_crossings $engine ring_clk {*stage1_reg *bist_result*_reg}]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_crossings
  set_false_path -hold -from [get_clocks ring_clk] -to $core_crossings
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_crossings
  set_false_path -hold -from [get_clocks clk] -to $ring_crossings
  set lockups [get_pins -quiet $engine/scan_lockup_*/Q]
  if {[llength $lockups] && $mode ne "shift"} {
    set_false_path -through $lockups
  }
}
figure clocks $clocks

# SLACK
# Setup is judged at the slow corner, hold at both.
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set boundary [get_pins -of_objects [get_cells $engines]]
foreach {check delay} $checks {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  figure ${check}_wns_ps [format %.1f $wns] 0
  figure ${check}_tns_ps [format %.1f $tns]

  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "no $check path crosses an engine boundary"
  }
  set worst [lindex $paths 0]
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0} {
      incr failing
    }
  }
  figure boundary_${check}_wns_ps [format %.1f [get_property $worst slack]]
  figure boundary_${check}_start [get_full_name [get_property $worst startpoint]]
  figure boundary_${check}_end [get_full_name [get_property $worst endpoint]]
  figure boundary_${check}_failing_endpoints $failing
  report_checks -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 1 > [file rootname $::env(FLAT_REPORT)]_${check}_boundary.rpt
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 1 > [file rootname $::env(FLAT_REPORT)]_${check}.rpt
}

# SCAN ENABLE
# Shift leaves scan_en free: its worst paths to the SE pins of both levels.
# Every scan flop's SE pin must have a finite slack.
if {$mode eq "shift"} {
  set enable_pins {}
  foreach pin [get_pins -hierarchical -filter "lib_pin_name==SE"] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend enable_pins $pin
    }
  }
  if {![llength $enable_pins]} {
    error "no scan flop SE pins"
  }
  figure scan_en_pins [llength $enable_pins]
  foreach {check delay} $checks {
    set untimed 0
    foreach pin $enable_pins {
      set slack [get_property $pin slack_$delay]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr untimed
      }
    }
    figure scan_en_${check}_untimed $untimed
    if {$untimed} {
      lappend misses "$untimed SE pins without $check timing"
    }
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "scan_en has no $check path"
    }
    set worst [lindex $paths 0]
    figure scan_en_${check}_wns_ps [format %.1f [get_property $worst slack]] 0
    figure scan_en_${check}_end [get_full_name [get_property $worst endpoint]]
  }
}
close $report

if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  exit 1
}
