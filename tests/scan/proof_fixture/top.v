// Fixture for the scan input proof's self-test: a top whose core lockup
// latches feed only the engine's scan inputs.
module ldpc_decoder (clk, scan_en, scan_in, d);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 input d;
 wire l0;
 wire l1;
 wire n_se;
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk),
    .D(scan_in[0]),
    .Q(l0));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk),
    .D(scan_in[1]),
    .Q(l1));
 BUFx2_ASAP7_75t_R buf_se (.A(scan_en),
    .Y(n_se));
 ldpc_engine u_engine_sw (.clk(clk),
    .scan_en(n_se),
    .scan_in({l1,
    l0}),
    .d(d));
endmodule
