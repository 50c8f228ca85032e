source $::env(FLOW_DIR)/platform.tcl

# EXTRACTED PARASITICS
# The routed database is extracted in a session of its own. Extraction
# rewrites the wires' encoding in the database it runs on: an ECO database
# written after an extraction in the same session had 27,375 stacked VIA12
# and VIA23 without their M2 pads (18,939 V1 enclosure markers at
# sign-off), and the incremental detailed route of such a session took
# every net for new (run engine_eco). One set of extraction rules serves
# both corners.
exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $::env(OUT_DIR)/eco_extract.log 2>@1
read_db $::env(OUT_DIR)/route.odb
read_corners
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
# The parasitics are read ahead of the constraints: the SDC sets the port
# budgets against the register nearest the mean clock arrival, measured
# when it is read. Read before the wires, the top's trim stage took another
# register than sign-off's, and read +5.8 ps of hold from dec_ready where
# sign-off read -0.7 ps (run bist_mend_release).
foreach corner {SS FF} {
  read_spef -corner $corner $::env(OUT_DIR)/eco_route.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# THRESHOLD SWAPS
# Most of the ECO changes only the threshold flavor of placed cells, which
# keeps every footprint and pin, so the routing stands as it is. Rerouting
# the engine after new buffers failed twice, in sessions that had extracted
# the database first (3,981,640 violations in run engine_floorplan_route,
# 4,598,772 and a crash at the end of its first round in run
# engine_closure); only the wire-bound slew nets below are rerouted.
source $::env(FLOW_DIR)/swaps.tcl

# SLEW
# Drivers of pins over 300 ps (the limit is 320 ps) move to a faster
# flavor, at most twice.
proc slew_violators {} {
  set report $::env(OUT_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

set_max_transition 300 [current_design]
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set pins [slew_violators]
  puts "slew round $round: [llength $pins] pins over 300 ps"
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver_pin $driver {
      set inst [db_inst $driver_pin]
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    incr slew_swaps [swap_flavor $inst 1]
  }
}
puts "slew swaps: $slew_swaps"
set remaining [slew_violators]
puts "pins over 300 ps after the swaps: [llength $remaining]"
# A violator is a load pin or an output port of the block.
proc slew_object {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "slew violator $name is neither a pin nor a port"
  }
  return $object
}

# The net of a violator: OpenSTA gives no net of a port, so a port's comes
# from its block terminal.
proc slew_net {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return [get_nets -of_objects $pin]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "slew violator $name has no net"
  }
  return [get_nets [[$bterm getNet] getName]]
}

set drivers {}
foreach name $remaining {
  set object [slew_object $name]
  set driver [get_pins -quiet -of_objects [slew_net $name] -filter "direction==output"]
  if {[catch {format %.0f [get_property $object slew_max]} slew]} {
    set slew "port"
  }
  dict lappend drivers [get_full_name $driver] "$name $slew"
}
dict for {driver loads} $drivers {
  puts "  driver $driver ([get_property [get_cells -of_objects [get_pins $driver]] ref_name]): $loads"
}
set_max_transition 320 [current_design]
puts "pins over 320 ps after the swaps: [llength [slew_violators]]"

