source $::env(FLOW_DIR)/platform.tcl

set level $::env(LEVEL)
if {$level ni {engine top}} {
  error "LEVEL is $level, expected engine or top"
}
foreach input [list $::env(METRICS_DB) {*}$::env(BLOCK_LIBS)] {
  if {![file readable $input]} {
    error "missing input $input"
  }
}

# TARGETS
set utilization_limit 52.0
set slvt_limit 35.0
set chain_limit 1400
set top_segment_plan 170 ;# the top flops on each chain
set channel_limit 12.0

set report [open $::env(METRICS_REPORT) w]
set misses {}
proc figure {name value {limit ""}} {
  puts $::report "$name $value"
  puts "$name $value"
  if {$limit ne "" && $value > $limit} {
    lappend ::misses "$name $value over $limit"
  }
}

read_db $::env(METRICS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(TOP)} {
  error "$::env(METRICS_DB) holds [$block getName], expected $::env(TOP)"
}
set dbu [$block getDbUnitsPerMicron]
figure database $::env(METRICS_DB)

# AREA AND THRESHOLD VOLTAGES
# Fillers and decaps are left out of both figures, since final.odb has them.
set core [$block getCoreArea]
set used 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
if {!$cells} {
  error "no standard cells in the database"
}
figure standard_cells $cells
figure macros [llength $macros]
set utilization [format %.1f [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
if {$level eq "engine"} {
  figure utilization_pct $utilization $utilization_limit
} else {
  figure utilization_pct $utilization
}
figure slvt_cells $slvt
figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] $slvt_limit

# SCAN CHAINS
# A chain is followed from its scan_in port over SI pins, lockup latches and
# engine blocks to its scan_out port. Repair may buffer or invert a link, so
# a link is searched through buffers and inverters, and must end on exactly
# one scan input.
proc scan_links {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend ports [$term getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* [$master getName]] && $pin eq "SI")
          || ([string match DLL* [$master getName]] && $pin eq "D")
          || ([$master isBlock] && [string match scan_in* $pin])} {
        lappend sinks [list $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $ports]
}

# Returns the flops of each chain, a list of {length blocks} where blocks
# lists {instance pin} for each engine that the chain passes.
proc trace_chains {block count} {
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set term [$block findBTerm "scan_in\[$k\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "no scan_in\[$k\] port"
    }
    set net [$term getNet]
    set length 0
    set latches 0
    set blocks {}
    set last ""
    while {1} {
      lassign [scan_links $net] sinks ports
      if {[llength $sinks] > 1} {
        error "chain $k forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      }
      if {![llength $sinks]} {
        break
      }
      lassign [lindex $sinks 0] inst pin
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend blocks [list [$inst getName] $pin]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      } elseif {[string match DLL* [$master getName]]} {
        incr latches
        set net [[$inst findITerm Q] getNet]
      } else {
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
      }
      if {$length > 100000 || $net eq "NULL"} {
        error "chain $k loops or breaks after [$inst getName]"
      }
    }
    if {"scan_out\[$k\]" ni $ports} {
      error "chain $k ends before scan_out\[$k\]"
    }
    if {$last ne "" && [string match *stage1_reg* [$last getName]]} {
      error "chain $k ends on the synchronizer stage [$last getName]"
    }
    lappend chains [list $length $blocks $latches]
  }
  return $chains
}

