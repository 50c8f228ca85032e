// Load beats into initial posterior vectors, decisions and syndrome rows.
module ldpc_loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,            // engine can start a codeword
  input  logic              beat_valid,
  input  logic [63:0]       beat_data,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic              beat_soft,
  output logic              start,             // first beat taken
  output logic              done,              // every write of the codeword issued
  output logic              error,             // wrong beat count, valid with done
  output logic [17:0]       post_read_enable,
  output logic [18*7-1:0]   post_read_row,
  input  logic [18*64-1:0]  post_read_data,
  output logic [17:0]       post_write_enable,
  output logic [18*7-1:0]   post_write_row,
  output logic [18*64-1:0]  post_write_data,
  output logic [8:0]        msg_write_enable,
  output logic [9*7-1:0]    msg_write_row,
  output logic [18*4-1:0]   decision,          // decision of each column, for the message words
  output logic              row_valid,         // a whole row of decisions for the syndrome
  output logic [18*4-1:0]   row_decision
);

  localparam int LAST_HARD = 143;
  localparam int LAST_SOFT = 287;

  // Initial reliabilities of one symbol from its hard bits and weak flags.
  function automatic logic [63:0] initial_vector(input logic [3:0] hard, input logic [3:0] weak_flags);
    logic [63:0] vector;
    logic [4:0]  total;
    for (int x = 0; x < 16; x++) begin
      total = 5'd0;
      for (int k = 0; k < 4; k++) begin
        if (x[k] != hard[k]) begin
          total = total + (weak_flags[k] ? 5'd1 : 5'd4);
        end
      end
      vector[4*x +: 4] = (total > 5'd15) ? 4'd15 : total[3:0];
    end
    return vector;
  endfunction

  // Lowest symbol with reliability 0.
  function automatic logic [3:0] lowest_zero(input logic [63:0] vector);
    logic [3:0] symbol;
    symbol = 4'd0;
    for (int x = 15; x >= 0; x--) begin
      if (vector[4*x +: 4] == 4'd0) begin
        symbol = 4'(x);
      end
    end
    return symbol;
  endfunction

  // Symbols of a beat that starts at column 2 * pair, placed by column.
  function automatic logic [18*4-1:0] beat_columns(input logic [63:0] source, input logic [3:0] pair_start);
    logic [18*4-1:0] columns;
    for (int c = 0; c < 18; c++) begin
      columns[4*c +: 4] = 4'd0;
      for (int p = 0; p < 9; p++) begin
        if ((pair_start == 4'(p)) && (((c - 2 * p + 18) % 18) < 16)) begin
          columns[4*c +: 4] = source[4 * ((c - 2 * p + 18) % 18) +: 4];
        end
      end
    end
    return columns;
  endfunction

  // CODEWORD FRAMING
  logic       active;
  logic       soft_read;
  logic [8:0] beat_count;
  logic [3:0] pair;             // beat starts at column 2 * pair
  logic [6:0] row;              // row of the beat's first symbol
  logic       take;
  logic       beat_soft_now;
  logic [8:0] index;
  logic [3:0] pair_now;
  logic [6:0] row_now;
  logic       count_end;
  logic       error_now;
  logic       write_ok;
  logic       hard_beat;
  logic       soft_beat;

  assign take = beat_valid && (active || (accept && beat_first));
  assign beat_soft_now = active ? soft_read : beat_soft;
  assign index = active ? beat_count : 9'd0;
  assign pair_now = active ? pair : 4'd0;
  assign row_now = active ? row : 7'd0;
  assign count_end = (index == (beat_soft_now ? 9'(LAST_SOFT) : 9'(LAST_HARD)));
  assign error_now = active && error;
  assign write_ok = take && !error_now;
  assign hard_beat = write_ok && (index <= 9'(LAST_HARD));
  assign soft_beat = write_ok && (index > 9'(LAST_HARD));
  assign start = take && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      soft_read <= 1'b0;
      error <= 1'b0;
      beat_count <= 9'd0;
      pair <= 4'd0;
      row <= 7'd0;
    end else if (take) begin
      active <= !beat_last;
      soft_read <= beat_soft_now;
      beat_count <= index + 9'd1;
      pair <= (pair_now == 4'd0) ? 4'd8 : pair_now - 4'd1;
      row <= row_now + ((pair_now != 4'd0) ? 7'd1 : 7'd0);
      error <= error_now || (beat_last != count_end);
    end
  end

  // SOFT WRITE PIPELINE
  // Soft bits wait for the stored vectors they modify, three cycles behind
  // the read. They are placed by column one cycle ahead of their write, so
  // that the write data path starts at a register.
  logic [2:0]       soft_valid;
  logic [1:0][63:0] soft_bits;
  logic [18*4-1:0]  soft_columns;
  logic [2:0]       last_trail;
  logic [3:0]       write_pair;
  logic [6:0]       write_row;
  logic [3:0]       write_pair_next;
  logic             soft_write;

  assign soft_write = soft_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid <= 3'b000;
      last_trail <= 3'b000;
      done <= 1'b0;
    end else begin
      soft_valid <= {soft_valid[1:0], soft_beat};
      last_trail <= {last_trail[1:0], take && beat_last};
      done <= last_trail[2];
    end
  end

  always_comb begin
    if (!rst_n || start) begin
      write_pair_next = 4'd0;
    end else if (soft_write) begin
      write_pair_next = (write_pair == 4'd0) ? 4'd8 : write_pair - 4'd1;
    end else begin
      write_pair_next = write_pair;
    end
  end

  always_ff @(posedge clk) begin
    soft_bits[0] <= beat_data;
    soft_bits[1] <= soft_bits[0];
    soft_columns <= beat_columns(soft_bits[1], write_pair_next);
  end

  always_ff @(posedge clk) begin
    write_pair <= write_pair_next;
    if (!rst_n || start) begin
      write_row <= 7'd0;
    end else if (soft_write) begin
      write_row <= write_row + ((write_pair != 4'd0) ? 7'd1 : 7'd0);
    end
  end

  // BEAT TO COLUMNS
  // Symbol i of a beat starting at column 2 * pair is column (2 * pair + i)
  // mod 18, in the beat's row if the column is at or after 2 * pair and in
  // the next row otherwise. Hard beats and soft writes never meet, so they
  // share the row and enable logic.
  logic [3:0]       column_pair;
  logic [6:0]       column_row;
  logic [18*4-1:0]  column_bits;
  logic [17:0]      column_in_beat;
  logic [18*7-1:0]  column_row_of;
  logic [17:0]      read_in_beat;
  logic [18*7-1:0]  read_row_of;

  assign column_pair = soft_write ? write_pair : pair_now;
  assign column_row = soft_write ? write_row : row_now;
  assign column_bits = beat_columns(beat_data, pair_now);

  always_comb begin
    for (int c = 0; c < 18; c++) begin
      column_in_beat[c] = (4'(c / 2) != ((column_pair == 4'd0) ? 4'd8 : column_pair - 4'd1));
      column_row_of[7*c +: 7] = column_row + ((4'(c / 2) < column_pair) ? 7'd1 : 7'd0);
      read_in_beat[c] = (4'(c / 2) != ((pair_now == 4'd0) ? 4'd8 : pair_now - 4'd1));
      read_row_of[7*c +: 7] = row_now + ((4'(c / 2) < pair_now) ? 7'd1 : 7'd0);
    end
  end

  // POSTERIOR WORDS
  // A soft write takes its hard bits from the zero of the stored vector.
  logic [18*4-1:0] hard_bits;
  logic [18*4-1:0] weak_bits;

  always_comb begin
    for (int c = 0; c < 18; c++) begin
      post_read_enable[c] = soft_beat && read_in_beat[c];
      post_read_row[7*c +: 7] = read_row_of[7*c +: 7];
      post_write_enable[c] = (hard_beat || soft_write) && column_in_beat[c];
      post_write_row[7*c +: 7] = column_row_of[7*c +: 7];
      if (soft_write) begin
        hard_bits[4*c +: 4] = lowest_zero(post_read_data[64*c +: 64]);
        weak_bits[4*c +: 4] = soft_columns[4*c +: 4];
      end else begin
        hard_bits[4*c +: 4] = column_bits[4*c +: 4];
        weak_bits[4*c +: 4] = 4'd0;
      end
      post_write_data[64*c +: 64] = initial_vector(hard_bits[4*c +: 4], weak_bits[4*c +: 4]);
    end
  end

  // MESSAGE WORDS
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      msg_write_enable[j] = hard_beat && column_in_beat[2*j];
      msg_write_row[7*j +: 7] = column_row_of[14*j +: 7];
    end
    decision = column_bits;
  end

  // ROW ASSEMBLY
  // A beat ends the row of its first symbol unless it starts at column 0.
  // Columns that belong to the next row wait in the partial row.
  logic [16*4-1:0] partial;

  always_ff @(posedge clk) begin
    if (hard_beat) begin
      for (int c = 0; c < 16; c++) begin
        if ((pair_now == 4'd0) || (4'(c / 2) < pair_now - 4'd1)) begin
          partial[4*c +: 4] <= column_bits[4*c +: 4];
        end
      end
    end
  end

  always_comb begin
    row_valid = hard_beat && (pair_now != 4'd0);
    for (int c = 0; c < 18; c++) begin
      if ((c < 16) && (4'(c / 2) < pair_now)) begin
        row_decision[4*c +: 4] = partial[4*c +: 4];
      end else begin
        row_decision[4*c +: 4] = column_bits[4*c +: 4];
      end
    end
  end

endmodule
