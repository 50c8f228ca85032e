// Core reset synchronizer with registered resets for the top logic and each engine.
module ldpc_reset_sync (
  input  logic       clk,
  input  logic       rst_n,          // pin, asserted asynchronously
  output logic       top_rst_n,
  output logic [3:0] engine_rst_n    // engine number order
);

  logic sync_stage_one;
  logic sync_stage_two;

  // SYNCHRONIZER
  // These two flops are the only ones with an asynchronous reset, so that the
  // assertion reaches the core without a running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage_one <= 1'b0;
      sync_stage_two <= 1'b0;
    end else begin
      sync_stage_one <= 1'b1;
      sync_stage_two <= sync_stage_one;
    end
  end

  // REGISTERED RESETS
  // The five registers are equal in logic, and synthesis must keep them apart
  // so that each engine's register can be placed beside its pins.
  logic top_reset_reg;

  always_ff @(posedge clk) begin
    top_reset_reg <= sync_stage_two;
  end

  assign top_rst_n = top_reset_reg;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic engine_reset_reg;

    always_ff @(posedge clk) begin
      engine_reset_reg <= sync_stage_two;
    end

    assign engine_rst_n[engine] = engine_reset_reg;
  end

endmodule
