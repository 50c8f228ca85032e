// Buffer manager write bus across the spine through two register stages.
module ldpc_passing_bus (
  input  logic         clk,
  input  logic [287:0] bm_wr_in,
  output logic [287:0] bm_wr_out
);

  logic [287:0] stage_one_reg;   // one third of the spine height
  logic [287:0] stage_two_reg;   // two thirds of the spine height

  always_ff @(posedge clk) begin
    stage_one_reg <= bm_wr_in;
    stage_two_reg <= stage_one_reg;
  end

  assign bm_wr_out = stage_two_reg;

endmodule
