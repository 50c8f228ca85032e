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
# The memories' read capture registers stay plain flops, off the chains.
# The march test writes and reads every word through them, and leaving
# them out keeps each top chain within 1,400 flops (the engine has 10,149
# flops, 1,664 of them capture registers). The cost is that scan capture
# cannot set the readers' first stage directly.
puts "scan flops: [replace_scan_flops $block scan_en {capture*}]"

# MACRO ROWS
# Memories stand at the south and north edges, twelve a row, and three in a
# column at the west edge, so the logic between them is one region that
# east-west wires cross unhindered. With a middle row the memories' M2 and
# M4 blockage split the logic into two bands, whose east-west tracks
# overflowed (run record engine_floorplan). In a row, memory k sits in pair
# k/2, the even one mirrored so that the pins of a pair face one channel.
# The column's memories are mirrored to face the logic.
set macro_width 8.36
set macro_height 33.6
# The pair pitch is eleven M5 strap pitches, so that no strap stops at a
# memory's edge, where it can take no via to the memory's M4 supply pins.
set pair_pitch [expr {11 * 2.976}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
set south_y 0.576
set north_y [expr {$height - 0.576 - $macro_height}]
set column_gap [expr {($north_y - $south_y - 4 * $macro_height) / 4}]
set column_y {}
for {set slot 1} {$slot <= 3} {incr slot} {
  lappend column_y [expr {$south_y + round($slot * ($macro_height + $column_gap) / 0.048) * 0.048}]
}

# Slots from west to east: check messages at the west end, next to the
# column, then posteriors.
set row_names(south) {msg[0] msg[1] msg[2] post[0] post[1] post[2] post[3] post[4] post[5] post[6] post[7] post[8]}
set row_names(north) {msg[6] msg[7] msg[8] post[9] post[10] post[11] post[12] post[13] post[14] post[15] post[16] post[17]}
set column_names {msg[3] msg[4] msg[5]}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_(post|msg)\\?\[(\d+)\\?\]} $name -> kind index]} {
    error "memory $name is not a post or msg column"
  }
  set key "$kind\[$index\]"
  set slot [lsearch -exact $column_names $key]
  if {$slot >= 0} {
    place_macro -macro_name $name -location [list 0 [lindex $column_y $slot]] -orientation MY
    $inst setPlacementStatus FIRM
    incr placed
    continue
  }
  foreach row {south north} {
    set slot [lsearch -exact $row_names($row) $key]
    if {$slot < 0} {
      continue
    }
    set x [expr {($slot / 2) * $pair_pitch}]
    if {$slot % 2} {
      set x [expr {$x + $macro_width + $channel}]
      set orientation R0
    } else {
      set orientation MY
    }
    place_macro -macro_name $name -location [list $x [set ${row}_y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed
  }
}
if {$placed != 27} {
  error "placed $placed of 27 memories"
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
# Logic placed between the memories of a row reaches the rest only by the
# vertical layers. A soft blockage over each row keeps the global placer to
# the region between the rows, and leaves the memory registers, which are
# held by the pins, and later repair buffers free to stand there.
set die_x [expr {round($width * 1000)}]
foreach row {south north} {
  set y [expr {round([set ${row}_y] * 1000)}]
  set blockage [odb::dbBlockage_create $block 0 [expr {max($y - $halo, 0)}] $die_x [expr {$y + round($macro_height * 1000) + $halo}]]
  $blockage setSoft
}

# ROWS AND TAPS
# A row is kept one site clear of the memory pins and two rows clear of the
# memory's south and north edges, where the M4 supply pins meet the straps.
tapcell -distance 25 -halo_width_x 0.54 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Every pin is on the east edge on M4, from south to north: ring, load bus,
# clocks and resets, return bus, test. The core clock stands at mid-edge
# where the top's clock trunk arrives, and the groups around it keep clear
# of the memory rows at both ends.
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
set y [expr {$clock_y - 3 * $pin_pitch - 2 * $group_gap - ([llength $ring] + [llength $load]) * $pin_pitch}]
set pin_y {}
foreach group [list $ring $load $clocks $return $test] {
  foreach name $group {
    set y [expr {$y + $pin_pitch}]
    dict set pin_y $name $y
  }
  set y [expr {$y + $group_gap}]
}
if {[dict size $pin_y] != [llength [$block getBTerms]]} {
  error "pins placed [dict size $pin_y] of [llength [$block getBTerms]]"
}
set pin_low [tcl::mathfunc::min {*}[dict values $pin_y]]
set pin_high [tcl::mathfunc::max {*}[dict values $pin_y]]
if {$pin_low < $south_y + $macro_height + 1 || $pin_high > $north_y - 1} {
  error "pins from $pin_low to $pin_high um reach the memory rows"
}
puts "pins from $pin_low to $pin_high um"
dict for {name y} $pin_y {
  place_pin -pin_name $name -layer M4 -location [list [expr {$width - 0.096}] $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# ROUTING LAYERS
set_routing_layers -signal M2-M5 -clock M2-M5

report_design_area
write_db $::env(OUT_DIR)/floorplan.odb
