// Two-port 128x64 memory with registered inputs and a read capture register.
module ldpc_sram_128x64 #(
  parameter bit HALF_MASK = 1'b0   // 1: one write mask bit per 32-bit half
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_half     // {bits 63:32, bits 31:0}, used with HALF_MASK
);

  // INPUT REGISTERS
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  if (HALF_MASK) begin : g_half_mask
    logic [1:0] write_half_q;

    always_ff @(posedge clk) begin
      write_half_q <= write_half;
    end

    assign write_mask = {{32{write_half_q[1]}}, {32{write_half_q[0]}}};
  end else begin : g_full_mask
    assign write_mask = {64{1'b1}};
  end

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  (write_mask)
  );

  // READ CAPTURE
  // Every reader takes the word in the cycle it arrives, so the capture
  // register loads every cycle and needs no enable.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
