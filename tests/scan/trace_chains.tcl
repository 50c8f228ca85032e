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
# A chain is followed from the net at its start until it leaves through a
# port or enters an engine. It must not fork, stop, loop or pass an element
# that another chain holds.
proc walk_chain {start net} {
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
        if {[dict exists $::on_chain [$object getName]]} {
          error "$start passes [$object getName], which is already on a chain"
        }
        dict set ::on_chain [$object getName] 1
        incr flops
        lappend ::chain_flops [list $flops [expr {$inversions % 2}] [$object getName]]
        incr inversions
        set clock [clock_of $object]
        if {[lindex $domains end] ne $clock} {
          lappend domains $clock
        }
        set net [[$object findITerm QN] getNet]
      }
      latch {
        if {[dict exists $::on_chain [$object getName]]} {
          error "$start passes [$object getName], which is already on a chain"
        }
        dict set ::on_chain [$object getName] 1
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
  }
  return [list $flops $latches [expr {$inversions % 2}] $end $domains]
}
set on_chain {}

# FLOP ORDER
# One line per chain flop for the capture compare: position from the chain
# start, inversion parity from the chain start to its scan input, and name.
set order [open $out_dir/flops.txt w]
proc write_order {label} {
  foreach entry $::chain_flops {
    lassign $entry position parity name
    puts $::order "$label $position $parity $name"
  }
  set ::chain_flops {}
}
set chain_flops {}

# CHAINS
set report [open $out_dir/chains.txt w]
set count 0
set traced 0
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> k]} {
    lassign [walk_chain [$term getName] [$term getNet]] flops latches inversion end domains
    puts $report "chain $k flops $flops latches $latches invert $inversion end {$end} clocks {$domains}"
    write_order "chain $k"
    incr count
    incr traced $flops
  }
}

# ENGINE RETURNS
# At the top each engine scan output passes the tail flops of its chain
# before it reaches a scan output port.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_out* $pin] || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [walk_chain "[$inst getName] $pin" [$iterm getNet]] flops latches inversion end domains
    puts $report "return {[$inst getName] $pin} flops $flops latches $latches invert $inversion end {$end} clocks {$domains}"
    write_order "return [$inst getName] $pin"
    incr traced $flops
  }
}
close $report
close $order

# COVERAGE
# Every scan flop of the block must sit on a traced chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "chains hold $traced flops of the $scan_flops scan flops in [$block getName]"
}
puts "traced $count chains of [$block getName], $traced scan flops"
