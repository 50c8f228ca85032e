// Fixture for the scan input proof's self-test: a two-chain engine whose
// scan inputs reach only scan flops' SI pins, with SE from scan_en.
module ldpc_engine (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 wire n_si0;
 wire n_se;
 wire q0;
 wire q1;
 BUFx2_ASAP7_75t_R buf_si0 (.A(scan_in[0]),
    .Y(n_si0));
 BUFx2_ASAP7_75t_R buf_se (.A(scan_en),
    .Y(n_se));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk),
    .D(d),
    .SE(n_se),
    .SI(n_si0),
    .QN(q0));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk),
    .D(q0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q1));
 FILLER_ASAP7_75t_R filler_0 ();
 assign scan_out[0] = q0;
 assign scan_out[1] = q1;
endmodule