# PORT REGISTER CLOCKS
# Registers on port paths must be clocked within 50 ps of their mean at
# every corner. The tree left three of the engine's rt_data registers 69 ps
# late at SS (run engine_eco), so the clock buffers above each late port
# register move to a faster flavor, the leaf first, while any is over 40 ps.
proc port_registers {} {
  set inputs [get_ports -filter "direction==input" {ld_* rt_credit engine_id* ring_in_* bm_* chan* dec_ready}]
  set outputs [get_ports -filter "direction==output" {rt_* ring_out_* bm_* chan* dec_*}]
  set registers {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -corner SS -from $inputs -group_path_count 5000 -endpoint_path_count 1] {
      dict set registers [get_cells -of_objects [get_property $path endpoint]] 1
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -corner SS -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
      dict set registers [get_cells -of_objects [get_property $path startpoint]] 1
    }
  }
  set pins {}
  foreach register [dict keys $registers] {
    set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name==CLK"]
    if {[llength $pin] && "clk" in [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}

set port_swaps 0
set port_pins [port_registers]
for {set round 0} {$round < 4 && [llength $port_pins]} {incr round} {
  set arrivals [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set late {}
  foreach pin $port_pins arrival $arrivals {
    if {$arrival > $mean + 40} {
      lappend late [db_inst $pin]
    }
  }
  puts "port registers round $round: [llength $port_pins], mean clock arrival [format %.1f $mean] ps, [llength $late] over 40 ps late"
  if {![llength $late]} {
    break
  }
  set swapped {}
  foreach register $late {
    set driver [clock_driver $register]
    while {$driver ne ""} {
      if {[dict exists $swapped [$driver getName]]} {
        break
      }
      if {[swap_flavor $driver 1]} {
        dict set swapped [$driver getName] 1
        incr port_swaps
        break
      }
      set driver [clock_driver $driver]
    }
  }
}
puts "port register clock swaps: $port_swaps"

# SETUP
# Each endpoint with less than 5 ps of setup at SS gets the cells of its
# path one flavor faster (R to L, L to SL), each cell at most once a round.
# The build of df560dc from a clean checkout read -27.3 ps on the extracted
# engine, nine endpoints from bist_busy_reg to memory write data and in a
# sorter, where the build before it had read +16.8 ps (review finding L10).
set setup_target 5
set setup_swaps [setup_swap_rounds $setup_target 3]
puts "setup swaps: $setup_swaps"
report_worst_slack -max -digits 1

# HOLD
# Each endpoint with less than 5 ps of hold at SS or FF gets its data-path
# cells one flavor slower, nearest the endpoint first, while the path keeps
# 30 ps of setup. A memory input whose path is already all R (the slowest
# flavor) gets its memory's clock tap one flavor faster instead, which
# clocks that memory earlier.
set hold_target 5
set setup_reserve 30
lassign [hold_swap_rounds $hold_target $setup_reserve 3] hold_swaps tap_swaps

# WIRE-BOUND SLEW
# A net whose loads stay over the slew limit after the swaps is bound by
# its wire, not by its driver: the engine's net11494 (40 loads over 26 by
# 16 um) read 329.6 ps behind a BUFx5 in SLVT and still 308 ps behind a
# BUFx16f on sign-off's parasitics (run engine_eco). The half of its loads
# farthest from the driver gets a buffer of its own at their centre. The
# buffer is legalized with every other cell locked, and only the nets of
# new or moved cells lose their wires and are routed again, from guides of
# an incremental global route with the route stage's layers, reserves and
# pin access. Hold buffers (below) take the same way. Without either the
# routing is not touched.
proc load_center {pin} {
  set box [[db_inst $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An output port over the limit is bound by the wire from its driver: the
# clean build of df560dc left rt_data[57] at 408.7 ps, 153 um from its
# BUFx3 (review finding L10). Such a net gets a buffer halfway along, which
# drives the port and every other load.
set wire_bound {}
set port_bound {}
foreach name [slew_violators] {
  set net [slew_net $name]
  if {[llength [get_ports -quiet $name]]} {
    dict set port_bound [get_full_name $net] $name
  } else {
    dict set wire_bound [get_full_name $net] $net
  }
}
foreach name [dict keys $port_bound] {
  dict unset wire_bound $name
}
puts "wire-bound nets over 320 ps: [dict size $wire_bound], to ports: [dict size $port_bound]"

# HOLD BY DELAY
# An endpoint still under 0 ps of hold once its path is all R, or whose
# path has no cell to slow, gets a BUFx2 in R ahead of its pin, if its
# setup keeps the reserve and one buffer's delay. The top's rebuild left
# one such scan input at -2.7 ps at FF, between two neighbours of a chain
# whose clocks differ by 83 ps (run top_lockups).
set hold_inserts {}
dict for {endpoint miss} [hold_misses 0] {
  set pin [get_pins [get_full_name $endpoint]]
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup >= $setup_reserve + 30} {
    lappend hold_inserts [get_full_name $pin]
  }
  puts "hold under 0 ps after the swaps: [get_full_name $pin] [format %.1f [lindex $miss 0]] ps, setup [expr {$setup eq {} ? {untimed} : [format %.1f $setup]}] ps"
}

set block [ord::get_db_block]
if {[dict size $wire_bound] || [dict size $port_bound] || [llength $hold_inserts]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route_layers
  pin_access
  global_route -start_incremental

  set split 0
  dict for {name net} $wire_bound {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lassign [load_center $driver] driver_x driver_y
    set by_distance {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lassign [load_center $load] x y
      lappend by_distance [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set by_distance [lsort -integer -index 1 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
    set buffer [insert_buffer -net $name -load_pins [lmap entry $far {lindex $entry 0}] \
      -buffer_cell BUFx4f_ASAP7_75t_SL -location $location \
      -buffer_name eco_slew_$split -net_name eco_slew_${split}_net]
    puts "  $name: [llength $far] of [llength $by_distance] loads to [get_full_name $buffer] at $location um"
    incr split
  }
  set halfway 0
  dict for {name port} $port_bound {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    lassign [load_center $driver] driver_x driver_y
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set location [list [expr {($driver_x + $port_x) / 2.0 / $dbu}] [expr {($driver_y + $port_y) / 2.0 / $dbu}]]
    set buffer [insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_SL -location $location \
      -buffer_name eco_port_$halfway -net_name eco_port_${halfway}_net]
    puts "  $name: buffer [get_full_name $buffer] at $location um, halfway to port $port"
    incr halfway
  }
  set delayed 0
  foreach name $hold_inserts {
    set pin [get_pins $name]
    set dbu [$block getDbUnitsPerMicron]
    lassign [load_center $pin] x y
    set buffer [insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -buffer_cell BUFx2_ASAP7_75t_R -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$delayed -net_name eco_hold_${delayed}_net]
    puts "  hold buffer [get_full_name $buffer] ahead of $name"
    incr delayed
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets rerouted: [dict size $touched] ([join [dict keys $touched] {, }])"
  global_route -end_incremental -allow_congestion

  # A pin without an access point (DRT-1231) stops the router even on nets
  # that the ECO did not touch: g_lane[1].u_lane.record_line[613]_reg/SE in
  # the clean builds of b1417d3 and 7e9da65. The router names the pin only
  # in the log, so the stage reads its own log (ECO_LOG, by default
  # eco.log beside the database) for the named pins, takes the wires off
  # their nets as well, and runs the router again, at most three times. A
  # run whose log names no new pin goes to the fallback, which routes every
  # net again from the guides, about as long as the first detailed route,
  # and moves the slack that the swaps above were judged on (review finding
  # L11).
  set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$::env(OUT_DIR)/eco.log"}]
  set handled {}
  set routed 0
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ROUNDS) -verbose 1} message]} {
      set routed 1
      break
    }
    puts "ECO reroute stopped: $message"
    if {$attempt == 3 || ![file readable $log]} {
      puts "access retry: [expr {$attempt == 3 ? {three retries spent} : "log $log not readable"}]"
      break
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set retry_nets {}
    foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[dict exists $handled $pin]} {
        continue
      }
      dict set handled $pin 1
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        puts "access retry: no instance for pin $pin"
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "access retry: no net on pin $pin"
        continue
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set retry_nets [$net getName] 1
    }
    if {![dict size $retry_nets]} {
      puts "access retry: the log names no new pin"
      break
    }
    puts "access retry [expr {$attempt + 1}]: nets rerouted as well: [join [dict keys $retry_nets] {, }]"
  }
  if {!$routed} {
    puts "ECO reroute fallback: every net routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt \
      -droute_end_iter $::env(ROUTE_ROUNDS) -verbose 1
  }
  check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt
  global_connect
}

# The timer's figures after replace_cell are not kept: in a session that
# had extracted the database itself they read setup -654 ps where a fresh
# session on the written database read +16.8 ps. The final stage extracts
# and reports afresh.
puts "hold swaps: $hold_swaps data-path cells, $tap_swaps memory clock taps"
check_placement -verbose

write_db $::env(OUT_DIR)/eco.odb
