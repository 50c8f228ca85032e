# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift opens every clock gate and leaves scan_en free, so that its paths to
# the SE pins are timed with the shift and capture paths, at 100 MHz.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
# Shift runs at 100 MHz and gives every port 4 ns outside.
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n engine_id* ld_* rt_credit scan_en test_mode scan_in*}]
set core_outputs [get_ports -filter "direction==output" {rt_* scan_out*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# The first stages of the synchronizers, and the registers that a
# synchronized handshake loads from the other domain (the core copies of the
# limits, and the ring copy of the BIST result), are found by name among each
# clock's registers.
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
set core_crossings [crossing_pins clk {*stage1_reg *fast_limit*_reg *min_max_limit*_reg}]
set ring_crossings [crossing_pins ring_clk {*stage1_reg *bist_result*_reg}]

# Each crossing must settle within one core period, the least time from the
# data's change to the capture that it qualifies. Hold has no meaning
# between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_crossings
set_false_path -hold -from [get_clocks ring_clk] -to $core_crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_crossings
set_false_path -hold -from [get_clocks clk] -to $ring_crossings
