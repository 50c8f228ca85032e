// Load bus register stage beside one engine's pins.
module ldpc_load_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         load_valid,
  input  logic         load_first,
  input  logic         load_channel,
  input  logic         load_bist_start,
  input  logic [127:0] head_data,      // channel 1 in [127:64], channel 0 in [63:0]
  input  logic [1:0]   head_last,
  input  logic [1:0]   head_soft,
  input  logic [6:0]   load_tag,
  output logic         ld_valid,
  output logic [63:0]  ld_data,
  output logic         ld_first,
  output logic         ld_last,
  output logic         ld_soft,
  output logic [6:0]   ld_tag,
  output logic         ld_bist_start
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_first <= 1'b0;
      ld_bist_start <= 1'b0;
    end else begin
      ld_valid <= load_valid;
      ld_first <= load_first;
      ld_bist_start <= load_bist_start;
    end
  end

  // BEAT
  // The beat registers are clocked only for a load beat, which keeps the
  // long engine wires quiet between codewords.
  logic gated_clk;

  ldpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load_valid),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ld_data <= load_channel ? head_data[127:64] : head_data[63:0];
    ld_last <= load_channel ? head_last[1] : head_last[0];
    ld_soft <= load_channel ? head_soft[1] : head_soft[0];
    ld_tag <= load_tag;
  end

endmodule
