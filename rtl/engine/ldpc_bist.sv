// March C- test of the engine's 27 memories in parallel.
module ldpc_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [4:0]        fail_memory,
  output logic              mem_read,
  output logic [6:0]        mem_read_address,
  output logic              mem_write,
  output logic [6:0]        mem_write_address,
  output logic [3*64-1:0]   mem_write_data,   // one equal copy per memory row
  input  logic [27*64-1:0]  mem_read_data
);

  localparam int MEMORIES = 27;

  // Word of a background, or its complement. Background 0 is solid, and in
  // background n + 1 bit k of the word is bit n of k.
  function automatic logic [63:0] background_word(input logic [2:0] background, input logic inverted);
    logic [63:0] word;
    for (int k = 0; k < 64; k++) begin
      word[k] = inverted;
      for (int n = 0; n < 6; n++) begin
        if ((background == 3'(n + 1)) && k[n]) begin
          word[k] = !inverted;
        end
      end
    end
    return word;
  endfunction

  // MARCH SEQUENCE
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0). An element that turns the direction starts on
  // the row that the element before writes last, so one idle step goes in
  // front of it to keep that read after the write.
  logic       issuing;
  logic [2:0] background;
  logic [2:0] element;
  logic [6:0] step;
  logic       turn;
  logic       step_active;
  logic       element_end;
  logic       march_end;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_inverted;
  logic       write_inverted;
  logic [6:0] order;
  logic [6:0] address;

  assign step_active = issuing && !turn;
  assign element_end = step_active && (step == 7'd127);
  assign march_end = element_end && (element == 3'd5) && (background == 3'd6);
  assign element_reads = (element != 3'd0);
  assign element_writes = (element != 3'd5);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign read_inverted = (element == 3'd2) || (element == 3'd4);
  assign write_inverted = (element == 3'd1) || (element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      background <= 3'd0;
      element <= 3'd0;
      step <= 7'd0;
      turn <= 1'b0;
    end else if (start && !busy) begin
      issuing <= 1'b1;
      background <= 3'd0;
      element <= 3'd0;
      step <= 7'd0;
      turn <= 1'b0;
    end else if (turn) begin
      turn <= 1'b0;
    end else if (issuing) begin
      step <= step + 7'd1;
      if (element_end) begin
        turn <= (element == 3'd2) || (element == 3'd4);
        if (element == 3'd5) begin
          element <= 3'd0;
          background <= background + 3'd1;
          issuing <= !march_end;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // ADDRESS ORDER
  // Background 0 visits even rows first, 0, 2, .. 126, 1, 3, .. 127, and
  // down elements take the exact reverse.
  assign order = element_down ? ~step : step;
  assign address = (background == 3'd0) ? {order[5:0], order[6]} : order;

  // REQUESTS
  // A write follows its read by one cycle and takes the read address of the
  // cycle before, so a read and a write of one row never meet.
  logic       write_pending;
  logic       pending_inverted;
  logic       request_inverted;
  logic       request_last;
  logic [2:0] request_background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      write_pending <= 1'b0;
      request_last <= 1'b0;
    end else begin
      mem_read <= step_active && element_reads;
      write_pending <= step_active && element_writes;
      request_last <= march_end;
    end
  end

  always_ff @(posedge clk) begin
    mem_read_address <= address;
    request_background <= background;
    request_inverted <= read_inverted;
    pending_inverted <= write_inverted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_write <= 1'b0;
    end else begin
      mem_write <= write_pending;
    end
  end

  always_ff @(posedge clk) begin
    mem_write_address <= mem_read_address;
    for (int row = 0; row < 3; row++) begin
      mem_write_data[64*row +: 64] <= background_word(request_background, pending_inverted);
    end
  end

  // COMPARE PIPELINE
  // The read word reaches mem_read_data three cycles after its request, so
  // the expected word is built in the cycle before it arrives.
  logic [1:0]          trail_valid;
  logic [1:0]          trail_last;
  logic [1:0]          trail_inverted;
  logic [1:0][2:0]     trail_background;
  logic                compare_valid;
  logic                compare_last;
  logic [63:0]         expected;
  logic [MEMORIES-1:0] mismatch;
  logic                mismatch_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trail_valid <= 2'b00;
      trail_last <= 2'b00;
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
      mismatch <= '0;
      mismatch_last <= 1'b0;
    end else begin
      trail_valid <= {trail_valid[0], mem_read};
      trail_last <= {trail_last[0], request_last};
      compare_valid <= trail_valid[1];
      compare_last <= trail_last[1];
      for (int m = 0; m < MEMORIES; m++) begin
        mismatch[m] <= compare_valid && (mem_read_data[64*m +: 64] != expected);
      end
      mismatch_last <= compare_last;
    end
  end

  always_ff @(posedge clk) begin
    trail_inverted <= {trail_inverted[0], request_inverted};
    trail_background[0] <= request_background;
    trail_background[1] <= trail_background[0];
    expected <= background_word(trail_background[1], trail_inverted[1]);
  end

  // RESULT
  logic [4:0] first_mismatch;

  always_comb begin
    first_mismatch = 5'd0;
    for (int m = MEMORIES - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_mismatch = 5'(m);
      end
    end
  end

  // The march keeps its first mismatch in found and found_memory. fail and
  // fail_memory take the march's result at the clock edge at which done
  // rises, and keep it until the next march ends: a start and rst_n clear
  // only done. So the result is steady while done is high and for as long
  // after done falls as the ring side takes to see it fall.
  logic       found;
  logic [4:0] found_memory;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
      found_memory <= 5'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      found <= 1'b0;
      found_memory <= 5'd0;
    end else begin
      if (!found && (mismatch != '0)) begin
        found <= 1'b1;
        found_memory <= first_mismatch;
      end
      if (mismatch_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // No reset: the ring side reads fail and fail_memory only while its
  // synchronized done is high, and done rises with their first load.
  always_ff @(posedge clk) begin
    if (rst_n && mismatch_last) begin
      fail <= found || (mismatch != '0);
      fail_memory <= found ? found_memory : first_mismatch;
    end
  end

endmodule
