set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $::env(OUT_DIR)/$stage.odb
set lef_file $::env(OUT_DIR)/$::env(TOP).lef
set abstract_file $lef_file.abstract
write_abstract_lef -bloat_occupied_layers $abstract_file

# SUPPLY PIN SEGMENTS
# The top's IR analysis puts an engine's current at the centre of each of
# its supply pin shapes, so full-height M5 straps put all of it on the
# engine's middle row. Each strap is written instead as one piece per M6
# pitch of the top, covering the crossings of that net's M6 strap at both
# engine rows. Every piece lies on the drawn strap, and the top's grid
# still lands a via on every crossing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [[$block getDieArea] dy]

# Top M6 grid and engine rows, in top coordinates. VSS is centred on the
# core edge (0.54 um) plus the 0.513 um offset and VDD one strap and one
# spacing above it. The engines' bottom edges sit on the 4.32 um channel
# and above the 10.08 um gap. A change to the top's M6 straps or engine
# rows must be made here too, or the top's vias will miss the pieces.
set m6_pitch [expr {round(5.4 * $dbu)}]
set m6_width [expr {round(0.288 * $dbu)}]
set m6_centre [dict create VSS [expr {round(1.053 * $dbu)}] VDD [expr {round(1.437 * $dbu)}]]
set engine_rows [list [expr {round(4.32 * $dbu)}] [expr {round((4.32 + 10.08) * $dbu) + $height}]]

# Pieces of one net in engine coordinates. Crossings from the two rows
# closer than half a pitch are joined into one piece.
proc crossing_pieces {centre} {
  set crossings {}
  foreach row $::engine_rows {
    set first [expr {$centre - $row - $::m6_width / 2}]
    set first [expr {$first - (($first + $::m6_width) / $::m6_pitch + 1) * $::m6_pitch}]
    for {set low $first} {$low < $::height} {incr low $::m6_pitch} {
      if {$low + $::m6_width > 0} {
        lappend crossings [list $low [expr {$low + $::m6_width}]]
      }
    }
  }
  set pieces {}
  foreach crossing [lsort -integer -index 0 $crossings] {
    lassign $crossing low high
    if {[llength $pieces] && $low - [lindex $pieces end 1] < $::m6_pitch / 2} {
      lset pieces end 1 [expr {max($high, [lindex $pieces end 1])}]
    } else {
      lappend pieces [list $low $high]
    }
  }
  return $pieces
}

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

set channel [open $abstract_file r]
set lines [split [read $channel] \n]
close $channel
file delete $abstract_file

set output {}
set pin ""
set layer ""
set straps 0
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)$} $line -> name]} {
    set pin [expr {[dict exists $m6_centre $name] ? $name : ""}]
  } elseif {[regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  }
  regexp {^\s*LAYER (\S+) ;$} $line -> layer
  if {$pin eq "" || $layer ne "M5" || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
    lappend output $line
    continue
  }
  set low [expr {round($y0 * $dbu)}]
  set high [expr {round($y1 * $dbu)}]
  if {$high - $low <= $m6_pitch} {
    lappend output $line
    continue
  }
  set count 0
  foreach piece [crossing_pieces [dict get $m6_centre $pin]] {
    set piece_low [expr {max($low, [lindex $piece 0])}]
    set piece_high [expr {min($high, [lindex $piece 1])}]
    if {$piece_high > $piece_low} {
      lappend output "${indent}RECT  $x0 [microns $piece_low] $x1 [microns $piece_high] ;"
      incr count
    }
  }
  if {!$count} {
    error "$pin strap at x $x0 meets no M6 strap of the top"
  }
  incr straps
}
if {!$straps} {
  error "no M5 supply straps found in the abstract of $::env(TOP)"
}

set channel [open $lef_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "supply straps split at the top's M6 crossings: $straps"
