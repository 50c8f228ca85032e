source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $::env(OUT_DIR)/pdn.odb
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
read_sdc $::env(SDC_DIR)/$::env(TOP)_func.sdc

# PLACEMENT SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# MEMORY REGISTERS
# Each memory's input and capture registers are put against the pins that
# they drive or take, and held there through global placement. Left free,
# the placer pulled capture registers up to 85 um away toward their readers,
# so that their wires crossed the memory rows. They are released for
# legalization and repair afterwards.
set block [ord::get_db_block]
set held {}
if {$::env(TOP) eq "ldpc_engine"} {
  set halo 540
  set endcap 216
  set gap 54
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
      continue
    }
    set box [$memory getBBox]
    set west [expr {[$memory getOrient] eq "R0"}]

    # Rows of the pin channel, which end at the memory's keep-out, rounded
    # to the site grid.
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
        continue
      }
      set west_end [expr {[$box xMin] - $halo - [$row_box xMax]}]
      set east_end [expr {[$row_box xMin] - [$box xMax] - $halo}]
      if {$west && $west_end >= 0 && $west_end < 54} {
        lappend rows [list [$row_box yMin] [expr {[$row_box xMax] - $endcap}] -1 [$row getOrient]]
      } elseif {!$west && $east_end >= 0 && $east_end < 54} {
        lappend rows [list [$row_box yMin] [expr {[$row_box xMin] + $endcap}] 1 [$row getOrient]]
      }
    }
    if {[llength $rows] == 0} {
      error "no pin channel rows beside [$memory getName]"
    }
    set cursor [lmap row $rows {lindex $row 1}]
    set count [lmap row $rows {expr 0}]

    # Registers with a single wire to one memory pin, in pin order. An input
    # register drives its pin through an inverter, since the scan flop has
    # only QN.
    set registers {}
    foreach term [$memory getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $memory} {
          continue
        }
        if {[string match INVx* [[$inst getMaster] getName]]} {
          set inverter $inst
          set input_net [[$inverter findITerm A] getNet]
          if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 2} {
            continue
          }
          foreach driver [$input_net getITerms] {
            if {[$driver getInst] ne $inverter} {
              set inst [$driver getInst]
            }
          }
        }
        if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
          lappend registers [list [[$term getBBox] yMin] $inst]
        }
      }
    }

    # Nearest row with room, up to three registers a row.
    foreach entry [lsort -integer -index 0 $registers] {
      lassign $entry pin_y inst
      set width [[$inst getMaster] getWidth]
      set best -1
      set best_distance 0
      for {set i 0} {$i < [llength $rows]} {incr i} {
        if {[lindex $count $i] >= 3} {
          continue
        }
        set distance [expr {abs([lindex $rows $i 0] + 135 - $pin_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      if {$best < 0} {
        error "no room for [$inst getName] beside [$memory getName]"
      }
      lassign [lindex $rows $best] row_y start direction orient
      set x [lindex $cursor $best]
      if {$direction < 0} {
        set x [expr {$x - $width}]
        lset cursor $best [expr {$x - $gap}]
      } else {
        lset cursor $best [expr {$x + $width + $gap}]
      }
      lset count $best [expr {[lindex $count $best] + 1}]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "memory registers held: [llength $held]"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Chains are stitched by location once the flops have their places.
if {$::env(TOP) eq "ldpc_engine"} {
  set chains [stitch_chains [ord::get_db_block] $::env(SCAN_CHAINS)]
} else {
  set chains [stitch_top_chains [ord::get_db_block] {u_engine_sw u_engine_nw u_engine_se u_engine_ne} 7]
}
puts "scan chains: $chains"

global_connect
estimate_parasitics -placement

write_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def
set picture $::env(OUT_DIR)/place.png
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
