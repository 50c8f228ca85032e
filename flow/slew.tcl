# SLEW SWAPS AFTER ROUTING
# Procedures of the trim stage (flow/trim.tcl) for pins over the slew
# limit on the extracted routed database. The ECO stage judges slew before
# its reroute; in the build of 0e89af8 from a clean checkout its fallback
# route of every net left six loads of place13559 (a BUFx6f in L with 27
# loads) at 322 to 330 ps at SS in sign-off's electrical check, over the
# limit of 320 ps, where the ECO had read them under 300 ps. A swap keeps
# the driver's footprint and pins, so no wire moves.

# The pins and ports over the design's max transition, from OpenSTA's
# violator report written to REPORT. A line of the report that names a
# violation but does not parse stops the stage.
proc trim_slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew report line not understood: $line"
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# The driver instances of the nets of NAMES (load pins, driver pins or
# output ports).
proc trim_slew_drivers {names} {
  set drivers {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin direction] eq "output"} {
      set driver_pins $pin
    } elseif {[llength $pin]} {
      set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    } else {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "slew violator $name is neither a pin nor a port with a net"
      }
      set driver_pins [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==output"]
    }
    foreach driver_pin $driver_pins {
      set inst [db_inst $driver_pin]
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}

# Drivers of pins over TARGET ps move one flavor faster, each at most once
# a round, for ROUNDS rounds. The design's max transition is LIMIT ps again
# afterwards. Returns the number of drivers swapped.
proc trim_slew_rounds {target limit rounds} {
  set report $::env(OUT_DIR)/trim_slew.rpt
  set swaps 0
  set_max_transition $target [current_design]
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [trim_slew_violators $report]
    puts "slew round $round: [llength $pins] pins over $target ps"
    if {![llength $pins]} {
      break
    }
    set count 0
    dict for {name inst} [trim_slew_drivers $pins] {
      set swapped [swap_flavor $inst 1]
      incr count $swapped
      puts "  driver $name ([[$inst getMaster] getName]): [expr {$swapped ? {one flavor faster} : {not mended}}]"
    }
    incr swaps $count
    if {!$count} {
      break
    }
  }
  set_max_transition $limit [current_design]
  set over [trim_slew_violators $report]
  puts "pins over $limit ps after the slew swaps: [llength $over] [lrange $over 0 9]"
  return $swaps
}
