// Return bus register stage beside one engine's pins.
module ldpc_return_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rt_valid,
  input  logic [63:0] rt_data,
  input  logic        rt_last,
  input  logic [15:0] rt_status,
  input  logic        rt_idle,
  input  logic        rt_bist_done,
  input  logic        rt_bist_fail,
  output logic        rt_credit,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic [15:0] beat_status,
  output logic        engine_idle,
  output logic        engine_bist_done,
  output logic        engine_bist_fail,
  input  logic        credit
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      engine_idle <= 1'b0;
      engine_bist_done <= 1'b0;
      engine_bist_fail <= 1'b0;
      rt_credit <= 1'b0;
    end else begin
      beat_valid <= rt_valid;
      engine_idle <= rt_idle;
      engine_bist_done <= rt_bist_done;
      engine_bist_fail <= rt_bist_fail;
      rt_credit <= credit;
    end
  end

  // BEAT
  always_ff @(posedge clk) begin
    beat_data <= rt_data;
    beat_last <= rt_last;
    beat_status <= rt_status;
  end

endmodule
