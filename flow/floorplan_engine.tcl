source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/synth.v
link_design ldpc_engine
set block [ord::get_db_block]

# OUTLINE
# Both sides are whole multiples of the site and row grid and of the M4 and
# M5 pitch, so a copy placed at the top on that grid keeps its pins on track.
# The rows stop two rows short of the south and north edges, where the
# outermost rails would lose their vias. The size holds the synthesized
# engine at 52% of the core, as derived in the floorplan notes.
set width 201.312
set height 183.6
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.54 $width [expr {$height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# SCAN FLOPS
puts "scan flops: [replace_scan_flops $block scan_en]"

# MACRO ROWS
# Rows from south to north: post[0..8], msg[0..8], post[9..17]. In each row
# memory k sits in pair k/2, the even one mirrored so that the pins of a pair
# face one channel. Memory 8 stands alone with its pins toward the east strip.
set macro_width 8.36
set macro_height 33.6
set channel 23.76
set pair_pitch [expr {2 * $macro_width + $channel}]
set south_y 0.576
set north_y [expr {$height - 0.576 - $macro_height}]
set middle_y [expr {$south_y + round(($north_y - $south_y) / 2 / 0.048) * 0.048}]
set row_y [list south $south_y middle $middle_y north $north_y]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_(post|msg)\\?\[(\d+)\\?\]} $name -> kind index]} {
    error "memory $name is not a post or msg column"
  }
  if {$kind eq "msg"} {
    set row middle
    set slot $index
  } elseif {$index < 9} {
    set row south
    set slot $index
  } else {
    set row north
    set slot [expr {$index - 9}]
  }
  set x [expr {($slot / 2) * $pair_pitch}]
  if {$slot % 2} {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x [dict get $row_y $row]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard blockage one halo wide around every memory keeps cells off its pins
# and off the M4 supply pins at its south and north edges.
set halo [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, 0)}] [expr {max([$box yMin] - $halo, 0)}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# ROW SPANS
# Logic placed between the memories of a row talks across them at one
# height, on tracks that the memories block. A soft blockage over each row's
# span keeps the global placer to the bands, and leaves the memory registers,
# which are held by the pins, and later repair buffers free to stand there.
set row_end [expr {round((4 * $pair_pitch + $macro_width) * 1000) + $halo}]
foreach row {south middle north} {
  set y [expr {round([dict get $row_y $row] * 1000)}]
  set blockage [odb::dbBlockage_create $block 0 [expr {max($y - $halo, 0)}] $row_end [expr {$y + round($macro_height * 1000) + $halo}]]
  $blockage setSoft
}

# ROWS AND TAPS
# A row is kept one site clear of the memory pins and two rows clear of the
# memory's south and north edges, where the M4 supply pins meet the straps.
tapcell -distance 25 -halo_width_x 0.54 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Every pin is on the east edge on M4, from south to north: load bus, clocks
# and resets, ring, test, return bus. The core clock stands at mid-edge where
# the top's clock trunk meets it.
set pin_pitch 0.432
set group_gap 1.728
proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}
set load [port_names ld_*]
set clocks {engine_id[0] engine_id[1] rst_n clk ring_clk}
set ring [concat [port_names ring_in_*] [port_names ring_out_*]]
set test [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
set return [port_names rt_*]

set clock_y [expr {round($height / 2 / 0.048) * 0.048 + 0.012}]
set y [expr {$clock_y - 3 * $pin_pitch - $group_gap - [llength $load] * $pin_pitch}]
set pin_y {}
foreach group [list $load $clocks $ring $test $return] {
  foreach name $group {
    set y [expr {$y + $pin_pitch}]
    dict set pin_y $name $y
  }
  set y [expr {$y + $group_gap}]
}
if {[dict size $pin_y] != [llength [$block getBTerms]]} {
  error "pins placed [dict size $pin_y] of [llength [$block getBTerms]]"
}
dict for {name y} $pin_y {
  place_pin -pin_name $name -layer M4 -location [list [expr {$width - 0.096}] $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# ROUTING LAYERS
set_routing_layers -signal M2-M5 -clock M2-M5

report_design_area
write_db $::env(OUT_DIR)/floorplan.odb
