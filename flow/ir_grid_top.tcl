source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT_DIR)/place.odb
foreach lib [corner_libs TT] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source $platform/setRC.tcl

# The top's cells come from global placement and reach the rails only once
# legalized, which is done here for the analysis alone.
detailed_placement

# The platform gives M8 and M9 no resistance, and the analysis stops on
# them (PSM-0021). Both get the 0.4 ohm a square that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.16
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.16

# BUMPS
# The controller's bump array gives each rail a 16 um pad every 40 um in x
# and y, VDD from (20, 20) and VSS from (40, 40). A pad is modelled as the
# M9 nodes of its rail that lie under it.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pad 16.0
set bump_pitch 40.0
set first_bump {VDD 20.0 VSS 40.0}
set supply 0.7
set rail_voltage [dict create VDD $supply VSS 0.0]
foreach net {VDD VSS} {
  set file [open $::env(OUT_DIR)/bumps_$net.vsrc w]
  set count 0
  for {set x [dict get $first_bump $net]} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [dict get $first_bump $net]} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $file "$x,$y,$pad,[dict get $rail_voltage $net]"
      incr count
    }
  }
  close $file
  puts "$net bumps: $count"
}

# ENGINE PINS
# The analysis puts a block's current at the centre of each of its supply
# pin shapes, which for the engine's full-height M5 straps is one row at
# mid-height. The engine spreads its load over its own grid, so each strap
# is given a pin segment for every 5.4 um pitch of the top's M6 straps, and
# the current enters evenly along the straps.
set segment 5.4
set engine_master [[ord::get_db] findMaster ldpc_engine]
foreach net {VDD VSS} {
  set mterm [$engine_master findMTerm $net]
  set segments [odb::dbMPin_create $mterm]
  foreach pin [$mterm getMPins] {
    if {$pin eq $segments} {
      continue
    }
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

# CURRENTS
# Memories draw 3 mW each while active. In func an engine is taken in its
# load, which writes 16 posterior and 8 message memories a cycle; in bist
# all 27 run their march. Engine logic is 46 mW, the vectorless power of
# the placed engine at TT with 20% toggle and no clock tree, and is kept in
# bist too. The top's own placed cells get the same vectorless estimate.
set memory_mw 3.0
set engine_logic_mw 46.0
set active_memories {func 24 bist 27}
set budget_pct 2.4

set engines {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $engine_master} {
    lappend engines [$inst getName]
  }
}
if {[llength $engines] != 4} {
  error "found [llength $engines] engines"
}

set results {}
foreach mode {func bist} {
  read_sdc $::env(SDC_DIR)/$::env(TOP)_$mode.sdc
  set_power_activity -input -activity 0.2
  set_power_activity -global -activity 0.2
  set engine_w [expr {([dict get $active_memories $mode] * $memory_mw + $engine_logic_mw) / 1000}]
  foreach name $engines {
    set_pdnsim_inst_power -inst $name -power $engine_w
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  foreach net {VDD VSS} {
    set voltages $::env(OUT_DIR)/ir_${mode}_$net.csv
    analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/bumps_$net.vsrc -voltage_file $voltages
    set worst 0
    set handle [open $voltages r]
    gets $handle
    while {[gets $handle line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    close $handle
    dict set results $mode $net [expr {100 * $worst / $supply}]
  }
}

# RESULT
dict for {mode nets} $results {
  dict for {net pct} $nets {
    set verdict [expr {$pct <= $budget_pct ? "within" : "over"}]
    puts [format "ir_grid %s %s %.2f%% of %.1f V, %s the top's %.1f%%" $mode $net $pct $supply $verdict $budget_pct]
  }
}
