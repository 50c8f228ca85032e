# SCAN FLOP REPLACEMENT
# ASAP7's SDFH has QN like DFFHQN and holds !(SE ? SI : D), so a swap keeps
# the function with scan_en low. odb can't swap masters with other pins, so
# each flop is rebuilt in place under its own name.
proc replace_scan_flops {block scan_enable {keep {}}} {
  set db [ord::get_db]
  set enable_net [port_net $block $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# CLOCK ROOT
# The port that clocks a flop, found back through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock source for [$inst getName]"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      error "clock of [$inst getName] passes [[$driver getMaster] getName]"
    }
    set net $input
  }
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in the order of a U: west along the southern half of the stripe,
# then back east along the northern half, so both chain ends lie near the
# east edge where the scan pins are.
proc u_order {flops} {
  set by_y {}
  foreach inst $flops {
    lappend by_y [list $inst {*}[center $inst]]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 1 [lrange $by_y $half end]]
  set order {}
  foreach entry [concat $south $north] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc connect_scan_input {inst net} {
  set term [$inst findITerm SI]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$term getNet]
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block $name]
  }
  return [$term getNet]
}

# Ties and buffers left driving nothing once the scan outputs are taken.
proc sweep_constant_drivers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr removed
          set changed 1
        }
        break
      }
    }
  }
  return $removed
}

# A synchronizer's first stage must feed only its second stage. Inside a
# chain its output reaches the next flop's SI, which scan_en shuts off, but
# at a segment's end it would reach a lockup latch, an engine's scan input
# or a scan output directly. The last flop of a segment that is not a first
# stage therefore moves to the end.
proc first_stage {inst} {
  return [regexp {(stage1_reg|stage_one_reg)$} [$inst getName]]
}

proc end_off_first_stage {order} {
  if {![llength $order] || ![first_stage [lindex $order end]]} {
    return $order
  }
  for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "a chain segment of [llength $order] flops holds only synchronizer first stages"
}

