// Two-state models of the kit's sequential cells for Verilator, which cannot read the kit's UDP tables.
`timescale 1ns/10ps

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

// With both asynchronous inputs low the kit's table gives QN = 0.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_latch begin
    if (!CLK) Q = D;
  end
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;

  always_latch begin
    if (!CLK) enable = ENA || SE;
  end

  assign GCLK = CLK && enable;
endmodule
