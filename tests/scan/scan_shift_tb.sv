`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN = 256;        // bits compared per chain
  localparam real PERIOD = 10.0;       // shift at 100 MHz

  logic              clk;
  logic              ring_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // In shift every scan flop takes its scan input, so the functional inputs
  // are left open. The capture build drives them with the reference's values.
  `SCAN_TOP dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
`ifdef SCAN_CAPTURE
`include "scan_inputs.svh"
`endif
  );

  // EXPECTED CHAINS
  // One word per chain from the netlist trace: bit 0 is the inversion from
  // scan_in to scan_out, the bits above it the number of flops.
  logic [31:0] expected [0:CHAINS-1];
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          longest;
  string       expect_file;

  initial begin
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("FAIL: no +expect file");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected[k] = 'x;
    end
    $readmemh(expect_file, expected);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(expected[k])) begin
        $display("FAIL: chain %0d has no expected length", k);
        $finish;
      end
      length[k] = expected[k] >> 1;
      invert[k] = expected[k][0];
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  end

  // CLOCKS
  // Both clocks run at the shift rate, clk rising first at one period.
  // +ring_skew=NS moves ring_clk against clk, so that a missing lockup latch
  // at a change of clock shows up as a lost or doubled bit.
  real ring_skew;

  initial begin
    clk = 1'b0;
    #(PERIOD);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    if (!$value$plusargs("ring_skew=%f", ring_skew)) begin
      ring_skew = 0.0;
    end
    ring_clk = 1'b0;
    #(PERIOD + ring_skew);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD / 2);
      ring_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // PATTERN
  // Bit i of chain k, a hashed sequence that no shift of a few cycles can
  // match by chance.
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] value;
    value = (chain + 1) * 32'h9e3779b1 ^ index * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a2d39;
    return ^value[31:16];
  endfunction

  // SHIFT AND COMPARE
  // Bit i enters before clock edge i, so with a chain of n flops it leaves
  // scan_out between edges i + n - 1 and i + n. Both are sampled at the
  // falling edge of clk, away from either clock's rising edge.
  int  edges;
  int  errors [CHAINS];
  int  checked [CHAINS];
  int  first_error [CHAINS];
  int  failed;
  logic seen;

  initial begin
    scan_en = 1'b1;
    #0;
    if ($test$plusargs("load=")) begin
      capture();
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern(k, 1);
      errors[k] = 0;
      checked[k] = 0;
      first_error[k] = -1;
    end
    edges = 0;
    while (edges < longest + PATTERN) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k] && edges < length[k] + PATTERN) begin
          seen = scan_out[k];
          checked[k]++;
          if ($isunknown(seen) || seen !== (pattern(k, edges - length[k] + 1) ^ invert[k])) begin
            if (errors[k] == 0) begin
              first_error[k] = edges;
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern(k, edges + 1);
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && checked[k] == PATTERN) begin
        $display("chain %0d length %0d %s PASS", k, length[k], invert[k] ? "inverted" : "true");
      end else begin
        $display("chain %0d length %0d %s FAIL %0d of %0d bits wrong, first after edge %0d",
                 k, length[k], invert[k] ? "inverted" : "true", errors[k], checked[k], first_error[k]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // CAPTURE
  // +load=FILE gives the scan_in word of each shift edge. After the load one
  // clock edge with scan_en low captures, and every chain is shifted out
  // into +unload=FILE, one word per falling edge of clk. Both clocks must
  // rise together (+ring_skew=0), as in the reference.
  localparam int MAX_EDGES = 4096;

  logic [CHAINS-1:0] load [0:MAX_EDGES-1];
  logic [CHAINS-1:0] last_word;
  string             load_file;
  string             unload_file;
  int                unload;

  task automatic capture();
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("unload=%s", unload_file)) begin
      $display("FAIL: +load and +unload files are needed");
      return;
    end
    if (ring_skew != 0.0 || longest > MAX_EDGES) begin
      $display("FAIL: capture needs +ring_skew=0 and chains of at most %0d flops", MAX_EDGES);
      return;
    end
    for (int e = 0; e < MAX_EDGES; e++) begin
      load[e] = 'x;
    end
    $readmemb(load_file, load);

    // Icarus returns 1 from $isunknown on an array word with a computed
    // index, so the word is copied first.
    last_word = load[longest - 1];
    if ($isunknown(last_word)) begin
      $display("FAIL: %s holds fewer than %0d words", load_file, longest);
      return;
    end

    scan_in = load[0];
    for (int e = 1; e <= longest; e++) begin
      @(posedge clk);
      @(negedge clk);
      scan_in = e < longest ? load[e] : '0;
    end

    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;

    unload = $fopen(unload_file, "w");
    for (int p = 0; p < longest; p++) begin
      if (p > 0) begin
        @(posedge clk);
        @(negedge clk);
      end
      $fdisplay(unload, "%b", scan_out);
    end
    $fclose(unload);
    $display("SCAN CAPTURE UNLOAD %0d edges", longest);
  endtask

endmodule
