// Code constants, sizes and GF(16) arithmetic shared by the engine and the top.
package ldpc_pkg;

  // SIZES
  localparam int LANES       = 2;
  localparam int COLUMNS     = 18;
  localparam int ROWS        = 128;
  localparam int HARD_BEATS  = 144;
  localparam int SOFT_BEATS  = 288;
  localparam int SLOT        = 18;
  localparam int WRITE_SLOTS = 2;    // min-max write delay, in slots
  localparam int SRAM_READ_LATENCY = 3;
  localparam int SORT_LATENCY = 2;
  localparam int LANE_LATENCY = SLOT * WRITE_SLOTS - SRAM_READ_LATENCY;
  localparam int FAST_SPACING = 8;   // fast-mode syndrome latency bound, in steps

  // CODE TABLE
  // Shifts and coefficients of the two layers, by column, as in the
  // specification's table. Functions keep the table readable by every
  // simulator that the project uses.
  function automatic logic [6:0] code_shift(input logic layer, input logic [4:0] column);
    logic [6:0] result;
    result = '0;
    case ({layer, column})
      {1'b0, 5'd0}: result = 7'd21;
      {1'b0, 5'd1}: result = 7'd92;
      {1'b0, 5'd2}: result = 7'd1;
      {1'b0, 5'd3}: result = 7'd57;
      {1'b0, 5'd4}: result = 7'd112;
      {1'b0, 5'd5}: result = 7'd77;
      {1'b0, 5'd6}: result = 7'd8;
      {1'b0, 5'd7}: result = 7'd29;
      {1'b0, 5'd8}: result = 7'd98;
      {1'b0, 5'd9}: result = 7'd64;
      {1'b0, 5'd10}: result = 7'd49;
      {1'b0, 5'd11}: result = 7'd119;
      {1'b0, 5'd12}: result = 7'd42;
      {1'b0, 5'd13}: result = 7'd70;
      {1'b0, 5'd14}: result = 7'd85;
      {1'b0, 5'd15}: result = 7'd35;
      {1'b0, 5'd16}: result = 7'd15;
      {1'b0, 5'd17}: result = 7'd105;
      {1'b1, 5'd0}: result = 7'd119;
      {1'b1, 5'd1}: result = 7'd92;
      {1'b1, 5'd2}: result = 7'd50;
      {1'b1, 5'd3}: result = 7'd29;
      {1'b1, 5'd4}: result = 7'd56;
      {1'b1, 5'd5}: result = 7'd113;
      {1'b1, 5'd6}: result = 7'd63;
      {1'b1, 5'd7}: result = 7'd98;
      {1'b1, 5'd8}: result = 7'd35;
      {1'b1, 5'd9}: result = 7'd14;
      {1'b1, 5'd10}: result = 7'd71;
      {1'b1, 5'd11}: result = 7'd85;
      {1'b1, 5'd12}: result = 7'd77;
      {1'b1, 5'd13}: result = 7'd22;
      {1'b1, 5'd14}: result = 7'd105;
      {1'b1, 5'd15}: result = 7'd8;
      {1'b1, 5'd16}: result = 7'd43;
      {1'b1, 5'd17}: result = 7'd0;
      default: result = '0;
    endcase
    return result;
  endfunction

  function automatic logic [3:0] code_coef(input logic layer, input logic [4:0] column);
    logic [3:0] result;
    result = 4'd1;
    case ({layer, column})
      {1'b0, 5'd0}: result = 4'd11;
      {1'b0, 5'd1}: result = 4'd12;
      {1'b0, 5'd2}: result = 4'd12;
      {1'b0, 5'd3}: result = 4'd12;
      {1'b0, 5'd4}: result = 4'd6;
      {1'b0, 5'd5}: result = 4'd1;
      {1'b0, 5'd6}: result = 4'd3;
      {1'b0, 5'd7}: result = 4'd6;
      {1'b0, 5'd8}: result = 4'd1;
      {1'b0, 5'd9}: result = 4'd12;
      {1'b0, 5'd10}: result = 4'd15;
      {1'b0, 5'd11}: result = 4'd3;
      {1'b0, 5'd12}: result = 4'd8;
      {1'b0, 5'd13}: result = 4'd11;
      {1'b0, 5'd14}: result = 4'd3;
      {1'b0, 5'd15}: result = 4'd9;
      {1'b0, 5'd16}: result = 4'd5;
      {1'b0, 5'd17}: result = 4'd12;
      {1'b1, 5'd0}: result = 4'd3;
      {1'b1, 5'd1}: result = 4'd3;
      {1'b1, 5'd2}: result = 4'd3;
      {1'b1, 5'd3}: result = 4'd10;
      {1'b1, 5'd4}: result = 4'd9;
      {1'b1, 5'd5}: result = 4'd10;
      {1'b1, 5'd6}: result = 4'd3;
      {1'b1, 5'd7}: result = 4'd7;
      {1'b1, 5'd8}: result = 4'd4;
      {1'b1, 5'd9}: result = 4'd12;
      {1'b1, 5'd10}: result = 4'd15;
      {1'b1, 5'd11}: result = 4'd4;
      {1'b1, 5'd12}: result = 4'd14;
      {1'b1, 5'd13}: result = 4'd13;
      {1'b1, 5'd14}: result = 4'd7;
      {1'b1, 5'd15}: result = 4'd4;
      {1'b1, 5'd16}: result = 4'd1;
      {1'b1, 5'd17}: result = 4'd12;
      default: result = 4'd1;
    endcase
    return result;
  endfunction

  // STATUS FIELDS
  localparam int STATUS_FAIL      = 15;
  localparam int STATUS_ITER_LSB  = 10;
  localparam int STATUS_MODE      = 9;
  localparam int STATUS_ENGINE_LSB = 7;
  localparam int STATUS_SEQ_LSB   = 1;
  localparam int STATUS_CHANNEL   = 0;

  // RESIDUE MOD 18
  // For values below 54 (a column index plus a lane offset, both below 32),
  // by compare and subtract, so that no divider is elaborated.
  function automatic logic [4:0] mod18(input logic [5:0] value);
    if (value >= 6'd36) begin
      return 5'(value - 6'd36);
    end else if (value >= 6'd18) begin
      return 5'(value - 6'd18);
    end
    return 5'(value);
  endfunction

  // GF(16) ARITHMETIC
  // Field polynomial x^4 + x + 1.
  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ (7'(a) << bit_index);
      end
    end
    for (int degree = 6; degree >= 4; degree--) begin
      if (product[degree]) begin
        product = product ^ (7'b0010011 << (degree - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf_inv(input logic [3:0] a);
    logic [3:0] result;
    result = '0;
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (gf_mul(a, 4'(candidate)) == 4'd1) begin
        result = 4'(candidate);
      end
    end
    return result;
  endfunction

endpackage
