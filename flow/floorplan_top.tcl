source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef build/engine/ldpc_engine.lef
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/synth.v
link_design ldpc_decoder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The engines stand in two columns either side of the spine with a plain
# channel round the die. Channel, spine and gap are whole multiples of the
# site, row and M4/M5 grids (0.432 um across, 0.048 um up), so the engines'
# pins land on the top's tracks in both orientations.
set engine [[ord::get_db] findMaster ldpc_engine]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set edge 4.32
set spine 40.176
set gap 10.08
set width [expr {2 * $edge + 2 * $engine_width + $spine}]
set height [expr {2 * $edge + 2 * $engine_height + $gap}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.54 $width [expr {$height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# SCAN FLOPS
puts "scan flops: [replace_scan_flops $block scan_en]"

# ENGINES
# The west pair is placed as drawn and the east pair mirrored, so every
# engine's pin edge faces the spine with the same pin order from south to
# north.
set west_x $edge
set east_x [expr {$edge + $engine_width + $spine}]
set south_y $edge
set north_y [expr {$edge + $engine_height + $gap}]
set engine_places [dict create \
  u_engine_sw [list $west_x $south_y R0] \
  u_engine_nw [list $west_x $north_y R0] \
  u_engine_se [list $east_x $south_y MY] \
  u_engine_ne [list $east_x $north_y MY]]
dict for {name place} $engine_places {
  lassign $place x y orientation
  if {[$block findInst $name] eq "NULL"} {
    error "no engine $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard blockage of two rows round each engine keeps cells off its M4 pins.
set halo [expr {round(0.54 * $dbu)}]
dict for {name place} $engine_places {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, 0)}] [expr {max([$box yMin] - $halo, 0)}] \
    [expr {min([$box xMax] + $halo, round($width * $dbu))}] [expr {min([$box yMax] + $halo, round($height * $dbu))}]
}

# ROWS AND TAPS
tapcell -distance 25 -halo_width_x 0.54 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# South and north pins stand on every third M5 track and west pins on every
# second M4 track, in groups centred on the spine and on the central gap.
# The passing bus keeps its bit order from west to east at both ends, and
# the core clock enters at the spine centre between its two south halves.
proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_names {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# A row of pins along one edge, with an empty string for each gap slot and
# the slot at centre_index on the centre line. M4 and M5 tracks share the
# 0.048 um pitch from an offset of 0.012 um.
proc place_pin_row {slots layer edge centre centre_index pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  set start [expr {$centre - $centre_index * $pitch}]
  set index 0
  foreach name $slots {
    set along [expr {0.012 + round(($start + $index * $pitch - 0.012) / 0.048) * 0.048}]
    incr index
    if {$name eq ""} {
      continue
    }
    switch $edge {
      south { set location [list $along 0.096] ; set size {0.024 0.192} }
      north { set location [list $along [expr {$top - 0.096}]] ; set size {0.024 0.192} }
      west { set location [list 0.096 $along] ; set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set group_gap {"" "" "" ""}
set channel_0 [concat chan0_valid chan0_first chan0_last chan0_soft chan0_ready [bus_names chan0_data 0 63]]
set channel_1 [concat chan1_valid chan1_first chan1_last chan1_soft chan1_ready [bus_names chan1_data 0 63]]
set south [concat $channel_0 $group_gap [bus_names bm_wr_in 0 143] $group_gap clk $group_gap \
  [bus_names bm_wr_in 144 287] $group_gap $channel_1]
set north [concat dec_valid dec_ready dec_last [bus_names dec_data 0 31] $group_gap \
  [bus_names bm_wr_out 0 287] $group_gap [bus_names dec_data 32 63] [bus_names dec_status 0 15]]
set west [concat rst_n test_mode scan_en [port_names scan_in*] {"" ""} [port_names scan_out*] {"" ""} \
  ring_clk ring_rst_n ring_in_valid [port_names ring_in_data*] {"" ""} ring_out_valid [port_names ring_out_data*]]

place_pin_row $south M5 south [expr {$width / 2}] [lsearch -exact $south clk] 0.144
place_pin_row $north M5 north [expr {$width / 2}] [lsearch -exact $north {bm_wr_out[144]}] 0.144
place_pin_row $west M4 west [expr {$height / 2}] [expr {[llength $west] / 2}] 0.096

set unplaced {}
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins not placed: $unplaced"
}

# REGISTER GROUPS
# Flops whose data input or output is on a net, directly or behind one
# buffer or inverter. Scan enables and clocks don't count.
proc data_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] in {D Q QN}} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_flops {net} {
  set flops [data_flops $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend flops {*}[data_flops [$other getNet]]
      }
    }
  }
  return [lsort -unique $flops]
}

# REGISTER PLACEMENT
# Register stages are fixed by script before global placement. Each flop
# goes to the free site nearest its target, on the nearest row that has
# one within reach, searching toward the given side. The row segments and
# the taps and endcaps already on them are collected once.
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_free {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

proc place_near {inst target_x target_y side reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site_width $::site_width
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($target_x * $dbu)}]
  set target_y [expr {round($target_y * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set ys [lsort -integer -command [list apply {{target a b} {
    expr {abs($a - $target) - abs($b - $target)}
  }} $target_y] [dict keys $::row_segments]]
  foreach y [lrange $ys 0 40] {
    foreach segment [dict get $::row_segments $y] {
      lassign $segment low high orientation
      set first [expr {$low + (($target_x - $low) / $site_width) * $site_width}]
      for {set step 0} {$step * $site_width <= $reach} {incr step} {
        switch $side {
          east { set offsets [list $step] }
          west { set offsets [list [expr {-$step}]] }
          default { set offsets [list $step [expr {-$step}]] }
        }
        foreach offset $offsets {
          set x [expr {$first + $offset * $site_width}]
          if {$x >= $low && $x + $width <= $high && [site_free $y $x [expr {$x + $width}]]} {
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::taken $y [list $x [expr {$x + $width}]]
            return
          }
        }
      }
    }
  }
  error "no site for [$inst getName] near $target_x $target_y"
}

# PIPELINE STAGES BESIDE THE ENGINES
# Every flop on an engine's signal pin, on the top side, is fixed beside
# that pin, within 8 um of the engine edge. The engine gives half a period
# to the wire outside its pins, and this keeps that wire well inside the
# 20 um of the plan. Load and return beats then cross the spine between
# these registers and the stream and return buffers.
set strip 8.0
set spine_west [expr {$edge + $engine_width + 0.54}]
set spine_east [expr {$edge + $engine_width + $spine - 0.54}]
set pipe_count 0
dict for {name place} $engine_places {
  set inst [$block findInst $name]
  set side [expr {[lindex $place 2] eq "R0" ? "east" : "west"}]
  set x [expr {$side eq "east" ? $spine_west : $spine_east - 1.5}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk ring_clk}} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach flop [net_flops $net] {
      if {[$flop getPlacementStatus] ne "FIRM"} {
        place_near $flop $x $y $side $strip
        incr pipe_count
      }
    }
  }
}
puts "pipeline flops fixed: $pipe_count"

# PASSING BUS STAGES
# The two stages split the bus into three equal runs of about 104 um, one
# third of the die height each, so each run fits its 500 ps port budget or
# one cycle with a few repeaters. A stage is a block of columns across the
# middle of the spine, clear of the pipeline strips, filled column by column
# in bit order so that bit k stays west of bit k + 1 as at the pins.
set stage_one {}
foreach name [port_names bm_wr_in*] {
  lappend stage_one [net_flops [[$block findBTerm $name] getNet]]
}
set stage_two {}
foreach name [port_names bm_wr_out*] {
  lappend stage_two [net_flops [[$block findBTerm $name] getNet]]
}
set band_west [expr {$spine_west + $strip}]
set band_east [expr {$spine_east - $strip}]
set flop_width [expr {double([[[lindex $stage_one 0] getMaster] getWidth]) / $dbu}]
set columns [expr {int(($band_east - $band_west) / ($flop_width + 0.108))}]
set rows [expr {(288 + $columns - 1) / $columns}]
set column_pitch [expr {($band_east - $band_west) / $columns}]
foreach {stage fraction} [list $stage_one 1 $stage_two 2] {
  if {[llength $stage] != 288 || [llength [concat {*}$stage]] != 288} {
    error "passing bus stage of [llength [concat {*}$stage]] flops"
  }
  set bottom [expr {$height * $fraction / 3 - $rows * $::row_height / $dbu / 2}]
  set bit 0
  foreach flop [concat {*}$stage] {
    set x [expr {$band_west + ($bit / $rows) * $column_pitch}]
    set y [expr {$bottom + ($bit % $rows) * $::row_height / $dbu}]
    place_near $flop $x $y both $column_pitch
    incr bit
  }
}
puts "passing bus: $columns columns of $rows rows at one and two thirds of the height"

# ROUTING LAYERS
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

report_design_area
write_db $::env(OUT_DIR)/floorplan.odb
