// Smallest entry of a 16-entry vector and its lowest symbol, in the sorter's latency.
module ldpc_min_finder (
  input  logic        clk,
  input  logic [63:0] in_vector,    // entry x in [4x+3:4x]
  output logic [3:0]  out_symbol,
  output logic [3:0]  out_value
);

  logic [63:0] vector;
  logic [63:0] level_one;   // {symbol, value} of eight winners
  logic [31:0] level_two;
  logic [15:0] level_three;
  logic [7:0]  winner;

  // Compare two {symbol, value} pairs; the left one has the lower symbols, so
  // it wins a tie.
  function automatic logic [7:0] better(input logic [7:0] left, input logic [7:0] right);
    return (right[3:0] < left[3:0]) ? right : left;
  endfunction

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    vector <= in_vector;
  end

  // COMPARISON TREE
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level_one[8*i +: 8] = better({4'(2*i), vector[8*i +: 4]}, {4'(2*i + 1), vector[8*i + 4 +: 4]});
    end
    for (int i = 0; i < 4; i++) begin
      level_two[8*i +: 8] = better(level_one[16*i +: 8], level_one[16*i + 8 +: 8]);
    end
    for (int i = 0; i < 2; i++) begin
      level_three[8*i +: 8] = better(level_two[16*i +: 8], level_two[16*i + 8 +: 8]);
    end
    winner = better(level_three[7:0], level_three[15:8]);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_symbol <= winner[7:4];
    out_value  <= winner[3:0];
  end

endmodule
