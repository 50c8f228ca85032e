// Channel input with its pin register, codeword framing and a four-beat FIFO.
module ldpc_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        chan_valid,
  input  logic [63:0] chan_data,
  input  logic        chan_first,
  input  logic        chan_last,
  input  logic        chan_soft,
  output logic        chan_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        head_soft,
  input  logic        head_pop
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 66;

  // PIN REGISTER
  logic        ready_reg;
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_first;
  logic        pin_last;
  logic        pin_soft;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= chan_valid && ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= chan_data;
    pin_first <= chan_first;
    pin_last <= chan_last;
    pin_soft <= chan_soft;
  end

  assign chan_ready = ready_reg;

  // FRAMING
  logic in_codeword;
  logic push;

  assign push = pin_valid && (in_codeword || pin_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_codeword <= 1'b0;
    end else if (push) begin
      in_codeword <= !pin_last;
    end
  end

  // FIFO STORAGE
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] head_word;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] word;

    ldpc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 2'(index))),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {pin_soft, pin_last, pin_data};
    end

    assign storage[index] = word;
  end

  // FIFO POINTERS
  // The ready register leaves out this cycle's pop, which keeps the dispatch
  // decision off its path. A freed entry shows one cycle later.
  assign count_next = count + 3'(push) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      ready_reg <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(head_pop);
      count <= count_next;
      ready_reg <= (count + 3'(push) + 3'(ready_reg)) < 3'(DEPTH);
    end
  end

  // HEAD
  assign head_word = storage[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_data = head_word[63:0];
  assign head_last = head_word[64];
  assign head_soft = head_word[65];

endmodule
