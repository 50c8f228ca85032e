// Four best (symbol, value) pairs of a 16-entry vector, by value and then by symbol.
module ldpc_sorter (
  input  logic        clk,
  input  logic [63:0] in_vector,    // entry x in [4x+3:4x]
  output logic [15:0] out_symbols,  // best in [3:0]
  output logic [15:0] out_values
);

  // Saturating count of 0 to 4 as a thermometer code, bit n-1 set for a count of n or more.
  function automatic logic [3:0] add_counts(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] total;
    total[0] = left[0] | right[0];
    total[1] = left[1] | right[1] | (left[0] & right[0]);
    total[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
    total[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    return total;
  endfunction

  logic [63:0]  vector;
  logic [255:0] beaten;        // bit 16i + j set where entry j comes before entry i
  logic [511:0] count_pairs;   // thermometer counts, 4 bits each
  logic [255:0] count_quads;
  logic [127:0] count_octets;
  logic [63:0]  rank_count;
  logic [63:0]  rank_select;   // bit 16k + i set where entry i has rank k
  logic [15:0]  next_symbols;
  logic [15:0]  next_values;

  // INPUT REGISTER
  // The vector is registered on entry so that the mode multiplexer in front
  // of the sorter gets a whole cycle, and ranks and selection share the second.
  always_ff @(posedge clk) begin
    vector <= in_vector;
  end

  // PAIRWISE ORDER
  // Symbols are the entry numbers, so on equal values the lower entry wins.
  always_comb begin
    beaten = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          beaten[16*i + j] = vector[4*j +: 4] <= vector[4*i +: 4];
        end else if (j > i) begin
          beaten[16*i + j] = vector[4*j +: 4] < vector[4*i +: 4];
        end
      end
    end
  end

  // RANKS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 8; p++) begin
        count_pairs[32*i + 4*p +: 4] = add_counts({3'b000, beaten[16*i + 2*p]}, {3'b000, beaten[16*i + 2*p + 1]});
      end
      for (int p = 0; p < 4; p++) begin
        count_quads[16*i + 4*p +: 4] = add_counts(count_pairs[32*i + 8*p +: 4], count_pairs[32*i + 8*p + 4 +: 4]);
      end
      for (int p = 0; p < 2; p++) begin
        count_octets[8*i + 4*p +: 4] = add_counts(count_quads[16*i + 8*p +: 4], count_quads[16*i + 8*p + 4 +: 4]);
      end
      rank_count[4*i +: 4] = add_counts(count_octets[8*i +: 4], count_octets[8*i + 4 +: 4]);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rank_select[i]      = ~rank_count[4*i];
      rank_select[16 + i] = rank_count[4*i] & ~rank_count[4*i + 1];
      rank_select[32 + i] = rank_count[4*i + 1] & ~rank_count[4*i + 2];
      rank_select[48 + i] = rank_count[4*i + 2] & ~rank_count[4*i + 3];
    end
  end

  // SELECTION
  always_comb begin
    next_symbols = '0;
    next_values  = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (rank_select[16*k + i]) begin
          next_symbols[4*k +: 4] = next_symbols[4*k +: 4] | 4'(i);
          next_values[4*k +: 4]  = next_values[4*k +: 4] | vector[4*i +: 4];
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_symbols <= next_symbols;
    out_values  <= next_values;
  end

endmodule
