// Min-max lane: phase A of one check overlapped with phase B of the check before it.
module ldpc_minmax_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_layer,
  input  logic [4:0]  in_column,
  input  logic [63:0] in_post,
  input  logic [31:0] in_half,
  output logic [63:0] sort_a_vector,
  input  logic [15:0] sort_a_symbols,
  input  logic [15:0] sort_a_values,
  output logic [63:0] sort_b_vector,
  input  logic [15:0] sort_b_symbols,
  input  logic [15:0] sort_b_values,
  output logic        out_valid,
  output logic        out_layer,
  output logic [4:0]  out_column,
  output logic [31:0] out_half,
  output logic [3:0]  out_old_decision,
  output logic [3:0]  out_new_decision
);

  localparam int EDGES = ldpc_pkg::COLUMNS;
  localparam int LAST_EDGE = EDGES - 1;
  localparam int SORT_STAGES = ldpc_pkg::SORT_LATENCY;
  localparam int FETCH_TAP = ldpc_pkg::SLOT - 1;
  localparam int DECIDE_TAP = ldpc_pkg::SLOT + SORT_STAGES;

  // The new half-word of an edge is ready SLOT + 2 * SORT_LATENCY + 3 cycles
  // after its input, well before its write slot. It waits in a plain shift
  // register, the narrowest place to hold it.
  localparam int DELAY_STAGES = ldpc_pkg::LANE_LATENCY - 3 - ldpc_pkg::SLOT - 2 * SORT_STAGES;

  function automatic logic [4:0] next_column(input logic [4:0] column);
    logic [4:0] result;
    result = column + 5'd1;
    if (column == 5'(LAST_EDGE)) begin
      result = 5'd0;
    end
    return result;
  endfunction

  // Decision cost T of one symbol, the kept reliability plus the new message
  function automatic logic [4:0] decision_total(
    input logic [3:0]  symbol,
    input logic [31:0] record_word,
    input logic [15:0] symbols,
    input logic [15:0] values
  );
    logic [3:0] kept;
    logic [3:0] message;
    kept = 4'd15;
    for (int pair = 2; pair >= 0; pair--) begin
      if (symbol == record_word[23 - 8*pair -: 4]) begin
        kept = record_word[19 - 8*pair -: 4];
      end
    end
    if (symbol == record_word[31:28]) begin
      kept = 4'd0;
    end
    message = values[15:12];
    for (int rank = 2; rank >= 0; rank--) begin
      if (symbol == symbols[4*rank +: 4]) begin
        message = values[4*rank +: 4];
      end
    end
    return {1'b0, kept} + {1'b0, message};
  endfunction

  // EDGE RECORDS
  // Each record is 32 bits: z, old decision, then three (symbol, value) pairs.
  // Phase B reads record e a fixed number of cycles after phase A wrote it,
  // so the records move through a shift register without enables.
  logic [32*(DECIDE_TAP+1)-1:0] record_line;

  // SORTER A PIPELINE
  logic              sorting_valid;
  logic              sorting_first;
  logic              sorting_layer;
  logic [4:0]        sorting_column;
  logic [3:0]        sorting_old_decision;
  logic              sorted_valid;
  logic              sorted_first;
  logic              sorted_layer;
  logic [4:0]        sorted_column;
  logic [3:0]        sorted_old_decision;
  logic [3:0]        sorted_coef;
  logic              grouped_valid;
  logic              grouped_first;
  logic [4:0]        grouped_edge;
  logic [11:0]       grouped_group;
  logic [11:0]       grouped_value;
  logic [3:0]        grouped_product;

  // PHASE A RESULTS
  logic [63:0]       stored_message;
  logic [79:0]       raised;
  logic [3:0]        best_symbol;
  logic [3:0]        best_value;
  logic [3:0]        best_product;
  logic [11:0]       pair_symbol;
  logic [11:0]       pair_value;
  logic [11:0]       pair_group;
  logic [63:4]       offered;

  // CHECK TABLES
  // Owners are edge numbers within the check. An owner is never reset,
  // because a group that no edge has reached has both minima at 15.
  logic [63:4]       check_min1;       // 4 bits a group, groups 1 to 15
  logic [63:4]       check_min2;
  logic [79:5]       check_owner;      // 5 bits a group
  logic [3:0]        check_beta;
  logic              check_layer;
  logic [4:0]        check_first_column;
  logic [63:4]       base_min1;
  logic [63:4]       base_min2;
  logic [63:4]       next_min1;
  logic [63:4]       next_min2;
  logic [79:5]       next_owner;
  logic [3:0]        next_beta;
  logic [63:4]       frozen_min1;
  logic [63:4]       frozen_min2;
  logic [79:5]       frozen_owner;
  logic [3:0]        frozen_beta;
  logic              frozen_layer;
  logic [4:0]        frozen_first_column;

  // PHASE B PIPELINE
  logic              start_phase_b;
  logic              fetch_valid;
  logic [4:0]        fetch_edge;
  logic [4:0]        fetch_column;
  logic              permute_valid;
  logic [4:0]        permute_edge;
  logic [3:0]        fetch_coef;
  logic [3:0]        fetch_product;
  logic [3:0]        permute_coef;
  logic [3:0]        permute_product;
  logic [3:0]        offset;
  logic [63:0]       group_value;
  logic [SORT_STAGES-1:0]        ranking_valid;
  logic [SORT_STAGES-1:0]        ranking_first;

  // DECISION
  logic [31:0]       decided_record;
  logic [19:0]       decision_symbol;
  logic [44:0]       decision_key;
  logic [19:0]       decision_order;   // 4 bits a candidate, set where it is not after another
  logic              compared_valid;
  logic              compared_first;
  logic [19:0]       compared_order;
  logic [15:0]       compared_symbol;  // z and the kept pairs, candidate 0 is in the message
  logic [27:0]       compared_message;
  logic [3:0]        compared_old_decision;
  logic [4:0]        decision_wins;
  logic [3:0]        new_decision;
  logic [19:0]       winner_symbol;

  // OUTPUT DELAY
  logic [DELAY_STAGES-1:0]        delay_valid;
  logic [DELAY_STAGES-1:0]        delay_first;
  logic [36*DELAY_STAGES-1:0]     delay_word;

  // PHASE A: Q = min(15, P + R) TO SORTER A
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      if (in_half[27:24] == 4'(x)) begin
        stored_message[4*x +: 4] = in_half[23:20];
      end else if (in_half[19:16] == 4'(x)) begin
        stored_message[4*x +: 4] = in_half[15:12];
      end else if (in_half[11:8] == 4'(x)) begin
        stored_message[4*x +: 4] = in_half[7:4];
      end else begin
        stored_message[4*x +: 4] = in_half[3:0];
      end
      raised[5*x +: 5] = {1'b0, in_post[4*x +: 4]} + {1'b0, stored_message[4*x +: 4]};
      sort_a_vector[4*x +: 4] = raised[5*x + 4] ? 4'd15 : raised[5*x +: 4];
    end
  end

  // SORTER A PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorting_valid <= 1'b0;
      sorted_valid  <= 1'b0;
    end else begin
      sorting_valid <= in_valid;
      sorted_valid  <= sorting_valid;
    end
  end

  always_ff @(posedge clk) begin
    sorting_first        <= in_first;
    sorting_layer        <= in_layer;
    sorting_column       <= in_column;
    sorting_old_decision <= in_half[31:28];
    sorted_first         <= sorting_first;
    sorted_layer         <= sorting_layer;
    sorted_column        <= sorting_column;
    sorted_old_decision  <= sorting_old_decision;
    sorted_coef          <= ldpc_pkg::code_coef(sorting_layer, sorting_column);
  end

  // Phase B and the output take each column from the first one of its check.
  // The check waits for the first reset, since a random start state can
  // hold both valid bits before the reset has reached the lane.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && sorting_valid && sorted_valid && !sorting_first) begin
      assert (sorting_column == next_column(sorted_column));
    end
  end
`endif

  // PHASE A: EDGE RESULTS
  assign best_symbol = sort_a_symbols[3:0];
  assign best_value  = sort_a_values[3:0];

  ldpc_gf_mul_const u_best_product (
    .symbol      (best_symbol),
    .coefficient (sorted_coef),
    .product     (best_product)
  );

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    assign pair_symbol[4*pair +: 4] = sort_a_symbols[4*pair + 4 +: 4];
    assign pair_value[4*pair +: 4]  = sort_a_values[4*pair + 4 +: 4] - best_value;

    ldpc_gf_mul_const u_group (
      .symbol      (pair_symbol[4*pair +: 4] ^ best_symbol),
      .coefficient (sorted_coef),
      .product     (pair_group[4*pair +: 4])
    );
  end

  // PHASE A: GROUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grouped_valid <= 1'b0;
    end else begin
      grouped_valid <= sorted_valid;
    end
  end

  always_ff @(posedge clk) begin
    grouped_first   <= sorted_first;
    grouped_group   <= pair_group;
    grouped_value   <= pair_value;
    grouped_product <= best_product;
    if (sorted_valid) begin
      grouped_edge <= sorted_first ? 5'd0 : grouped_edge + 5'd1;
    end
    record_line <= {record_line[32*DECIDE_TAP-1:0],
                    best_symbol, sorted_old_decision,
                    pair_symbol[3:0], pair_value[3:0],
                    pair_symbol[7:4], pair_value[7:4],
                    pair_symbol[11:8], pair_value[11:8]};
    if (sorted_valid && sorted_first) begin
      check_layer        <= sorted_layer;
      check_first_column <= sorted_column;
    end
  end

  // PHASE A: TABLE UPDATE
  // The three groups of one edge are different and nonzero, so the three
  // pairs update their entries in parallel.
  always_comb begin
    next_beta = grouped_product;
    if (!grouped_first) begin
      next_beta = check_beta ^ grouped_product;
    end
    for (int group = 1; group < 16; group++) begin
      offered[4*group +: 4] = 4'd15;
      for (int pair = 0; pair < 3; pair++) begin
        if (grouped_group[4*pair +: 4] == 4'(group)) begin
          offered[4*group +: 4] = grouped_value[4*pair +: 4];
        end
      end
      base_min1[4*group +: 4] = grouped_first ? 4'd15 : check_min1[4*group +: 4];
      base_min2[4*group +: 4] = grouped_first ? 4'd15 : check_min2[4*group +: 4];
      next_min1[4*group +: 4] = base_min1[4*group +: 4];
      next_min2[4*group +: 4] = base_min2[4*group +: 4];
      next_owner[5*group +: 5] = check_owner[5*group +: 5];
      if (offered[4*group +: 4] < base_min1[4*group +: 4]) begin
        next_min2[4*group +: 4] = base_min1[4*group +: 4];
        next_min1[4*group +: 4] = offered[4*group +: 4];
        next_owner[5*group +: 5] = grouped_edge;
      end else if (offered[4*group +: 4] < base_min2[4*group +: 4]) begin
        next_min2[4*group +: 4] = offered[4*group +: 4];
      end
    end
  end

  // The tables need no enable because the edges of a check are consecutive
  // and the first edge of the next one starts from the initial values.
  always_ff @(posedge clk) begin
    check_min1  <= next_min1;
    check_min2  <= next_min2;
    check_owner <= next_owner;
    check_beta  <= next_beta;
  end

  // FREEZE
  // The tables of a check are copied with its last edge, so phase B of
  // every edge reads them in the next slot while the following check builds.
  always_ff @(posedge clk) begin
    if (grouped_valid && grouped_edge == 5'(LAST_EDGE)) begin
      frozen_min1  <= next_min1;
      frozen_min2  <= next_min2;
      frozen_owner <= next_owner;
      frozen_beta  <= next_beta;
    end
  end

  // PHASE B: EDGE SEQUENCE
  // Fetch of edge 0 runs in the cycle of the freeze, one cycle before its tables.
  assign start_phase_b = grouped_valid && grouped_edge == 5'(LAST_EDGE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      permute_valid <= 1'b0;
    end else begin
      fetch_valid   <= start_phase_b || (fetch_valid && fetch_edge != 5'(LAST_EDGE));
      permute_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_edge   <= start_phase_b ? 5'd0 : fetch_edge + 5'd1;
    fetch_column <= start_phase_b ? check_first_column : next_column(fetch_column);
    if (start_phase_b) begin
      frozen_layer        <= check_layer;
      frozen_first_column <= check_first_column;
    end
    permute_edge    <= fetch_edge;
    permute_coef    <= fetch_coef;
    permute_product <= fetch_product;
  end

  assign fetch_coef = ldpc_pkg::code_coef(frozen_layer, fetch_column);

  ldpc_gf_mul_const u_decision_product (
    .symbol      (record_line[32*FETCH_TAP + 28 +: 4]),
    .coefficient (fetch_coef),
    .product     (fetch_product)
  );

  // PHASE B: OUT VECTOR TO SORTER B
  // out[x] is the table value of group beta + h * (z + x), which is zero for group 0.
  assign offset = frozen_beta ^ permute_product;

  always_comb begin
    group_value[3:0] = 4'd0;
    for (int group = 1; group < 16; group++) begin
      group_value[4*group +: 4] = frozen_min1[4*group +: 4];
      if (frozen_owner[5*group +: 5] == permute_edge) begin
        group_value[4*group +: 4] = frozen_min2[4*group +: 4];
      end
    end
  end

  ldpc_gf_permute u_permute (
    .in_vector   (group_value),
    .offset      (offset),
    .coefficient (permute_coef),
    .out_vector  (sort_b_vector)
  );

  // PHASE B: SORTER B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranking_valid <= '0;
    end else begin
      ranking_valid <= {ranking_valid[SORT_STAGES-2:0], permute_valid};
    end
  end

  always_ff @(posedge clk) begin
    ranking_first  <= {ranking_first[SORT_STAGES-2:0], permute_edge == 5'd0};
  end

  // PHASE B: NEW DECISION
  // Only z, the three kept pairs and new candidate 0 can win. Any other symbol
  // has T = 15 + its new value, and T[z] is at most 15. Candidate 0 has value 0
  // and the lowest symbol of all zeros, so it alone can tie at 15. Equal keys
  // belong to one symbol, so the winners are simply OR-ed.
  assign decided_record = record_line[32*DECIDE_TAP +: 32];

  assign decision_symbol = {sort_b_symbols[3:0],
                            decided_record[7:4],
                            decided_record[15:12],
                            decided_record[23:20],
                            decided_record[31:28]};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      decision_key[9*i +: 9] = {decision_total(decision_symbol[4*i +: 4], decided_record, sort_b_symbols, sort_b_values),
                                decision_symbol[4*i +: 4]};
    end
    decision_order = '0;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          decision_order[4*i + (j < i ? j : j - 1)] = decision_key[9*i +: 9] <= decision_key[9*j +: 9];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
    end else begin
      compared_valid <= ranking_valid[SORT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    compared_first        <= ranking_first[SORT_STAGES-1];
    compared_order        <= decision_order;
    compared_symbol       <= decision_symbol[15:0];
    compared_old_decision <= decided_record[27:24];
    compared_message      <= {sort_b_symbols[3:0], sort_b_values[3:0],
                              sort_b_symbols[7:4], sort_b_values[7:4],
                              sort_b_symbols[11:8], sort_b_values[11:8],
                              sort_b_values[15:12]};
  end

  assign winner_symbol = {compared_message[27:24], compared_symbol};

  always_comb begin
    new_decision = 4'd0;
    for (int i = 0; i < 5; i++) begin
      decision_wins[i] = &compared_order[4*i +: 4];
      if (decision_wins[i]) begin
        new_decision = new_decision | winner_symbol[4*i +: 4];
      end
    end
  end

  // OUTPUT DELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], compared_valid};
      out_valid   <= delay_valid[DELAY_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[DELAY_STAGES-2:0], compared_first};
    delay_word  <= {delay_word[36*DELAY_STAGES-37:0], new_decision, compared_message, compared_old_decision};
    out_half         <= delay_word[36*DELAY_STAGES-1 -: 32];
    out_old_decision <= delay_word[36*DELAY_STAGES-33 -: 4];
    if (delay_first[DELAY_STAGES-1]) begin
      out_layer  <= frozen_layer;
      out_column <= frozen_first_column;
    end else begin
      out_column <= next_column(out_column);
    end
  end

  assign out_new_decision = out_half[31:28];

endmodule
