# RING CLOCK LEAVES
# The tree builder can hang ring registers tens of microns apart on one leaf,
# and after its long-wire repair a buffer then drives them from far off: at
# the top one leaf ran from the ring registers beside the south-west engine
# to the ring master's synchronizers 70 um north, and its far pins read
# 135.3 ps of slew at TT (run engine_floorplan_route). Every leaf wider than
# max_span, its buffer included, is split into groups of registers no wider
# than diameter, and each group gets a buffer at its centre. The buffer is
# fed from the parent net of the tree's leaf buffer nearest to it, so it
# keeps that leaf's depth in the tree. Buffers left without loads are
# removed.
proc split_clock_leaves {port diameter max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diameter [expr {round($diameter * $dbu)}]
  set max_span [expr {round($max_span * $dbu)}]

  # Tree walk
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no clock net on port $port"
  }
  set queue [list [$term getNet]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $registers] && $driver ne ""} {
      lappend leaves [list $net $driver $registers]
    }
  }
  if {![llength $leaves]} {
    error "no register leaves under port $port"
  }

  # Wide leaves
  set count 0
  set emptied {}
  foreach leaf $leaves {
    lassign $leaf net driver registers
    if {[pin_span [concat $registers [list [$driver findITerm Y]]]] <= $max_span} {
      continue
    }
    foreach group [location_groups $registers $diameter] {
      lassign [pin_centre $group] x y
      set nearest ""
      set best 1e12
      foreach other $leaves {
        set other_driver [lindex $other 1]
        if {![string match clkbuf_* [$other_driver getName]]} {
          continue
        }
        lassign [$other_driver getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $other_driver
        }
      }
      if {$nearest eq ""} {
        error "no tree leaf buffer under port $port"
      }
      set parent [[$nearest findITerm A] getNet]
      set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_${port}_leaf_$count"]
      set group_net [odb::dbNet_create $block "clknet_${port}_leaf_$count"]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
    lappend emptied $driver
  }
  foreach driver $emptied {
    remove_unloaded $driver
  }
  return $count
}

# Largest side of the box round a set of pins
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Groups joined pairwise, the pair with the smallest joint box first, while
# the joint box stays within the diameter
proc location_groups {iterms diameter} {
  set groups [lmap iterm $iterms {list $iterm}]
  while {[llength $groups] > 1} {
    set best ""
    set best_span 1e12
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set span [pin_span [concat [lindex $groups $i] [lindex $groups $j]]]
        if {$span < $best_span} {
          set best_span $span
          set best [list $i $j]
        }
      }
    }
    if {$best_span > $diameter} {
      break
    }
    lassign $best i j
    set joined [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
  }
  return $groups
}

# A buffer with no loads left goes, and so does its driver if that was its
# only load
proc remove_unloaded {buffer} {
  set output [[$buffer findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    return
  }
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input eq "NULL" || [llength [$input getBTerms]]} {
    return
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      remove_unloaded [$iterm getInst]
    }
  }
}
