source $::env(FLOW_DIR)/platform.tcl

set level $::env(LEVEL)
if {$level ni {engine top}} {
  error "LEVEL is $level, expected engine or top"
}
set limits_file signoff/$::env(TOP).limits.toml
foreach input [list $::env(IR_DB) $limits_file] {
  if {![file readable $input]} {
    error "missing input $input"
  }
}

# TARGETS
# The level's share of the drop stands in its locked limits. The shares of
# the two levels add up to the specification's 3% per rail.
proc read_limit {path key} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp -line [format {^%s\s*=\s*(\S+)\s*$} $key] $text -> value] || ![string is double -strict $value]} {
    error "no $key in $path"
  }
  return $value
}
set limit_pct [read_limit $limits_file ir_drop_pct]
set total_limit_pct 3.0

# The top takes the engine's logic power and drop from the engine's report of
# the same stage.
set modes {func bist}
if {$level eq "top"} {
  if {![file readable $::env(IR_ENGINE_REPORT)]} {
    error "missing input $::env(IR_ENGINE_REPORT)"
  }
  set engine_figures {}
  set handle [open $::env(IR_ENGINE_REPORT) r]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
      error "can't parse '$line' in $::env(IR_ENGINE_REPORT)"
    }
    dict set engine_figures {*}$line
  }
  close $handle
  foreach mode $modes {
    foreach key [list logic_${mode}_mw worst_${mode}_pct] {
      if {![dict exists $engine_figures $key] || ![string is double -strict [dict get $engine_figures $key]]} {
        error "no $key in $::env(IR_ENGINE_REPORT)"
      }
    }
  }
}

set report [open $::env(IR_REPORT) w]
set misses {}
proc figure {name value {limit ""}} {
  puts $::report "$name $value"
  puts "$name $value"
  if {$limit ne "" && $value > $limit} {
    lappend ::misses "$name $value over $limit"
  }
}
figure database $::env(IR_DB)
figure limit_pct $limit_pct

read_db $::env(IR_DB)
foreach lib [corner_libs TT] {
  read_liberty $lib
}
set_thread_count $::env(IR_THREADS)
source $platform/setRC.tcl
set block [ord::get_db_block]
if {[$block getName] ne $::env(TOP)} {
  error "$::env(IR_DB) holds [$block getName], expected $::env(TOP)"
}
set dbu [$block getDbUnitsPerMicron]

# Cells from global placement join the rails only once legalized. The
# legalization is for this analysis alone and is not written back.
if {[catch {check_placement}]} {
  detailed_placement
}

# The platform gives M8 and M9 no resistance (PSM-0021). Both get the
# 0.4 ohm a square that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.16
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.16

# ACTIVITY
# A memory draws 3 mW in every cycle that it is active. In func every engine
# is taken in its load, its busiest phase (16 posterior and 9 message
# memories), although the two channels load at most two engines at once. In
# bist all 27 memories of every engine run their march. Logic toggles at 20%
# in both modes.
set supply 0.7
set memory_w 0.003
set active_memories {func 25 bist 27}

