// Eight-beat return buffer of one engine, filled under credit.
module ldpc_return_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic [15:0] write_status,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic [15:0] status,
  input  logic        read
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 65;

  // STORAGE
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] head_word;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] word;

    ldpc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_pointer == 3'(index))),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {write_last, write_data};
    end

    assign storage[index] = word;
  end

  // STATUS
  // The buffer never holds beats of two codewords, since the dispatcher gives
  // the engine no new codeword before the last beat has left, so one status
  // register serves every entry.
  logic status_clk;

  ldpc_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (write_valid),
    .test_mode (test_mode),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status <= write_status;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(write_valid);
      read_pointer <= read_pointer + 3'(read);
      count <= count + 4'(write_valid) - 4'(read);
    end
  end

  // HEAD
  assign head_word = storage[read_pointer];
  assign head_valid = count != 4'd0;
  assign head_data = head_word[63:0];
  assign head_last = head_word[64];

endmodule
