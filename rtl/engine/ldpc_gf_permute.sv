// Permutation of a 16-entry vector: entry x of the output is entry (offset + coefficient * x) of the input.
module ldpc_gf_permute (
  input  logic [63:0] in_vector,
  input  logic [3:0]  offset,
  input  logic [3:0]  coefficient,   // nonzero
  output logic [63:0] out_vector
);

  // Multiplication by a nonzero coefficient alpha^k moves entry alpha^i to
  // alpha^(i+k), a rotation of the 15 nonzero entries in logarithm order.
  // Adding the offset is a butterfly on the four index bits. Both take four
  // levels of 2:1 multiplexers instead of a 16:1 multiplexer per entry.
  function automatic logic [3:0] times_alpha(input logic [3:0] symbol);
    return {symbol[2], symbol[1], symbol[0] ^ symbol[3], symbol[3]};
  endfunction

  function automatic logic [3:0] alpha_power(input int exponent);
    logic [3:0] power;
    power = 4'd1;
    for (int step = 0; step < exponent; step++) begin
      power = times_alpha(power);
    end
    return power;
  endfunction

  function automatic logic [3:0] logarithm(input logic [3:0] symbol);
    logic [3:0] power;
    logic [3:0] result;
    power = 4'd1;
    result = 4'd0;
    for (int exponent = 0; exponent < 15; exponent++) begin
      if (power == symbol) begin
        result = 4'(exponent);
      end
      power = times_alpha(power);
    end
    return result;
  endfunction

  logic [319:0] butterfly;     // 64 bits a level, level 0 is the input
  logic [59:0]  log_order;     // entry i is input entry alpha^i after the offset
  logic [299:0] rotation;      // 60 bits a level
  logic [3:0]   shift;

  // OFFSET
  assign butterfly[63:0] = in_vector;

  for (genvar level = 0; level < 4; level++) begin : g_butterfly
    for (genvar y = 0; y < 16; y++) begin : g_entry
      assign butterfly[64*(level+1) + 4*y +: 4] = offset[level] ? butterfly[64*level + 4*(y ^ (1 << level)) +: 4]
                                                                : butterfly[64*level + 4*y +: 4];
    end
  end

  // COEFFICIENT
  assign shift = logarithm(coefficient);

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      log_order[4*i +: 4] = butterfly[256 + 4*alpha_power(i) +: 4];
    end
  end

  assign rotation[59:0] = log_order;

  for (genvar level = 0; level < 4; level++) begin : g_rotation
    for (genvar i = 0; i < 15; i++) begin : g_entry
      assign rotation[60*(level+1) + 4*i +: 4] = shift[level] ? rotation[60*level + 4*((i + (1 << level)) % 15) +: 4]
                                                              : rotation[60*level + 4*i +: 4];
    end
  end

  // OUTPUT IN SYMBOL ORDER
  always_comb begin
    out_vector[3:0] = butterfly[259:256];
    for (int i = 0; i < 15; i++) begin
      out_vector[4*alpha_power(i) +: 4] = rotation[240 + 4*i +: 4];
    end
  end

endmodule
