// Return buffers, round-robin over the engines by codeword, and the corrected stream output.
module ldpc_return_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   beat_valid,
  input  logic [255:0] beat_data,          // engine e in [64e+63:64e]
  input  logic [3:0]   beat_last,
  input  logic [63:0]  beat_status,        // engine e in [16e+15:16e]
  output logic [3:0]   credit,
  output logic [3:0]   codeword_returned,  // last beat of a codeword left the buffer
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  output logic [15:0]  dec_status,
  output logic         dec_last,
  input  logic         dec_ready
);

  // BUFFERS
  logic [3:0]   head_valid;
  logic [255:0] head_data;
  logic [3:0]   head_last;
  logic [63:0]  head_status;
  logic [3:0]   read;

  for (genvar engine = 0; engine < 4; engine++) begin : g_buffer
    ldpc_return_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .write_valid  (beat_valid[engine]),
      .write_data   (beat_data[64*engine +: 64]),
      .write_last   (beat_last[engine]),
      .write_status (beat_status[16*engine +: 16]),
      .head_valid   (head_valid[engine]),
      .head_data    (head_data[64*engine +: 64]),
      .head_last    (head_last[engine]),
      .status       (head_status[16*engine +: 16]),
      .read         (read[engine])
    );
  end

  // ROUND-ROBIN CHOICE
  // A codeword is chosen one cycle before its first beat moves, so the
  // choice and the output multiplexer sit on different paths.
  logic       locked;
  logic [1:0] locked_engine;
  logic [1:0] next_engine;      // first engine in round-robin order
  logic [2:0] rotated;
  logic [1:0] rotated_choice;
  logic [1:0] choice;

  assign rotated = 3'(({head_valid, head_valid} >> next_engine));

  assign rotated_choice[0] = rotated[0] ? 1'b0 : (rotated[1] || !rotated[2]);
  assign rotated_choice[1] = !rotated[0] && !rotated[1];

  assign choice = next_engine + rotated_choice;

  // TRANSFER
  // A beat leaves its buffer whenever the skid register is empty, so dec_ready
  // reaches only the output and skid registers and never the buffer pointers.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [15:0] skid_status;
  logic        skid_last;
  logic        output_free;
  logic        move;
  logic        move_last;
  logic [63:0] selected_data;
  logic [15:0] selected_status;

  assign output_free = !dec_valid || dec_ready;
  assign move = locked && head_valid[locked_engine] && !skid_valid;
  assign move_last = head_last[locked_engine];
  assign selected_data = head_data[64*locked_engine +: 64];
  assign selected_status = head_status[16*locked_engine +: 16];
  assign read = {4{move}} & (4'b0001 << locked_engine);
  assign credit = read;
  assign codeword_returned = read & {4{move_last}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_engine <= 2'd0;
      next_engine <= 2'd0;
    end else if (!locked) begin
      if (|head_valid) begin
        locked <= 1'b1;
        locked_engine <= choice;
      end
    end else if (move && move_last) begin
      locked <= 1'b0;
      next_engine <= locked_engine + 2'd1;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= selected_data;
      skid_status <= selected_status;
      skid_last <= move_last;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
    end else if (output_free) begin
      dec_valid <= skid_valid || move;
      dec_last <= skid_valid ? skid_last : (move && move_last);
    end
  end

  // The data and status registers load through a clock gate, so that dec_ready
  // drives one enable rather than eighty multiplexers. The status is reset
  // through the same gate and then loads only with a beat, because the
  // return buffers' heads have no reset and would put an unknown status on
  // the port.
  logic output_clk;
  logic output_load;

  assign output_load = output_free || !rst_n;

  ldpc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_data <= skid_valid ? skid_data : selected_data;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      dec_status <= 16'd0;
    end else if (skid_valid || move) begin
      dec_status <= skid_valid ? skid_status : selected_status;
    end
  end

endmodule