if {$level eq "engine"} {
  set chains [trace_chains $block 7]
  set longest 0
  for {set k 0} {$k < 7} {incr k} {
    lassign [lindex $chains $k] length blocks latches
    figure scan_chain_$k $length
    figure scan_chain_${k}_lockups $latches
    set longest [expr {max($longest, $length)}]
  }
  figure scan_chain_max $longest [expr {$chain_limit - $top_segment_plan}]
} else {
  # The engine chains are read from the engine's database of the same stage.
  if {![file readable $::env(METRICS_ENGINE_DB)]} {
    error "missing input $::env(METRICS_ENGINE_DB)"
  }
  set engine_db [odb::dbDatabase_create]
  odb::read_db $engine_db $::env(METRICS_ENGINE_DB)
  set engine_block [[$engine_db getChip] getBlock]
  if {[$engine_block getName] ne "ldpc_engine"} {
    error "$::env(METRICS_ENGINE_DB) holds [$engine_block getName], expected ldpc_engine"
  }
  set engine_chains {}
  foreach chain [trace_chains $engine_block 7] {
    lappend engine_chains [lindex $chain 0]
  }
  set engine_order {u_engine_sw u_engine_nw u_engine_se u_engine_ne}
  set chains [trace_chains $block 28]
  set longest 0
  set longest_segment 0
  for {set k 0} {$k < 28} {incr k} {
    lassign [lindex $chains $k] length blocks latches
    set expected [list [lindex $engine_order [expr {$k / 7}]] "scan_in\[[expr {$k % 7}]\]"]
    if {$blocks ne [list $expected]} {
      error "chain $k passes {$blocks}, expected {$expected}"
    }
    set total [expr {$length + [lindex $engine_chains [expr {$k % 7}]]}]
    figure scan_chain_$k $total
    figure scan_segment_$k $length
    set longest [expr {max($longest, $total)}]
    set longest_segment [expr {max($longest_segment, $length)}]
  }
  figure scan_segment_max $longest_segment
  figure scan_chain_max $longest $chain_limit
}

# CHANNELS
# Plain channels lie between the engines of one side and between the
# engines and the core edge. The spine holds the top's logic and is only
# reported.
if {$level eq "top"} {
  set places {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach name {u_engine_sw u_engine_nw u_engine_se u_engine_ne} {
    if {![dict exists $places $name]} {
      error "no block $name"
    }
    lassign [dict get $places $name] ${name}_x0 ${name}_y0 ${name}_x1 ${name}_y1
  }
  proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  figure channel_spine_um [microns [expr {min($u_engine_se_x0, $u_engine_ne_x0) - max($u_engine_sw_x1, $u_engine_nw_x1)}]]
  figure channel_gap_west_um [microns [expr {$u_engine_nw_y0 - $u_engine_sw_y1}]] $channel_limit
  figure channel_gap_east_um [microns [expr {$u_engine_ne_y0 - $u_engine_se_y1}]] $channel_limit
  figure channel_edge_west_um [microns [expr {max($u_engine_sw_x0, $u_engine_nw_x0) - $core_x0}]] $channel_limit
  figure channel_edge_east_um [microns [expr {$core_x1 - min($u_engine_se_x1, $u_engine_ne_x1)}]] $channel_limit
  figure channel_edge_south_um [microns [expr {max($u_engine_sw_y0, $u_engine_se_y0) - $core_y0}]] $channel_limit
  figure channel_edge_north_um [microns [expr {$core_y1 - min($u_engine_nw_y1, $u_engine_ne_y1)}]] $channel_limit
}

# CLOCK
# Insertion delay of clk at the slow corner, from the port to the clock pins
# of the flops, and at the memories or engine blocks apart. Before the tree
# is built these figures are those of the bare clock nets.
set clock_buffers 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
      if {![string match ICG* [$master getName]]} {
        incr clock_buffers
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
figure clock_buffers $clock_buffers
suppress_message STA 1212
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
source $platform/setRC.tcl
if {$::env(METRICS_SPEF) eq "none"} {
  estimate_parasitics -placement
  figure parasitics placement
} elseif {[file readable $::env(METRICS_SPEF)]} {
  read_spef $::env(METRICS_SPEF)
  figure parasitics $::env(METRICS_SPEF)
} else {
  error "missing input $::env(METRICS_SPEF)"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(TOP)_func.sdc
set_propagated_clock [all_clocks]

set macro_masters {}
foreach inst $macros {
  lappend macro_masters [[$inst getMaster] getName]
}
set flop_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" ni $clocks} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macro_arrivals $arrival
  } else {
    lappend flop_arrivals $arrival
  }
}
if {![llength $flop_arrivals]} {
  error "clk reaches no flop"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set latest [tcl::mathfunc::max {*}$flop_arrivals]
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
figure clock_flops [llength $flop_arrivals]
figure clock_insertion_min_ps [format %.1f $earliest]
figure clock_insertion_mean_ps [format %.1f [mean $flop_arrivals]]
figure clock_insertion_max_ps [format %.1f $latest]
figure clock_skew_ps [format %.1f [expr {$latest - $earliest}]]
if {[llength $macro_arrivals]} {
  figure clock_macros [llength $macro_arrivals]
  figure clock_macro_insertion_mean_ps [format %.1f [mean $macro_arrivals]]
}
close $report

if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  exit 1
}
