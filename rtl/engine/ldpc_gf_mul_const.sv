// GF(16) product of a symbol and a coefficient, field polynomial x^4 + x + 1.
module ldpc_gf_mul_const (
  input  logic [3:0] symbol,
  input  logic [3:0] coefficient,
  output logic [3:0] product
);

  logic [6:0] partial;

  // CARRY-LESS PRODUCT
  assign partial[0] = symbol[0] & coefficient[0];
  assign partial[1] = (symbol[1] & coefficient[0]) ^ (symbol[0] & coefficient[1]);
  assign partial[2] = (symbol[2] & coefficient[0]) ^ (symbol[1] & coefficient[1]) ^ (symbol[0] & coefficient[2]);
  assign partial[3] = (symbol[3] & coefficient[0]) ^ (symbol[2] & coefficient[1]) ^ (symbol[1] & coefficient[2]) ^ (symbol[0] & coefficient[3]);
  assign partial[4] = (symbol[3] & coefficient[1]) ^ (symbol[2] & coefficient[2]) ^ (symbol[1] & coefficient[3]);
  assign partial[5] = (symbol[3] & coefficient[2]) ^ (symbol[2] & coefficient[3]);
  assign partial[6] = symbol[3] & coefficient[3];

  // REDUCTION
  // x^4 = x + 1, x^5 = x^2 + x, x^6 = x^3 + x^2
  assign product[0] = partial[0] ^ partial[4];
  assign product[1] = partial[1] ^ partial[4] ^ partial[5];
  assign product[2] = partial[2] ^ partial[5] ^ partial[6];
  assign product[3] = partial[3] ^ partial[6];

endmodule
