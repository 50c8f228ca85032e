// Fast-mode reliability update of nine symbols a step.
module ldpc_fast_update
  import ldpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,             // run one iteration
  output logic              done,              // last update applied
  output logic              active,            // owns the memories and sorters
  output logic [17:0]       post_read_enable,
  output logic [18*7-1:0]   post_read_row,
  input  logic [18*64-1:0]  post_read_data,
  output logic [17:0]       post_write_enable,
  output logic [6:0]        post_write_row,
  output logic [18*64-1:0]  post_write_data,
  output logic [8:0]        msg_read_enable,
  output logic [6:0]        msg_read_row,
  input  logic [9*64-1:0]   msg_read_data,
  output logic [17:0]       msg_write_half,    // one bit per column
  output logic [18*4-1:0]   msg_write_decision,
  output logic [9*64-1:0]   sort_vector,
  input  logic [9*4-1:0]    sort_symbol,       // lowest symbol of the minimum
  input  logic [9*4-1:0]    sort_value,        // minimum
  output logic              syndrome_read_group,
  output logic              syndrome_read_first,
  input  logic [9*8-1:0]    syndrome,          // stage 3
  input  logic [9*8-1:0]    syndrome_again,    // stage 6, the same checks
  output logic              syndrome_update_valid,
  output logic [8:0]        syndrome_update_group,
  output logic [9*4-1:0]    syndrome_update_delta,
  output logic              syndrome_rotate
);

  // Posterior vector after the raise of the decision by n, the lowering of
  // each target by 2 and the subtraction of the minimum. The decision's entry
  // is always 0 on entry, so its raised value is n itself, and an entry that
  // is lowered below 0 can only meet a minimum of 0.
  function automatic logic [63:0] updated_vector(
    input logic [63:0] vector,
    input logic [3:0]  decision,
    input logic [3:0]  target0,
    input logic        failed0,
    input logic [3:0]  target1,
    input logic        failed1,
    input logic [1:0]  minimum
  );
    logic [63:0] result;
    logic [1:0]  raise;
    logic [1:0]  hits;
    logic [3:0]  lower;
    raise = {1'b0, failed0} + {1'b0, failed1};
    for (int x = 0; x < 16; x++) begin
      hits = {1'b0, failed0 && (target0 == 4'(x))} + {1'b0, failed1 && (target1 == 4'(x))};
      lower = {1'b0, hits, 1'b0} + {2'b00, minimum};
      if (decision == 4'(x)) begin
        result[4*x +: 4] = {2'b00, raise - minimum};
      end else if (vector[4*x +: 4] > lower) begin
        result[4*x +: 4] = vector[4*x +: 4] - lower;
      end else begin
        result[4*x +: 4] = 4'd0;
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] inverse(input logic [3:0] value);
    logic [3:0] result;
    case (value)
      4'd1: result = 4'd1;
      4'd2: result = 4'd9;
      4'd3: result = 4'd14;
      4'd4: result = 4'd13;
      4'd5: result = 4'd11;
      4'd6: result = 4'd7;
      4'd7: result = 4'd6;
      4'd8: result = 4'd15;
      4'd9: result = 4'd2;
      4'd10: result = 4'd12;
      4'd11: result = 4'd5;
      4'd12: result = 4'd10;
      4'd13: result = 4'd4;
      4'd14: result = 4'd3;
      4'd15: result = 4'd8;
      default: result = 4'd0;
    endcase
    return result;
  endfunction

  function automatic logic [3:0] inverse_product(input logic layer, input int column, input logic [3:0] value);
    return gf_mul(inverse(code_coef(layer, 5'(column))), value);
  endfunction

  // STEP COUNTER
  // Stage k of the pipeline holds step (step - k). First reads are issued
  // in stage 0; stage 3 reads the syndromes, feeds the sorter and reads the
  // posterior word again; stage 5 makes the new decision and stage 6
  // writes.
  logic       running;
  logic [8:0] step;
  logic       reading;
  logic [6:1] valid;                // stage valid
  logic [7:0] step3;
  logic [7:0] step6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 9'd0;
      valid <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        step <= 9'd0;
      end else if (running) begin
        step <= step + 9'd1;
        running <= (step != 9'd261);
      end
      valid <= {valid[5:1], reading};
      done <= running && (step == 9'd261);
    end
  end

  assign reading = running && !step[8];
  assign active = running || (valid != '0);
  assign step3 = step[7:0] - 8'd3;
  assign step6 = step[7:0] - 8'd6;

  // READS
  logic read_group;
  logic reread_group;
  logic write_group;
  logic [8:0] write_group_column;  // copies for each column pair's muxes
  logic [8:0] update_group;        // copies for the syndrome's muxes

  assign read_group = step[0];

  // The group selects of stages 3 and 6 have registers of their own,
  // because each drives every data mux of its stage. The step moves on
  // every cycle while running, so stage 3 next holds the group of step[0]
  // and stage 6 the other one.
  always_ff @(posedge clk) begin
    reread_group <= step[0];
    write_group <= !step[0];
  end

  // Each copy is a register of its own, so that synthesis keeps them apart.
  for (genvar i = 0; i < 9; i++) begin : g_group_copy
    always_ff @(posedge clk) begin
      write_group_column[i] <= !step[0];
      update_group[i] <= !step[0];
    end
  end
  assign msg_read_row = step[7:1];

  always_comb begin
    for (int c = 0; c < 18; c++) begin
      if ((c >= 9) == read_group) begin
        post_read_enable[c] = reading;
        post_read_row[7*c +: 7] = step[7:1];
      end else begin
        post_read_enable[c] = valid[3];
        post_read_row[7*c +: 7] = step3[7:1];
      end
    end
    for (int j = 0; j < 9; j++) begin
      msg_read_enable[j] = reading && (read_group ? (j >= 4) : (j <= 4));
    end
  end

  // STAGE 3: TARGETS AND SORT INPUT
  logic [9*4-1:0] decision3;
  logic [8:0]     failed0_3;
  logic [8:0]     failed1_3;

  assign syndrome_read_group = reread_group;
  assign syndrome_read_first = (step3[7:1] == 7'd0);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [63:0] vector;
      logic [3:0]  syndrome0;
      logic [3:0]  syndrome1;
      logic [3:0]  target0;
      logic [3:0]  target1;
      syndrome0 = syndrome[8*i +: 4];
      syndrome1 = syndrome[8*i + 4 +: 4];
      if (reread_group) begin
        vector = post_read_data[64*(i+9) +: 64];
        decision3[4*i +: 4] = msg_read_data[64*((i+9)/2) + 32*((i+9)%2) + 28 +: 4];
        target0 = decision3[4*i +: 4] ^ inverse_product(1'b0, i + 9, syndrome0);
        target1 = decision3[4*i +: 4] ^ inverse_product(1'b1, i + 9, syndrome1);
      end else begin
        vector = post_read_data[64*i +: 64];
        decision3[4*i +: 4] = msg_read_data[64*(i/2) + 32*(i%2) + 28 +: 4];
        target0 = decision3[4*i +: 4] ^ inverse_product(1'b0, i, syndrome0);
        target1 = decision3[4*i +: 4] ^ inverse_product(1'b1, i, syndrome1);
      end
      failed0_3[i] = (syndrome0 != 4'd0);
      failed1_3[i] = (syndrome1 != 4'd0);
      sort_vector[64*i +: 64] = updated_vector(vector, decision3[4*i +: 4], target0, failed0_3[i],
                                               target1, failed1_3[i], 2'd0);
    end
  end

  // STAGES 4 AND 5
  logic [9*4-1:0] decision4;
  logic [8:0]     failed0_4;
  logic [8:0]     failed1_4;
  logic [9*4-1:0] decision5;
  logic [8:0]     failed0_5;
  logic [8:0]     failed1_5;

  always_ff @(posedge clk) begin
    decision4 <= decision3;
    failed0_4 <= failed0_3;
    failed1_4 <= failed1_3;
    decision5 <= decision4;
    failed0_5 <= failed0_4;
    failed1_5 <= failed1_4;
  end

  // STAGE 5: NEW DECISION
  // The decision stays unless its raised entry is no longer the minimum.
  // The sorter's first symbol is the lowest symbol of the minimum.
  logic [9*4-1:0] new_decision5;
  logic [9*2-1:0] minimum5;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [3:0] raised;
      raised = {2'b00, failed0_5[i] && failed1_5[i], failed0_5[i] != failed1_5[i]};
      minimum5[2*i +: 2] = sort_value[4*i +: 2];
      if (raised == sort_value[4*i +: 4]) begin
        new_decision5[4*i +: 4] = decision5[4*i +: 4];
      end else begin
        new_decision5[4*i +: 4] = sort_symbol[4*i +: 4];
      end
    end
  end

  // STAGE 6: NORMALIZE AND WRITE
  // No other symbol of the two checks is visited within eight steps, so the
  // syndromes read again here equal those of stage 3 and give the same
  // targets without carrying them.
  logic [9*4-1:0] decision6;
  logic [9*4-1:0] new_decision6;
  logic [9*2-1:0] minimum6;

  always_ff @(posedge clk) begin
    decision6 <= decision5;
    new_decision6 <= new_decision5;
    minimum6 <= minimum5;
  end

  assign post_write_row = step6[7:1];
  assign syndrome_update_valid = valid[6];
  assign syndrome_update_group = update_group;
  assign syndrome_rotate = valid[6] && !write_group;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [63:0] vector;
      logic [63:0] normalized;
      logic [3:0]  syndrome0;
      logic [3:0]  syndrome1;
      logic [3:0]  target0;
      logic [3:0]  target1;
      logic        changed;
      syndrome0 = syndrome_again[8*i +: 4];
      syndrome1 = syndrome_again[8*i + 4 +: 4];
      if (write_group_column[i]) begin
        vector = post_read_data[64*(i+9) +: 64];
        target0 = decision6[4*i +: 4] ^ inverse_product(1'b0, i + 9, syndrome0);
        target1 = decision6[4*i +: 4] ^ inverse_product(1'b1, i + 9, syndrome1);
      end else begin
        vector = post_read_data[64*i +: 64];
        target0 = decision6[4*i +: 4] ^ inverse_product(1'b0, i, syndrome0);
        target1 = decision6[4*i +: 4] ^ inverse_product(1'b1, i, syndrome1);
      end
      normalized = updated_vector(vector, decision6[4*i +: 4], target0, syndrome0 != 4'd0,
                                  target1, syndrome1 != 4'd0, minimum6[2*i +: 2]);
      changed = valid[6] && ((syndrome0 != 4'd0) || (syndrome1 != 4'd0));
      post_write_data[64*i +: 64] = normalized;
      post_write_data[64*(i+9) +: 64] = normalized;
      post_write_enable[i] = changed && !write_group_column[i];
      post_write_enable[i+9] = changed && write_group_column[i];
      msg_write_half[i] = changed && !write_group_column[i];
      msg_write_half[i+9] = changed && write_group_column[i];
      msg_write_decision[4*i +: 4] = new_decision6[4*i +: 4];
      msg_write_decision[4*(i+9) +: 4] = new_decision6[4*i +: 4];
      syndrome_update_delta[4*i +: 4] = changed ? (decision6[4*i +: 4] ^ new_decision6[4*i +: 4]) : 4'd0;
    end
  end

endmodule
