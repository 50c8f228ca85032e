// Syndromes of both layers as two rotating rings with fixed taps.
module ldpc_syndrome
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,              // clear and realign, from any state
  output logic                 clearing,
  input  logic                 row_valid,          // load row, ring moves on one row
  input  logic [18*4-1:0]      row_decision,
  input  logic                 fast_read_group,    // columns 9 to 17 in the read stage
  input  logic                 fast_read_first,    // read stage holds row 0
  output logic [9*8-1:0]       fast_syndrome,      // symbol i: {layer 1, layer 0} in [8i+7:8i]
  output logic [9*8-1:0]       fast_syndrome_again, // at the update, with fast_update_group
  input  logic                 fast_update_valid,
  input  logic [8:0]           fast_update_group,  // equal copies, one for each column pair
  input  logic [9*4-1:0]       fast_update_delta,  // old xor new decision, 0 if unchanged
  input  logic                 fast_rotate,
  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_layer,
  input  logic [LANES*5-1:0]   lane_column,
  input  logic [LANES*4-1:0]   lane_delta,
  output logic                 zero                // all zero, ring state of two cycles before
);

  localparam int LANE_SPREAD = 2 * (9 / LANES);

  // TAP POSITIONS
  // Ring position p holds check (p + rotation) mod 128. Positions are those
  // after the edge that applies an update. Every position below is taken
  // from a non-negative value, so mod 128 is its low seven bits and mod 18 a
  // single subtraction. The update and read logic takes the positions from
  // the constant tables below, never from these functions, so that the
  // rings are indexed with elaboration-time constants: called there with
  // loop indices, a function is elaborated as logic, with shifters across
  // the 1,024-bit rings and a divider for each '%'.
  function automatic int update_position(input int ring, input int column);
    return (256 - int'(code_shift(1'(ring), 5'(column))) - 1) & 127;
  endfunction

  function automatic int read_position(input int ring, input int column, input int first);
    return (256 - int'(code_shift(1'(ring), 5'(column))) + ((first != 0) ? 0 : 1)) & 127;
  endfunction

  // Stage 6 of fast mode reads the checks of stage 3 again, after one more
  // turn for columns 0 to 8 and two more for columns 9 to 17.
  function automatic int recheck_position(input int ring, input int column);
    return (256 - int'(code_shift(1'(ring), 5'(column))) - ((column >= 9) ? 1 : 0)) & 127;
  endfunction

  // A lane writes the edge of column c in cycle e = (c - o_k) mod 18 of its
  // slot, and the ring turns LANES times at the start of each written slot.
  function automatic int lane_position(input int ring, input int lane, input int column, input int layer);
    int edge_cycle;
    int turns;
    int position;
    int difference;
    edge_cycle = column - LANE_SPREAD * lane + 18;
    if (edge_cycle >= 18) begin
      edge_cycle = edge_cycle - 18;
    end
    turns = (edge_cycle + 1 < LANES) ? edge_cycle + 1 : LANES;
    position = lane - turns + 128;
    difference = int'(code_shift(1'b1, 5'(column))) - int'(code_shift(1'b0, 5'(column))) + 128;
    if ((ring == 0) && (layer == 1)) begin
      position = position + difference;
    end
    if ((ring == 1) && (layer == 0)) begin
      position = position + 128 - difference;
    end
    return position & 127;
  endfunction

  function automatic logic is_tap(input int ring, input int position);
    logic hit;
    hit = 1'b0;
    for (int column = 0; column < 18; column++) begin
      if (update_position(ring, column) == position) begin
        hit = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int layer = 0; layer < 2; layer++) begin
          if (lane_position(ring, lane, column, layer) == position) begin
            hit = 1'b1;
          end
        end
      end
    end
    return hit;
  endfunction

  // POSITION TABLES
  // Seven bits an entry: update and recheck at 18*ring + column, read at
  // 2*(18*ring + column) + first, lane at 2*(18*(LANES*ring + lane) +
  // column) + layer.
  function automatic logic [2*18*7-1:0] update_table();
    logic [2*18*7-1:0] positions;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 18; c++) begin
        positions[7*(18*r + c) +: 7] = 7'(update_position(r, c));
      end
    end
    return positions;
  endfunction

  function automatic logic [2*18*7-1:0] recheck_table();
    logic [2*18*7-1:0] positions;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 18; c++) begin
        positions[7*(18*r + c) +: 7] = 7'(recheck_position(r, c));
      end
    end
    return positions;
  endfunction

  function automatic logic [2*18*2*7-1:0] read_table();
    logic [2*18*2*7-1:0] positions;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 18; c++) begin
        for (int first = 0; first < 2; first++) begin
          positions[7*(2*(18*r + c) + first) +: 7] = 7'(read_position(r, c, first));
        end
      end
    end
    return positions;
  endfunction

  function automatic logic [2*LANES*18*2*7-1:0] lane_table();
    logic [2*LANES*18*2*7-1:0] positions;
    for (int r = 0; r < 2; r++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < 18; c++) begin
          for (int layer = 0; layer < 2; layer++) begin
            positions[7*(2*(18*(LANES*r + lane) + c) + layer) +: 7] = 7'(lane_position(r, lane, c, layer));
          end
        end
      end
    end
    return positions;
  endfunction

  localparam logic [2*18*7-1:0]         UPDATE_AT = update_table();
  localparam logic [2*18*7-1:0]         RECHECK_AT = recheck_table();
  localparam logic [2*18*2*7-1:0]       READ_AT = read_table();
  localparam logic [2*LANES*18*2*7-1:0] LANE_AT = lane_table();

  // CLEAR AND ALIGN
  // A clear first turns the rings back to rotation 0, if they are not there,
  // and then runs one lap feeding zeros in at the wrap.
  logic [6:0] rotation;
  logic       aligning;
  logic       lapping;
  logic       rotate;
  logic [LANES-1:0] lane_turn;

  assign clearing = aligning || lapping;
  assign rotate = row_valid || fast_rotate || clearing || (lane_turn != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligning <= 1'b0;
      lapping <= 1'b1;
    end else if (clear) begin
      aligning <= (rotation != 7'd0);
      lapping <= (rotation == 7'd0);
    end else if (aligning) begin
      aligning <= (rotation != 7'd127);
      lapping <= (rotation == 7'd127);
    end else if (lapping) begin
      lapping <= (rotation != 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 7'd0;
    end else if (rotate) begin
      rotation <= rotation + 7'd1;
    end
  end

  // LANE UPDATES
  logic [LANES-1:0]   lane_valid_q;
  logic [LANES-1:0]   lane_layer_q;
  logic [LANES*5-1:0] lane_column_q;
  logic [LANES*4-1:0] lane_delta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      lane_turn <= '0;
    end else begin
      lane_valid_q <= lane_valid;
      lane_turn <= {lane_turn[LANES-2:0], lane_valid[0] && (lane_column[4:0] == 5'd0)};
    end
  end

  always_ff @(posedge clk) begin
    lane_layer_q <= lane_layer;
    lane_column_q <= lane_column;
    lane_delta_q <= lane_delta;
  end

  // UPDATE SOURCES
  // Entry p of ring r is [4 * (128r + p) +: 4] of the flat vectors.
  logic [2*128*4-1:0]   update;
  logic [18*4-1:0]      column_delta;
  logic [2*LANES*4-1:0] lane_product;
  logic                 updating;

  assign updating = rotate || fast_update_valid || (lane_valid_q != '0);

  always_comb begin
    for (int c = 0; c < 18; c++) begin
      if (row_valid) begin
        column_delta[4*c +: 4] = row_decision[4*c +: 4];
      end else if (fast_update_valid && (fast_update_group[c % 9] == (c >= 9))) begin
        column_delta[4*c +: 4] = fast_update_delta[4*(c%9) +: 4];
      end else begin
        column_delta[4*c +: 4] = 4'd0;
      end
    end
    for (int ring = 0; ring < 2; ring++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_product[4*(LANES*ring + lane) +: 4] = gf_mul(code_coef(1'(ring), lane_column_q[5*lane +: 5]),
                                                          lane_delta_q[4*lane +: 4]);
      end
    end
  end

  always_comb begin
    update = '0;
    for (int ring = 0; ring < 2; ring++) begin
      for (int c = 0; c < 18; c++) begin
        update[4*(128*ring + int'(UPDATE_AT[7*(18*ring + c) +: 7])) +: 4]
            = update[4*(128*ring + int'(UPDATE_AT[7*(18*ring + c) +: 7])) +: 4]
            ^ gf_mul(code_coef(1'(ring), 5'(c)), column_delta[4*c +: 4]);
        for (int lane = 0; lane < LANES; lane++) begin
          for (int layer = 0; layer < 2; layer++) begin
            if (lane_valid_q[lane] && (lane_column_q[5*lane +: 5] == 5'(c)) && (lane_layer_q[lane] == 1'(layer))) begin
              update[4*(128*ring + int'(LANE_AT[7*(2*(18*(LANES*ring + lane) + c) + layer) +: 7])) +: 4]
                  = update[4*(128*ring + int'(LANE_AT[7*(2*(18*(LANES*ring + lane) + c) + layer) +: 7])) +: 4]
                    ^ lane_product[4*(LANES*ring + lane) +: 4];
            end
          end
        end
      end
    end
  end

  // RINGS
  // Entries that no update reaches only shift, on a clock that runs when the
  // rings turn.
  logic rotate_clk;
  logic tap_clk;
  logic [2*128*4-1:0] ring;

  ldpc_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (rotate),
    .test_mode (test_mode),
    .gated_clk (rotate_clk)
  );

  ldpc_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (updating),
    .test_mode (test_mode),
    .gated_clk (tap_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_ring
    for (genvar p = 0; p < 128; p++) begin : g_entry
      logic [3:0] shifted;
      logic [3:0] entry;

      if (p == 127) begin : g_wrap
        assign shifted = clearing ? 4'd0 : ring[4*(128*r) +: 4];
      end else begin : g_shift
        assign shifted = ring[4*(128*r + p + 1) +: 4];
      end

      if (is_tap(r, p)) begin : g_tap
        always_ff @(posedge tap_clk) begin
          entry <= (rotate ? shifted : entry) ^ update[4*(128*r + p) +: 4];
        end
      end else begin : g_plain
        always_ff @(posedge rotate_clk) begin
          entry <= shifted;
        end
      end

      assign ring[4*(128*r + p) +: 4] = entry;
    end
  end

  // FAST-MODE READS
  // Row 0 is read before the first turn of the iteration, so its taps sit
  // one position lower than those of the other rows.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int r = 0; r < 2; r++) begin
        case ({fast_read_group, fast_read_first})
          2'b00: fast_syndrome[8*i + 4*r +: 4] = ring[4*(128*r + int'(READ_AT[7*(2*(18*r + i) + 0) +: 7])) +: 4];
          2'b01: fast_syndrome[8*i + 4*r +: 4] = ring[4*(128*r + int'(READ_AT[7*(2*(18*r + i) + 1) +: 7])) +: 4];
          2'b10: fast_syndrome[8*i + 4*r +: 4] = ring[4*(128*r + int'(READ_AT[7*(2*(18*r + i + 9) + 0) +: 7])) +: 4];
          default: fast_syndrome[8*i + 4*r +: 4] = ring[4*(128*r + int'(READ_AT[7*(2*(18*r + i + 9) + 1) +: 7])) +: 4];
        endcase
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int r = 0; r < 2; r++) begin
        if (fast_update_group[i]) begin
          fast_syndrome_again[8*i + 4*r +: 4] = ring[4*(128*r + int'(RECHECK_AT[7*(18*r + i + 9) +: 7])) +: 4];
        end else begin
          fast_syndrome_again[8*i + 4*r +: 4] = ring[4*(128*r + int'(RECHECK_AT[7*(18*r + i) +: 7])) +: 4];
        end
      end
    end
  end

  // ZERO TEST
  logic [15:0] partial_any;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      partial_any[g] <= (ring[64*g +: 64] != '0);
    end
    zero <= (partial_any == '0);
  end

endmodule
