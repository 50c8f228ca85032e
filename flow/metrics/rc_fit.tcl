set_thread_count 4
read_db $::env(ROUTED_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6 V7}

# ROUTED LENGTH AND VIAS PER NET
# Segment lengths are centerline lengths, so a wire's end extensions are
# not counted as routed length.
set table [open $::env(WIRE_TABLE) w]
puts $table [join [concat net type $layers $cuts] "\t"]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [dict create]
  set vias [dict create]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        dict incr vias V[string range $bottom 1 end]
      } else {
        dict incr length [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }

  set row [list [$net getName] $type]
  foreach layer $layers {
    set units [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0}]
    lappend row [format %.3f [expr {double($units) / $dbu}]]
  }
  foreach cut $cuts {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $table [join $row "\t"]
  incr count
}
close $table
puts "routed nets written: $count"
