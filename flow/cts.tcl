source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $::env(OUT_DIR)/resize.odb
read_corners
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/rc.tcl
read_flow_constraints
set_dont_use $dont_use_cells

# MEMORY CLOCK PINS
# The memories leave the clock net while the registers' tree is built.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories $inst
    foreach pin_name {rclk wclk} {
      [$inst findITerm $pin_name] disconnect
    }
  }
}

# BLOCK CLOCK PINS
# At the top the engines' clk pins leave the clock net too, so that the tree
# builder does not balance the top's registers against each engine's
# latest internal register.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    lappend blocks $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run. The top's
# leaves are smaller, since its lockup latches and port registers stand
# apart and a 20-sink leaf left 109 clock pins over the slew limit.
if {$::env(TOP) eq "ldpc_decoder"} {
  set cluster_size 10
  set cluster_diameter 25
} else {
  set cluster_size 20
  set cluster_diameter 40
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -dont_use_dummy_load \
  -repair_clock_nets

# LEAF BUFFERS AT THEIR SINKS
# The tree builder moves a buffer that would stand on a macro to the nearest
# free site, which at the top can be the gap between two engines: a leaf of
# 13 ring-clock registers in the spine was driven from 130 um away, and 82
# ring-clock pins read 209 ps of slew at TT (run first_full_pass). A leaf
# buffer more than 20 um from the centre of its registers is put at that
# centre, and legalized with the rest below.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {![llength $sinks] || [lsearch -not -glob [lmap sink $sinks {[$sink getMaster] isSequential}] 1] >= 0} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > 20000} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "leaf buffers moved to their registers: $moved"

# RING CLOCK LEAVES
# At the top the tree's long-wire repair joined the ring registers beside
# u_engine_sw and the ring master's synchronizers 70 um apart on one leaf
# (135.3 ps of clock slew at TT, run engine_floorplan_route). Every ring
# leaf wider than 30 um is split into groups of at most 25 um, each with a
# buffer of its own at the group's centre.
if {$::env(TOP) eq "ldpc_decoder"} {
  source $::env(FLOW_DIR)/cts_ring.tcl
  puts "ring clock leaves split: [split_clock_leaves ring_clk 25 30]"
}

# MEMORY CLOCK TAPS
# Each memory gets a buffer beside its clock pins, fed from the nearest
# second-level branch of the tree, four levels above the pin registers. The
# memories are then clocked about 40 ps ahead of their pin registers at FF
# and meet their 50 ps of input hold without buffer chains.
set branches {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_2_*_clk_regs [$inst getName]]} {
    lappend branches $inst
  }
}
if {[llength $memories] && ![llength $branches]} {
  error "no second-level clock branches found"
}
set ::tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach memory $memories {
  set pin_box [[$memory findITerm rclk] getBBox]
  set memory_box [$memory getBBox]
  if {[$pin_box xMin] < ([$memory_box xMin] + [$memory_box xMax]) / 2} {
    set x [expr {[$memory_box xMin] - 2000}]
  } else {
    set x [expr {[$memory_box xMax] + 1000}]
  }
  set y [$pin_box yMin]
  set nearest ""
  set best 1e12
  foreach branch $branches {
    lassign [$branch getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $branch
    }
  }
  set tap [odb::dbInst_create $block $::tap_master "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$tap findITerm A] connect [[$nearest findITerm Y] getNet]
  [$tap findITerm Y] connect $net
  foreach pin_name {rclk wclk} {
    [$memory findITerm $pin_name] connect $net
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  incr index
}
global_connect

# CLOCK WIRE LENGTH
# In the engine the global router detours clock nets around the memory
# rows, since the bands between them are full, and a net's wire delay grows
# with the square of its length: the 110 um net from the clock port to the
# register tree's root read 474 ps of slew at global route, and hold -189.7
# ps at FF (run engine_clock_detour). The engine's clock nets are cut to
# 40 um with the tree's own buffers, after the memory taps and ahead of
# timing repair, which then sees the new buffers. At the top the leaf moves
# and the split ring leaves left a 150 um net between two ring-clock
# buffers, whose far buffer took 330 ps of input slew and clocked its 17
# registers 112 ps after the others at FF (hold -10.2 ps, run engine_eco),
# so the top's clock nets are cut too. Its engine trunk, built below, is
# balanced by the delay line.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ni $clock_buffers} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_clock_nets -max_wire_length 40
unset_dont_use $other_buffers
set_dont_use $dont_use_cells

# ENGINE CLOCK TRUNK
# The engines' clk pins are fed ahead of the registers' tree by a trunk of
# their own up the spine: a buffer at the clock port, one at the middle of
# the spine, one level with each pair of engine pins, and a buffer beside
# each pin, so the four copies see equal wire. A delay line between the
# clock port and the registers' tree then sets the top's registers late by
# as much as the engines' hold on paths into them needs, one stage at a
# time while paths out of the engines keep more hold margin than paths into
# them, at the worse of SS and FF each.
proc worst_hold {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Hold into and out of the engines, the worse of the two corners each, since
# the engines' views give each corner its own insertion delay and the top's
# spine scales differently from it.
proc block_hold {} {
  estimate_parasitics -placement
  set inputs [get_pins -of_objects [get_cells u_engine_*] -filter "direction==input && name!~ring* && name!~scan*"]
  set outputs [get_pins -of_objects [get_cells u_engine_*] -filter "direction==output && name!~ring* && name!~scan*"]
  set into 1e9
  set out_of 1e9
  foreach corner {SS FF} {
    set corner_into [worst_hold [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 20]]
    set corner_out [worst_hold [find_timing_paths -path_delay min -corner $corner -from $outputs -group_path_count 20]]
    puts "  $corner: into [format %.1f $corner_into] ps, out of [format %.1f $corner_out] ps"
    set into [expr {min($into, $corner_into)}]
    set out_of [expr {min($out_of, $corner_out)}]
  }
  return [list $into $out_of]
}

proc clock_buffer {name driver x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::tap_master $name]
  set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

if {[llength $blocks]} {
  set port_net [[$block findBTerm clk] getNet]
  set tree_loads [$port_net getITerms]
  set port_box [[$block findBTerm clk] getBBox]
  set spine_x [$port_box xMin]
  set pin_y {}
  foreach engine $blocks {
    lappend pin_y [[[$engine findITerm clk] getBBox] yMin]
  }
  set south_y [tcl::mathfunc::min {*}$pin_y]
  set north_y [tcl::mathfunc::max {*}$pin_y]
  set middle_y [expr {($south_y + $north_y) / 2}]

  set port_trunk [clock_buffer clkbuf_spine_port $port_net $spine_x 3000]
  set middle [clock_buffer clkbuf_spine_middle $port_trunk $spine_x $middle_y]
  set south [clock_buffer clkbuf_spine_south $middle $spine_x $south_y]
  set north [clock_buffer clkbuf_spine_north $middle $spine_x $north_y]
  foreach engine $blocks {
    set pin_box [[$engine findITerm clk] getBBox]
    set engine_box [$engine getBBox]
    if {[$pin_box xMin] < ([$engine_box xMin] + [$engine_box xMax]) / 2} {
      set x [expr {[$engine_box xMin] - 3000}]
    } else {
      set x [expr {[$engine_box xMax] + 2000}]
    }
    set feed [expr {[$pin_box yMin] == $south_y ? $south : $north}]
    set net [clock_buffer "clkbuf_[$engine getName]" $feed $x [$pin_box yMin]]
    [$engine findITerm clk] connect $net
  }
  global_connect

  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  lassign [block_hold] into out_of
  puts "engine hold, worse corner, with no delay line: into [format %.1f $into] ps, out of [format %.1f $out_of] ps"

  set previous $port_net
  set stages 0
  while {$into < $out_of && $stages < 24} {
    set net [clock_buffer "clkbuf_delay_$stages" $previous $spine_x [expr {6000 + 1500 * $stages}]]
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $net
    }
    set previous $net
    incr stages
    lassign [block_hold] into out_of
    puts "delay line of $stages stages: engine hold, worse corner, into [format %.1f $into] ps, out of [format %.1f $out_of] ps"
  }
  global_connect
}

# GATED BRANCHES
# The tree builder feeds the syndrome's clock gates from near the root, so
# the ring registers behind them were clocked about 120 ps before the rest
# (run engine_floorplan_route), which cost setup into the ring and hold
# buffers on the scan paths out of it. Buffers in front of each gate's
# clock pin bring the mean arrival of its registers to within 10 ps of the
# free registers' mean.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers [$inst getName]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend registers {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance_clock_gates {} {
  set block [ord::get_db_block]
  set gated {}
  set gates [get_cells * -filter "ref_name =~ ICG*"]
  # Escaped names differ between the database and the timer at the top, so
  # cells are matched through their database objects.
  set sta_cells {}
  foreach cell [get_cells *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set gate_insts {}
  foreach gate $gates {
    set inst [sta::sta_to_db_inst $gate]
    dict set gate_insts [$inst getName] $inst
    set net [[$inst findITerm GCLK] getNet]
    dict set gated [$inst getName] [lmap name [gated_registers $net] {get_pins -of_objects [dict get $sta_cells $name] -filter "lib_pin_name==CLK"}]
  }
  set free {}
  set gated_names {}
  dict for {gate pins} $gated {
    foreach pin $pins {
      dict set gated_names [get_full_name $pin] 1
    }
  }
  foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock clk] -filter "name==CLK"] {
    if {![dict exists $gated_names [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $free]
  dict for {gate pins} $gated {
    if {![llength $pins]} {
      continue
    }
    set stages 0
    set gap [expr {$target - [mean_arrival $pins]}]
    puts "clock gate $gate: [llength $pins] registers, [format %.1f $gap] ps before the free registers"
    while {$gap > 10 && $stages < 16} {
      set inst [dict get $gate_insts $gate]
      set clock_pin [get_pins -of_objects [dict get $sta_cells $gate] -filter "lib_pin_name==CLK"]
      set location [[$inst findITerm CLK] getAvgXY]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
        -location [list [expr {[lindex $location 1] / 1000.0}] [expr {[lindex $location 2] / 1000.0}]] \
        -buffer_name clkbuf_gate_${stages}_[regsub -all {[^A-Za-z0-9]+} $gate _] \
        -net_name clknet_gate_${stages}_[regsub -all {[^A-Za-z0-9]+} $gate _]
      incr stages
      estimate_parasitics -placement
      set gap [expr {$target - [mean_arrival $pins]}]
      puts "  $stages buffers: [format %.1f $gap] ps"
    }
  }
}

if {[llength [get_cells -quiet * -filter "ref_name =~ ICG*"]]} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  balance_clock_gates
}

# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree, so neighbours in a
# chain sat on different leaves and took hold buffers on their scan inputs.
# Each chain keeps its flops, ends and lockup latches.
if {$::env(TOP) eq "ldpc_engine"} {
  lassign [reorder_chains_by_leaf $block] before after removed
  puts "scan pairs on different clock leaves: $before before reordering, $after after, $removed scan buffers removed"
}

# TIMING AFTER THE TREE
# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(OUT_DIR)/cts_latency.rpt
write_db $::env(OUT_DIR)/cts_tree.odb

repair_timing -hold -hold_margin 15 -setup_margin 0
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect
write_db $::env(OUT_DIR)/cts.odb
