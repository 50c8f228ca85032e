set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]

# Liberty files of one corner (SS, FF or TT), all three thresholds and the
# memory. The memory has a typical view only and is read at every corner.
proc corner_libs {corner} {
  set lib_dir $::platform/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend libs $lib_dir/fakeregfile_128x64.lib
  return $libs
}

# Cells kept out of placement, repair and the clock tree. Scan flops,
# clock gates and latches come only from the netlist and the scan script.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# The slow corner for setup and the fast one for hold, each with its own
# Liberty and the block views of the level.
proc read_corners {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] [block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc block_libs {corner} {
  set libs {}
  foreach lib $::env(BLOCK_LIBS) {
    lappend libs [string map {_SS.lib _} $lib]${corner}.lib
  }
  return $libs
}

# The flow times the functional and BIST requests to the memories together,
# and leaves the test controls free so that shift paths and scan_en's paths
# get hold repair. The controls change only at shift's 100 MHz, so their
# setup is cut here. Sign-off's shift mode times scan_en in full, and holds
# it at 0 in func and bist. test_mode is set before a test and held by case
# analysis in every mode, so its own paths are timed in none.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_DIR)/$::env(TOP)_func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  foreach pin [get_pins -quiet bist_busy_reg/QN] {
    unset_case_analysis $pin
  }

  # With scan_en free, the lockup latches' paths between ring_clk and clk
  # would be timed at the functional clocks' arbitrary phase. Only shift
  # times them, with both clocks at 100 MHz.
  set lockups [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockups]} {
    set_false_path -through $lockups
  }
}

# Every signal port but the clocks gets a buffer of its own at the pin,
# unless one is there already: an input whose loads are all buffers, or an
# output driven by a buffer.
proc buffer_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk} || $direction ni {INPUT OUTPUT}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffered 1
    set loads 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$direction eq "INPUT" || [$iterm isOutputSignal]} {
        incr loads
        if {![string match BUF* [$master getName]]} {
          set buffered 0
        }
      }
    }
    if {$buffered && $loads} {
      continue
    }
    set box [$bterm getBBox]
    regsub -all {[^A-Za-z0-9]+} $name _ plain_name
    set plain_name [string trim $plain_name _]
    if {$direction eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name port_buffer_$plain_name -net_name port_net_$plain_name
    } else {
      # insert_buffer would move the driver's other loads behind the buffer
      # too, so the output's buffer is put in by hand. The port keeps its
      # net, which carries the port's name in the netlist, and the driver
      # and its other loads move to a new net.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_$plain_name]
      set inner_net [odb::dbNet_create $block port_net_$plain_name]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  return $count
}

# Layers and their reserve for every global route, the ECO's incremental
# one included, so that its guides match the first route's. M2 and M3 keep
# more in reserve for pin access, M4 and up carry no pins.
proc global_route_layers {} {
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.1
}
