# THRESHOLD SWAPS
# Procedures shared by the ECO stage (flow/eco.tcl) and the trim stage
# (flow/trim.tcl). A swap changes only the threshold flavor of a placed
# cell, which keeps its footprint and pins, so the routing stands as it is.
# Each procedure works on the design loaded in the calling session, with
# its parasitics read.
proc flavor_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    return $flavor
  }
  return ""
}

proc swap_flavor {inst step} {
  set order {R L SL}
  set name [[$inst getMaster] getName]
  set flavor [flavor_of $name]
  if {$flavor eq ""} {
    return 0
  }
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  regsub {_(R|L|SL)$} $name _[lindex $order $index] new_name
  set master [[ord::get_db] findMaster $new_name]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return 0
  }
  set sta_inst [get_cells -quiet [$inst getName]]
  replace_cell $sta_inst [lindex [get_lib_cells */$new_name] 0]
  return 1
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# SETUP
# Each endpoint with less than TARGET ps of setup at SS gets the cells of
# its path one flavor faster (R to L, L to SL), each cell at most once a
# round. Returns the number of cells swapped.
proc setup_swap_rounds {target rounds} {
  set setup_swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max $target \
        -group_path_count 500 -endpoint_path_count 1] {
      lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
    }
    puts "setup round $round: [llength $paths] endpoints under $target ps"
    if {![llength $paths]} {
      break
    }
    set swapped {}
    foreach entry $paths {
      lassign $entry endpoint slack names
      set count 0
      foreach name [lrange $names 1 end-1] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [db_inst $pin]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $swapped [$inst getName]]} {
          continue
        }
        if {[swap_flavor $inst 1]} {
          dict set swapped [$inst getName] 1
          incr count
          incr setup_swaps
        }
      }
      puts "  $endpoint [format %.1f $slack] ps: $count cells one flavor faster"
    }
  }
  return $setup_swaps
}

# HOLD
# Paths are read into plain lists first, since a later search or a swap
# frees the timer's path objects.
proc hold_misses {target} {
  set misses {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $target \
        -group_path_count 500 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[dict exists $misses $endpoint]} {
        continue
      }
      set pins [lmap point [get_property $path points] {get_property $point pin}]
      dict set misses $endpoint [list [get_property $path slack] $pins]
    }
  }
  return $misses
}

# Each endpoint with less than TARGET ps of hold at SS or FF gets its
# data-path cells one flavor slower, nearest the endpoint first, while the
# path keeps RESERVE ps of setup. A memory input whose path is already all
# R (the slowest flavor) gets its memory's clock tap one flavor faster
# instead, which clocks that memory earlier. Returns the number of
# data-path cells and of clock taps swapped.
proc hold_swap_rounds {target reserve rounds} {
  set hold_swaps 0
  set tap_swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [hold_misses $target]
    puts "hold round $round: [dict size $misses] endpoints under $target ps"
    if {![dict size $misses]} {
      break
    }
    dict for {endpoint miss} $misses {
      lassign $miss slack pins
      set swapped 0
      foreach pin [lreverse [lrange $pins 1 end-1]] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [db_inst $pin]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $reserve} {
          continue
        }
        if {[swap_flavor $inst -1]} {
          incr hold_swaps
          set swapped 1
          break
        }
      }
      if {!$swapped} {
        set end_inst [db_inst $endpoint]
        if {[[$end_inst getMaster] getName] eq "fakeregfile_128x64"} {
          set tap_inst ""
          foreach iterm [[[$end_inst findITerm rclk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              set tap_inst [$iterm getInst]
            }
          }
          if {$tap_inst ne "" && [swap_flavor $tap_inst 1]} {
            incr tap_swaps
            set swapped 1
          }
        }
      }
      puts "  [get_full_name $endpoint] [format %.1f $slack] ps: [expr {$swapped ? {swapped} : {not mended}}]"
    }
  }
  return [list $hold_swaps $tap_swaps]
}
