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
# Parasitics ahead of the constraints, as in the ECO stage.
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_DIR)/swaps.tcl
source $::env(FLOW_DIR)/slew.tcl
# Slew first, since a faster driver moves setup and hold. The targets and
# the setup reserve of hold swaps are the ECO's.
puts "slew swaps: [trim_slew_rounds 300 320 3]"
set setup_swaps [setup_swap_rounds 5 3]
puts "setup swaps: $setup_swaps"
lassign [hold_swap_rounds 5 30 3] hold_swaps tap_swaps
puts "hold swaps: $hold_swaps data-path cells, $tap_swaps memory clock taps"

# MEMORY CLOCK BRANCHES
# A memory input whose data path is all R and whose clock tap is already
# SL cannot be mended by the swaps above. In the build of 7e9da65 from a
# clean checkout the read enable of g_post[17] read -0.5 ps of hold at FF
# here: launched by its register on the registers' tree, captured by the
# memory's clock 50 ps behind the launch, after three clock buffers in L
# that serve only memories. Such an endpoint gets the nearest buffer up its
# memory's clock branch one flavor faster, if every sink below that buffer
# is a memory's clock pin, so that no register's clock moves, and every
# memory below it keeps the setup reserve at its inputs. The memories'
# read data then leave earlier, so their hold is read again in the next
# round.
proc tree_cell {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The memories clocked below INST, or an empty list if a register or any
# cell other than a buffer or an inverter hangs below it.
proc branch_memories {inst} {
  set memories {}
  set stack [list $inst]
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$out getNet] getBTerms]]} {
        return {}
      }
      foreach sink_term [[$out getNet] getITerms] {
        if {![$sink_term isInputSignal]} {
          continue
        }
        set sink [$sink_term getInst]
        if {[[$sink getMaster] getName] eq "fakeregfile_128x64"} {
          if {$sink ni $memories} {
            lappend memories $sink
          }
        } elseif {[tree_cell [$sink getMaster]]} {
          lappend stack $sink
        } else {
          return {}
        }
      }
    }
  }
  return $memories
}

# The worst setup slack at the data inputs of MEMORIES.
proc memories_setup {memories} {
  set worst ""
  foreach memory $memories {
    foreach pin [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The cell driving the net of ITERM, or NULL.
proc net_driver {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

set branch_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set memory_misses {}
  dict for {endpoint miss} [hold_misses 5] {
    if {[[[db_inst $endpoint] getMaster] getName] eq "fakeregfile_128x64"} {
      dict set memory_misses [db_inst $endpoint] [list [get_full_name $endpoint] [lindex $miss 0]]
    }
  }
  puts "memory branch round $round: [dict size $memory_misses] memories with an input under 5 ps"
  if {![dict size $memory_misses]} {
    break
  }
  set swapped_any 0
  dict for {memory miss} $memory_misses {
    lassign $miss name slack
    set result "not mended"
    set cell [net_driver [$memory findITerm rclk]]
    while {$cell ne "NULL" && [tree_cell [$cell getMaster]]} {
      set memories [branch_memories $cell]
      if {![llength $memories]} {
        break
      }
      set setup [memories_setup $memories]
      if {$setup ne "" && $setup >= 30 && [swap_flavor $cell 1]} {
        incr branch_swaps
        set swapped_any 1
        set result "[$cell getName] one flavor faster ([llength $memories] memories, setup [format %.1f $setup] ps)"
        break
      }
      set cell [net_driver [$cell findITerm A]]
    }
    puts "  $name [format %.1f $slack] ps: $result"
  }
  if {!$swapped_any} {
    break
  }
}
puts "memory branch swaps: $branch_swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_placement -verbose
write_db $::env(OUT_DIR)/trim.odb