if {$level eq "engine"} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [$inst getName]
    }
  }
  if {[llength $memories] != 27} {
    error "found [llength $memories] memories"
  }
  set memory_order [lsort -dictionary $memories] ;# msg[0..8], then post[0..17]
} else {
  # Each engine pin is cut into segments of the top's M6 strap pitch,
  # because the analysis puts a block's current at the centre of each pin
  # shape, which for a full-height M5 strap is a single point.
  set engine_master [[ord::get_db] findMaster ldpc_engine]
  set engines {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $engine_master} {
      lappend engines [$inst getName]
    }
  }
  if {[llength $engines] != 4} {
    error "found [llength $engines] engines"
  }
  set segment 5.4
  foreach net {VDD VSS} {
    set mterm [$engine_master findMTerm $net]
    set pins [$mterm getMPins]
    set segments [odb::dbMPin_create $mterm]
    foreach pin $pins {
      foreach box [$pin getGeometry] {
        set length [expr {[$box yMax] - [$box yMin]}]
        set count [expr {max(1, round(double($length) / $dbu / $segment))}]
        for {set k 0} {$k < $count} {incr k} {
          odb::dbBox_create $segments [$box getTechLayer] [$box xMin] \
            [expr {[$box yMin] + $k * $length / $count}] [$box xMax] \
            [expr {[$box yMin] + ($k + 1) * $length / $count}]
        }
      }
    }
  }

  # BUMPS
  # Each rail has a 16 um pad every 40 um in x and y, VDD from (20, 20) and
  # VSS from (40, 40), taken as the M9 nodes under the pad.
  set die [$block getDieArea]
  set pad 16.0
  set bump_pitch 40.0
  foreach {net first voltage} [list VDD 20.0 $supply VSS 40.0 0.0] {
    set handle [open [file rootname $::env(IR_REPORT)]_bumps_$net.vsrc w]
    for {set x $first} {$x + $pad / 2 <= [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
      for {set y $first} {$y + $pad / 2 <= [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
        puts $handle "$x,$y,$pad,$voltage"
      }
    }
    close $handle
  }
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach mode $modes {
  read_sdc $::env(SDC_DIR)/$::env(TOP)_$mode.sdc
  set_power_activity -input -activity 0.2
  set_power_activity -global -activity 0.2
  estimate_parasitics -placement
  set power_report [file rootname $::env(IR_REPORT)]_power_$mode.rpt
  report_power > $power_report
  set handle [open $power_report r]
  set text [read $handle]
  close $handle
  set power {}
  foreach group {Macro Total} {
    if {![regexp -line [format {^%s\s+\S+\s+\S+\s+\S+\s+(\S+)} $group] $text -> watts] || ![string is double -strict $watts]} {
      error "can't parse the $group line of $power_report"
    }
    dict set power $group $watts
  }
  set logic_w [expr {[dict get $power Total] - [dict get $power Macro]}]
  if {$level eq "engine"} {
    for {set k 0} {$k < 27} {incr k} {
      set active [expr {$k < [dict get $active_memories $mode]}]
      set_pdnsim_inst_power -inst [lindex $memory_order $k] -power [expr {$active * $memory_w}]
    }
    figure logic_${mode}_mw [format %.1f [expr {1000 * $logic_w}]]
    figure memories_${mode}_mw [format %.1f [expr {1000 * $memory_w * [dict get $active_memories $mode]}]]
  } else {
    set engine_w [expr {[dict get $engine_figures logic_${mode}_mw] / 1000 + $memory_w * [dict get $active_memories $mode]}]
    foreach engine $engines {
      set_pdnsim_inst_power -inst $engine -power $engine_w
    }
    figure top_logic_${mode}_mw [format %.1f [expr {1000 * $logic_w}]]
    figure engine_${mode}_mw [format %.1f [expr {1000 * $engine_w}]]
  }

  set worst 0.0
  foreach net {VDD VSS} {
    set voltages [file rootname $::env(IR_REPORT)]_${mode}_$net.csv
    if {$level eq "engine"} {
      analyze_power_grid -net $net -voltage_file $voltages -source_type FULL
    } else {
      analyze_power_grid -net $net -voltage_file $voltages -vsrc [file rootname $::env(IR_REPORT)]_bumps_$net.vsrc
    }
    set drop 0.0
    set worst_node {}
    set nodes 0
    set handle [open $voltages r]
    gets $handle
    while {[gets $handle line] >= 0} {
      set voltage [lindex [split $line ,] end]
      if {![string is double -strict $voltage]} {
        error "can't parse '$line' in $voltages"
      }
      set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$node_drop > $drop} {
        set drop $node_drop
        set worst_node [lrange [split $line ,] 0 end-1]
      }
      incr nodes
    }
    close $handle
    if {!$nodes} {
      error "no nodes in $voltages"
    }
    set pct [format %.2f [expr {100 * $drop / $supply}]]
    figure ${net}_${mode}_pct $pct $limit_pct
    if {$drop > 0} {
      lassign $worst_node instance terminal layer x y
      figure ${net}_${mode}_worst_instance $instance
      figure ${net}_${mode}_worst_um "$x,$y"
    }
    set worst [expr {max($worst, $pct)}]
  }
  figure worst_${mode}_pct $worst
  if {$level eq "top"} {
    figure total_${mode}_pct [format %.2f [expr {$worst + [dict get $engine_figures worst_${mode}_pct]}]] $total_limit_pct
  }
}
close $report

if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  exit 1
}
