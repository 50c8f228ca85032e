read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT_DIR)

# NETLIST
# Physical-only cells have no function and are left out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/[$block getName].v

# SCAN SINKS
# The scan elements that a net reaches through buffers and inverters: scan
# inputs of flops, lockup latches, engine scan inputs and scan output ports.
# Each entry is {kind object inversions}.
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port $term $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list engine $iterm $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next $inversions]
        }
      } elseif {[string match INV* $master]} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK ROOT
# The port behind a flop's clock pin, found back through the clock tree and
# clock gates, and kept per net because chains share their clock nets.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set root unknown
  while {$root eq "unknown"} {
    foreach term [$net getBTerms] {
      set root [$term getName]
    }
    if {$root ne "unknown"} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    set net $input
  }
  dict set ::clock_roots $start $root
  return $root
}
set clock_roots {}

# CHAIN WALK
# A chain is followed from its scan input port until it leaves through a
# port or enters an engine. It must not fork, stop or loop.
proc walk_chain {block start} {
  set net [[$block findBTerm $start] getNet]
  if {$net eq "NULL"} {
    error "$start is not connected"
  }
  set flops 0
  set latches 0
  set inversions 0
  set domains {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lappend names [lindex $sink 0]
      }
      error "$start reaches [llength $sinks] scan sinks after $flops flops ($names) at net [$net getName]"
    }
    lassign [lindex $sinks 0] kind object extra
    incr inversions $extra
    switch $kind {
      flop {
        incr flops
        incr inversions
        set clock [clock_of $object]
        if {[lindex $domains end] ne $clock} {
          lappend domains $clock
        }
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      engine {
        set end "[[$object getInst] getName] [[$object getMTerm] getName]"
        break
      }
      port {
        set end [$object getName]
        break
      }
    }
    if {$net eq "NULL"} {
      error "$start stops at [$object getName] after $flops flops"
    }
    if {$flops > 100000} {
      error "$start does not end"
    }
  }
  return [list $flops $latches [expr {$inversions % 2}] $end $domains]
}

# CHAINS
set report [open $out_dir/chains.txt w]
set count 0
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> k]} {
    lassign [walk_chain $block [$term getName]] flops latches inversion end domains
    puts $report "chain $k flops $flops latches $latches invert $inversion end {$end} clocks {$domains}"
    incr count
  }
}

# ENGINE RETURNS
# At the top each engine scan output must reach its own scan output port.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_out* $pin] || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] $pin is not connected"
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "port"} {
      error "[$inst getName] $pin does not reach one scan output port"
    }
    lassign [lindex $sinks 0] kind port inversion
    puts $report "return {[$inst getName] $pin} [$port getName] invert [expr {$inversion % 2}]"
  }
}
close $report
puts "traced $count chains of [$block getName]"
