# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Memory BIST runs at speed inside the engines with both test controls low.
# The top's own paths are those of functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories sit inside the engines and have a typical view only. They are
# loaded here only when the engine netlists are timed flat with the top.
set memory_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $memory_cells]} {
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late 1.10 -cell_delay $memory_cells
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# CHANNEL STREAMS
set channel_inputs [get_ports -filter "direction==input" chan*]
set channel_outputs [get_ports chan*_ready]
set_input_delay {*}$core_outside -max 400 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 550 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# CORRECTED STREAM
set corrected_outputs [get_ports -filter "direction==output" dec_*]
set_input_delay {*}$core_outside -max 400 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 550 $corrected_outputs
set_output_delay {*}$core_outside -min 0 $corrected_outputs

# PASSING BUS
set_input_delay {*}$core_outside -max 500 [get_ports bm_wr_in*]
set_input_delay {*}$core_outside -min 0 [get_ports bm_wr_in*]
set_output_delay {*}$core_outside -max 500 [get_ports bm_wr_out*]
set_output_delay {*}$core_outside -min 0 [get_ports bm_wr_out*]

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max 400 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RING
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# CORE RESET
# rst_n is asserted asynchronously and reaches only the reset synchronizer.
# It arrives unclocked, its spread to the two synchronizer flops is bounded
# by one core period, and removal has no meaning for an input without a
# clock.
set_input_delay 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The first stages of the synchronizers, and the registers that a
# synchronized handshake loads from the other domain (the core copy of the
# dispatch hold, and the ring copy of each engine's BIST fail), are found by
# name among each clock's registers. Each crossing must settle within one
# core period, the least time from the data's change to the capture that it
# qualifies. Hold has no meaning between the asynchronous clocks.
proc crossing_pins {clock patterns} {
  set pins {}
  foreach register [all_registers -clock $clock] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $register]]} {
        lappend pins [get_pins -of_objects $register -filter "lib_pin_name==D"]
      }
    }
  }
  if {![llength $pins]} {
    error "no crossing registers on $clock"
  }
  return $pins
}
set core_crossings [crossing_pins clk {*stage1_reg *dispatch_hold*_reg}]
set ring_crossings [crossing_pins ring_clk {*stage1_reg *status_fail*_reg}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_crossings
set_false_path -hold -from [get_clocks ring_clk] -to $core_crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_crossings
set_false_path -hold -from [get_clocks clk] -to $ring_crossings

# SCAN LOCKUPS
# Lockup latches pass chain 0 from the ring flops to the core flops, and
# each chain from the top's core flops into its engine, where chain 3 starts
# on ring flops. With scan_en held at 0 the next flop takes D and ignores its
# scan input, so the paths from the latches to the other clock carry nothing
# here. They are bounded by the shift period, their only use, and their hold
# checks are cut like those of any crossing. The shift mode times them, with
# both clocks at 100 MHz. The latches exist once the flow has stitched the
# chains.
set ring_lockups [get_cells -quiet scan_lockup_ring]
set core_lockups [get_cells -quiet scan_lockup_*]
if {[llength $ring_lockups]} {
  set core_lockups [lsearch -all -inline -not -exact $core_lockups [lindex $ring_lockups 0]]
  set_max_delay 10000 -ignore_clock_latency -from $ring_lockups -to [get_clocks clk]
  set_false_path -hold -from $ring_lockups -to [get_clocks clk]
}
# The engines' timing views have no arcs from scan_in (they are written
# with scan_in held at 0), so the core lockups' paths into the engines
# exist only where the engines are linked as netlists, in flat timing.
if {[llength $core_lockups] && [llength [get_cells -quiet u_engine_sw/*]]} {
  set_max_delay 10000 -ignore_clock_latency -from $core_lockups -to [get_clocks ring_clk]
  set_false_path -hold -from $core_lockups -to [get_clocks ring_clk]
  # The core lockups' paths to clk are inside one clock: each latch opens
  # on the falling edge and feeds one engine scan input, a half-cycle path
  # that the top's later clock (about 150 ps behind the engines' registers,
  # from the delay line that balances hold across the boundary) misses by
  # up to 10 ps. With scan_en at 0 it carries nothing: the latches reach
  # only the engines' scan_in pins, the engines' scan_en is this port, and
  # each engine scan input reaches only scan flops' SI pins, whose SE is the
  # engine's scan_en. tests/scan/scan_in_proof.py proves this on the final
  # netlists (make scan-in-proof). Setup is cut here; hold stays timed, and
  # the shift mode times both.
  set_false_path -setup -from $core_lockups -to [get_clocks clk]
}
