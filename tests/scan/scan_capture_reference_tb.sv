`timescale 1ns/10ps

module scan_capture_reference_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic              clk;
  logic              ring_clk;
  wire  [CHAINS-1:0] scan_out;
  int                dump;
  string             preset_file;
  string             reference_file;

  // DESIGN
  // The synthesized netlist, before scan insertion, with the same functional
  // inputs as the design under test.
  `SCAN_TOP dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (1'b0),
    .test_mode (1'b1),
    .scan_in   ({CHAINS{1'b0}}),
    .scan_out  (scan_out)
`include "scan_inputs.svh"
  );

  // PRESET
  // One edge of both clocks with the flops' data forced loads the chain
  // values. test_mode holds every clock gate open, and a flop that misses
  // the edge shows in the preset dump.
  initial begin
    if (!$value$plusargs("preset=%s", preset_file) || !$value$plusargs("reference=%s", reference_file)) begin
      $display("FAIL: +preset and +reference files are needed");
      $finish;
    end
    clk = 1'b0;
    ring_clk = 1'b0;
`include "preset_force.svh"
    #1;
    clk = 1'b1;
    ring_clk = 1'b1;
    #1;
    clk = 1'b0;
    ring_clk = 1'b0;
    #1;
`include "preset_release.svh"
    #2;
    dump = $fopen(preset_file, "w");
`include "reference_dump.svh"
    $fclose(dump);

    // CAPTURE
    // Both clocks rise together, as in the capture cycle of the design
    // under test.
    clk = 1'b1;
    ring_clk = 1'b1;
    #2;
    dump = $fopen(reference_file, "w");
`include "reference_dump.svh"
    $fclose(dump);
    $display("SCAN CAPTURE REFERENCE DONE");
    $finish;
  end

endmodule