# A latch open while its clock is low, placed at the flop before it, holds
# the shifted bit for the half cycle that the next clock's skew may need.
proc lockup_latch {block name clock previous neighbour} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [port_net $block $clock]
  [$latch findITerm D] connect $previous
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  lassign [center $neighbour] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Stripes from south to north. Stripe k holds the share of the flops that
# weights gives it, so a chain that also takes ring flops can be shorter.
proc split_by_y {flops count {weights {}}} {
  if {![llength $weights]} {
    set weights [lrepeat $count 1.0]
  }
  set by_y {}
  foreach inst $flops {
    lappend by_y [list $inst [lindex [center $inst] 1]]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set total [llength $by_y]
  set weight_sum [tcl::mathop::+ {*}$weights]
  set stripes {}
  set start 0
  set cumulative 0.0
  for {set k 0} {$k < $count} {incr k} {
    set cumulative [expr {$cumulative + [lindex $weights $k]}]
    set end [expr {round($total * $cumulative / $weight_sum)}]
    set stripe {}
    foreach entry [lrange $by_y $start [expr {$end - 1}]] {
      lappend stripe [lindex $entry 0]
    }
    lappend stripes $stripe
    set start $end
  }
  return $stripes
}

# Stripe weights that even out chains when one chain also carries extra
# flops.
proc balanced_weights {count total chain extra} {
  set share [expr {double($total + $extra) / $count}]
  set weights [lrepeat $count $share]
  lset weights $chain [expr {max(0.0, $share - $extra)}]
  return $weights
}

# ENGINE CHAIN STITCHING
# The core flops are cut into chain_count stripes from south to north, one
# chain each. The ring flops lead the chain whose stripe holds the most of
# them, followed by a lockup latch on ring_clk so that the chain changes
# domain once. A chain never ends on a synchronizer's first stage.
proc stitch_chains {block chain_count} {
  set db [ord::get_db]
  set core {}
  set ring {}
  foreach inst [scan_flops $block] {
    switch [clock_root $inst] {
      clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "[$inst getName] is clocked by [clock_root $inst]" }
    }
  }

  set stripes [split_by_y $core $chain_count]

  # The ring flops never lead engine chain 0, because the top leads that
  # chain with its own ring flops and a chain changes domain only once.
  set ring_chain 1
  if {[llength $ring]} {
    set ring_y 0
    foreach inst $ring {
      incr ring_y [lindex [center $inst] 1]
    }
    set ring_y [expr {$ring_y / [llength $ring]}]
    for {set k 0} {$k < $chain_count} {incr k} {
      set top [lindex [center [lindex $stripes $k end]] 1]
      if {$ring_y > $top} {
        set ring_chain [expr {max(1, min($k + 1, $chain_count - 1))}]
      }
    }
  }

  if {[llength $ring]} {
    set stripes [split_by_y $core $chain_count [balanced_weights $chain_count [llength $core] $ring_chain [llength $ring]]]
  }

  set summary {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [u_order [lindex $stripes $k]]
    if {[string match *stage1_reg [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    set previous [port_net $block "scan_in\[$k\]"]
    if {$k == $ring_chain && [llength $ring]} {
      foreach inst [end_off_first_stage [u_order $ring]] {
        connect_scan_input $inst $previous
        set previous [output_net $block $inst QN]
      }
      set previous [lockup_latch $block "scan_lockup_$k" ring_clk $previous [lindex $ring end]]
    }
    foreach inst $chain {
      connect_scan_input $inst $previous
      set previous [output_net $block $inst QN]
    }

    # The RTL drives scan_out low; the chain's last flop takes the port.
    set out [$block findBTerm "scan_out\[$k\]"]
    $out disconnect
    $out connect $previous
    lappend summary [expr {[llength $chain] + ($k == $ring_chain ? [llength $ring] : 0)}]
  }
  sweep_constant_drivers $block
  return $summary
}

# TOP CHAIN STITCHING
# Top chain k leads into chain k mod 7 of engine k / 7. Its top segment is a
# stripe of the top flops in that engine's quadrant, and a lockup latch on
# clk stands at the entry into the engine. The top's ring flops lead chain 0.
# Each chain ends on a top flop near its scan output: the engine's last flop
# could not reach the west edge within the port budget of 400 ps.
proc stitch_top_chains {block engines chains_per_engine} {
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set quadrants {}
  set ring {}
  set core {}
  foreach inst [scan_flops $block] {
    if {[clock_root $inst] eq "ring_clk"} {
      lappend ring $inst
    } elseif {![string match *stage1_reg [$inst getName]] && ![string match *stage_one_reg [$inst getName]]} {
      lappend core $inst
    }
  }

  # Tail flops, nearest first for each scan output.
  set tails {}
  set taken {}
  set chain_count [expr {[llength $engines] * $chains_per_engine}]
  for {set k 0} {$k < $chain_count} {incr k} {
    set box [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBBox]
    set best ""
    set best_distance 0
    foreach inst $core {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      lassign [center $inst] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend tails $best
    dict set taken [$best getName] 1
  }

  foreach inst [scan_flops $block] {
    if {[clock_root $inst] eq "ring_clk" || [dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set side [expr {$x < $middle_x ? "w" : "e"}]
    set level [expr {$y < $middle_y ? "s" : "n"}]
    dict lappend quadrants u_engine_$level$side $inst
  }

  # QUADRANT BALANCE
  # Every top segment gets the same share of the top's flops, the ring
  # flops of chain 0 included, so no chain is longer than the others by
  # a quadrant's surplus. A full quadrant gives its flops nearest to a
  # quadrant with room to that quadrant.
  set assigned 0
  foreach engine $engines {
    incr assigned [llength [dict get $quadrants $engine]]
  }
  set share [expr {double($assigned + [llength $ring]) / $chain_count}]
  set capacity {}
  set centre {}
  foreach engine $engines {
    dict set capacity $engine [expr {round($share * $chains_per_engine)}]
    dict set centre $engine [center [$block findInst $engine]]
  }
  set first [lindex $engines 0]
  dict set capacity $first [expr {[dict get $capacity $first] - [llength $ring]}]
  foreach from $engines {
    lassign [dict get $centre $from] from_x from_y
    foreach to $engines {
      set surplus [expr {[llength [dict get $quadrants $from]] - [dict get $capacity $from]}]
      set room [expr {[dict get $capacity $to] - [llength [dict get $quadrants $to]]}]
      if {$to eq $from || $surplus <= 0 || $room <= 0} {
        continue
      }
      lassign [dict get $centre $to] to_x to_y
      set by_cost {}
      foreach inst [dict get $quadrants $from] {
        lassign [center $inst] x y
        set cost [expr {abs($x - $to_x) + abs($y - $to_y) - abs($x - $from_x) - abs($y - $from_y)}]
        lappend by_cost [list $inst $cost]
      }
      set by_cost [lsort -integer -index 1 $by_cost]
      set moved [expr {min($surplus, $room)}]
      set moving {}
      foreach entry [lrange $by_cost 0 [expr {$moved - 1}]] {
        lappend moving [lindex $entry 0]
      }
      set staying {}
      foreach entry [lrange $by_cost $moved end] {
        lappend staying [lindex $entry 0]
      }
      dict set quadrants $from $staying
      dict set quadrants $to [concat [dict get $quadrants $to] $moving]
    }
  }

  set summary {}
  set k 0
  foreach engine $engines {
    set engine_inst [$block findInst $engine]
    set weights {}
    if {$engine eq $first && [llength $ring]} {
      set weights [balanced_weights $chains_per_engine [llength [dict get $quadrants $engine]] 0 [llength $ring]]
    }
    set stripes [split_by_y [dict get $quadrants $engine] $chains_per_engine $weights]
    for {set j 0} {$j < $chains_per_engine} {incr j} {
      set previous [port_net $block "scan_in\[$k\]"]
      set length 0
      if {$k == 0 && [llength $ring]} {
        foreach inst [end_off_first_stage [u_order $ring]] {
          connect_scan_input $inst $previous
          set previous [output_net $block $inst QN]
        }
        set previous [lockup_latch $block "scan_lockup_ring" ring_clk $previous [lindex $ring end]]
        incr length [llength $ring]
      }
      set segment [end_off_first_stage [u_order [lindex $stripes $j]]]
      foreach inst $segment {
        connect_scan_input $inst $previous
        set previous [output_net $block $inst QN]
      }
      incr length [llength $segment]
      set previous [lockup_latch $block "scan_lockup_$k" clk $previous [lindex $segment end]]
      set entry [$engine_inst findITerm "scan_in\[$j\]"]
      $entry disconnect
      $entry connect $previous

      set tail [lindex $tails $k]
      connect_scan_input $tail [[$engine_inst findITerm "scan_out\[$j\]"] getNet]
      set out [$block findBTerm "scan_out\[$k\]"]
      $out disconnect
      $out connect [output_net $block $tail QN]
      lappend summary [expr {$length + 1}]
      incr k
    }
  }
  sweep_constant_drivers $block
  return $summary
}

# CHAIN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree exists, so neighbours in a
# chain often sit on different leaves, and each such shift path then needs
# hold buffers for the tree's skew. After the tree each chain segment between
# two fixed elements (a port, a lockup latch or an engine pin) is stitched
# again, leaf by leaf, keeping its flops and its first and last flop.

# The one scan element that a net reaches through buffers and inverters.
proc scan_successor {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list end $term $inversions]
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
          lappend found [list end $iterm $inversions]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan net [$net getName] reaches [llength $found] scan elements"
  }
  return [lindex $found 0]
}

# Runs of flops between ports, lockup latches and engine pins.
proc scan_segments {block} {
  set starts {}
  foreach term [$block getBTerms] {
    if {[string match scan_in* [$term getName]]} {
      lappend starts [list [$term getName] [$term getNet]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal]} {
        lappend starts [list "[$inst getName] [[$iterm getMTerm] getName]" [$iterm getNet]]
      }
    }
  }

  set segments {}
  set seen {}
  foreach start $starts {
    lassign $start name net
    if {$net eq "NULL"} {
      error "$name is not connected"
    }
    set segment {}
    while {1} {
      lassign [scan_successor $net] kind object inversions
      if {$kind eq "flop"} {
        if {[llength $segment] && $inversions} {
          error "an inverter stands before the scan input of [$object getName]"
        }
        if {[dict exists $seen [$object getName]]} {
          error "$name passes [$object getName] twice"
        }
        dict set seen [$object getName] 1
        lappend segment $object
        set net [[$object findITerm QN] getNet]
        continue
      }
      if {[llength $segment]} {
        lappend segments $segment
      }
      set segment {}
      if {$kind eq "end"} {
        break
      }
      set net [[$object findITerm Q] getNet]
    }
  }
  return $segments
}

proc leaf_changes {segments} {
  set changes 0
  foreach segment $segments {
    set previous ""
    foreach inst $segment {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

# The leaf buffer, or the clock port when a flop hangs on it directly.
proc leaf_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "clock net [$net getName] has no driver"
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [center [lindex $flops $i]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set flops [lreplace $flops $best $best]
    lassign [center $inst] x y
  }
  return $order
}

proc manhattan {first second} {
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

# Greedy nearest-neighbour tours leave a few long jumps at their end, which
# load the flops before them. Pairs of tour edges are swapped while that
# shortens the tour, with both ends of the tour held.
proc shorten_tour {tour} {
  set count [llength $tour]
  set location {}
  foreach leaf $tour {
    dict set location $leaf [leaf_location $leaf]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set a [dict get $location [lindex $tour $i]]
        set b [dict get $location [lindex $tour [expr {$i + 1}]]]
        set c [dict get $location [lindex $tour $j]]
        set d [dict get $location [lindex $tour [expr {$j + 1}]]]
        if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d]} {
          set tour [concat [lrange $tour 0 $i] [lreverse [lrange $tour [expr {$i + 1}] $j]] [lrange $tour [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $tour
}

# Leaves in nearest-neighbour order from the head's leaf to the tail's, and
# the flops of a leaf one after another, nearest first. Flops on one leaf
# then shift with no skew between them.
proc leaf_order {segment} {
  if {[llength $segment] < 3} {
    return $segment
  }
  set head [lindex $segment 0]
  set tail [lindex $segment end]
  set head_leaf [[$head findITerm CLK] getNet]
  set tail_leaf [[$tail findITerm CLK] getNet]
  set groups [dict create $head_leaf {}]
  foreach inst [lrange $segment 1 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  if {![dict exists $groups $tail_leaf]} {
    dict set groups $tail_leaf {}
  }

  set location {}
  dict for {leaf flops} $groups {
    dict set location $leaf [leaf_location $leaf]
  }
  set tour [list $head_leaf]
  set remaining [dict keys [dict remove $groups $head_leaf $tail_leaf]]
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set distance [manhattan [dict get $location [lindex $tour end]] [dict get $location [lindex $remaining $i]]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend tour [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
  }
  if {$tail_leaf ne $head_leaf} {
    lappend tour $tail_leaf
  }
  set tour [shorten_tour $tour]

  set order [list $head]
  foreach leaf $tour {
    lassign [center [lindex $order end]] x y
    lappend order {*}[nearest_first [dict get $groups $leaf] $x $y]
  }
  lappend order $tail
  return $order
}

# Buffers left driving nothing once their scan input has moved.
proc sweep_scan_buffers {nets} {
  set removed 0
  set destroyed {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
  }
  return $removed
}

proc reorder_chains_by_leaf {block} {
  set segments [scan_segments $block]
  set before [leaf_changes $segments]

  set released {}
  foreach segment $segments {
    set order [leaf_order $segment]
    foreach inst [lrange $order 1 end] {
      set term [$inst findITerm SI]
      dict set released [$term getNet] 1
      $term disconnect
    }
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [output_net $block $previous QN]
      set previous $inst
    }
  }
  set removed [sweep_scan_buffers [dict keys $released]]

  set after [leaf_changes [scan_segments $block]]
  return [list $before $after $removed]
}
