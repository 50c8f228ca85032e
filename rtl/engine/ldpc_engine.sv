// Decoder engine partition: 27 memories, loader, fast mode, min-max lanes and unloader.
module ldpc_engine
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  engine_id,
  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  input  logic        ld_first,
  input  logic        ld_last,
  input  logic        ld_soft,
  input  logic [6:0]  ld_tag,
  input  logic        ld_bist_start,
  output logic        rt_valid,
  output logic [63:0] rt_data,
  output logic        rt_last,
  output logic [15:0] rt_status,
  input  logic        rt_credit,
  output logic        rt_idle,
  output logic        rt_bist_done,
  output logic        rt_bist_fail,
  input  logic        ring_clk,
  input  logic        ring_in_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_rst_n,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  localparam int LANE_SPREAD = 2 * (9 / LANES);

  // The flow stitches the scan chains.
  assign scan_out = '0;

  // RESET DISTRIBUTION
  // One register for each region of the floorplan: control, the two
  // posterior rows, the message row, and the lanes with BIST.
  logic       reset_pin_n;
  logic [4:0] reset_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_n <= {5{reset_pin_n}};
  end

  // INPUT PORT REGISTERS
  logic [1:0]  engine_id_q;
  logic        ld_valid_q;
  logic [63:0] ld_data_q;
  logic        ld_first_q;
  logic        ld_last_q;
  logic        ld_soft_q;
  logic [6:0]  ld_tag_q;
  logic        ld_bist_start_q;
  logic        rt_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_pin_n) begin
      ld_valid_q <= 1'b0;
      ld_bist_start_q <= 1'b0;
      rt_credit_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_bist_start_q <= ld_bist_start;
      rt_credit_q <= rt_credit;
    end
  end

  always_ff @(posedge clk) begin
    engine_id_q <= engine_id;
    ld_data_q <= ld_data;
    ld_first_q <= ld_first;
    ld_last_q <= ld_last;
    ld_soft_q <= ld_soft;
    ld_tag_q <= ld_tag;
  end

  // RING NODE
  logic [3:0] fast_limit;
  logic [4:0] min_max_limit;
  logic       config_valid;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_fail;
  logic [4:0] bist_fail_memory;

  ldpc_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_in_rst_n    (ring_in_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_rst_n   (ring_out_rst_n),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .engine_id        (engine_id_q),
    .clk              (clk),
    .rst_n            (reset_n[4]),
    .fast_limit       (fast_limit),
    .min_max_limit    (min_max_limit),
    .config_valid     (config_valid),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_memory (bist_fail_memory)
  );

  // BIST
  logic              bist_read;
  logic [6:0]        bist_read_address;
  logic              bist_write;
  logic [6:0]        bist_write_address;
  logic [3*64-1:0]   bist_write_data;   // south, middle and north rows
  logic [27*64-1:0]  capture;            // post[0..17] then msg[0..8]

  ldpc_bist u_bist (
    .clk               (clk),
    .rst_n             (reset_n[4]),
    .start             (ld_bist_start_q),
    .busy              (bist_busy),
    .done              (bist_done),
    .fail              (bist_fail),
    .fail_memory       (bist_fail_memory),
    .mem_read          (bist_read),
    .mem_read_address  (bist_read_address),
    .mem_write         (bist_write),
    .mem_write_address (bist_write_address),
    .mem_write_data    (bist_write_data),
    .mem_read_data     (capture)
  );

  // MODE CONTROL
  logic        idle;
  logic        accept;
  logic        load_start;
  logic        load_done;
  logic        load_error;
  logic        fast_start;
  logic        fast_done;
  logic        zero;
  logic        min_max_start;
  logic        min_max_read;
  logic [4:0]  min_max_cycle;
  logic [5:0]  min_max_slot;
  logic        min_max_layer;
  logic        min_max_feed;
  logic        unload_start;
  logic        unload_busy;
  logic        syndrome_clear;
  logic        syndrome_clearing;
  logic [15:0] status;

  ldpc_mode_control u_mode_control (
    .clk               (clk),
    .rst_n             (reset_n[0]),
    .engine_id         (engine_id_q),
    .config_valid      (config_valid),
    .fast_limit        (fast_limit),
    .min_max_limit     (min_max_limit),
    .bist_start        (ld_bist_start_q),
    .bist_busy         (bist_busy),
    .idle              (idle),
    .accept            (accept),
    .load_start        (load_start),
    .load_tag          (ld_tag_q),
    .load_done         (load_done),
    .load_error        (load_error),
    .fast_start        (fast_start),
    .fast_done         (fast_done),
    .zero              (zero),
    .min_max_start     (min_max_start),
    .min_max_read      (min_max_read),
    .min_max_cycle     (min_max_cycle),
    .min_max_slot      (min_max_slot),
    .min_max_layer     (min_max_layer),
    .min_max_feed      (min_max_feed),
    .unload_start      (unload_start),
    .unload_busy       (unload_busy),
    .syndrome_clear    (syndrome_clear),
    .syndrome_clearing (syndrome_clearing),
    .status            (status)
  );

  // LOADER
  logic [17:0]      load_post_read;
  logic [18*7-1:0]  load_post_read_row;
  logic [17:0]      load_post_write;
  logic [18*7-1:0]  load_post_write_row;
  logic [18*64-1:0] load_post_data;
  logic [8:0]       load_msg_write;
  logic [9*7-1:0]   load_msg_row;
  logic [18*4-1:0]  load_decision;
  logic             row_valid;
  logic [18*4-1:0]  row_decision;

  ldpc_loader u_loader (
    .clk               (clk),
    .rst_n             (reset_n[0]),
    .accept            (accept),
    .beat_valid        (ld_valid_q),
    .beat_data         (ld_data_q),
    .beat_first        (ld_first_q),
    .beat_last         (ld_last_q),
    .beat_soft         (ld_soft_q),
    .start             (load_start),
    .done              (load_done),
    .error             (load_error),
    .post_read_enable  (load_post_read),
    .post_read_row     (load_post_read_row),
    .post_read_data    (capture[0 +: 18*64]),
    .post_write_enable (load_post_write),
    .post_write_row    (load_post_write_row),
    .post_write_data   (load_post_data),
    .msg_write_enable  (load_msg_write),
    .msg_write_row     (load_msg_row),
    .decision          (load_decision),
    .row_valid         (row_valid),
    .row_decision      (row_decision)
  );

  // FAST MODE
  logic             fast_active;
  logic [17:0]      fast_post_read;
  logic [18*7-1:0]  fast_post_read_row;
  logic [17:0]      fast_post_write;
  logic [6:0]       fast_write_row;
  logic [18*64-1:0] fast_post_data;
  logic [8:0]       fast_msg_read;
  logic [6:0]       fast_msg_read_row;
  logic [17:0]      fast_msg_half;
  logic [18*4-1:0]  fast_decision;
  logic [9*64-1:0]  fast_sort_vector;
  logic [9*4-1:0]   sort_best_symbol;
  logic [9*4-1:0]   sort_best_value;
  logic             fast_read_group;
  logic             fast_read_first;
  logic [9*8-1:0]   fast_syndrome;
  logic [9*8-1:0]   fast_syndrome_again;
  logic             fast_update_valid;
  logic [8:0]       fast_update_group;
  logic [9*4-1:0]   fast_update_delta;
  logic             fast_rotate;

  ldpc_fast_update u_fast_update (
    .clk                   (clk),
    .rst_n                 (reset_n[0]),
    .start                 (fast_start),
    .done                  (fast_done),
    .active                (fast_active),
    .post_read_enable      (fast_post_read),
    .post_read_row         (fast_post_read_row),
    .post_read_data        (capture[0 +: 18*64]),
    .post_write_enable     (fast_post_write),
    .post_write_row        (fast_write_row),
    .post_write_data       (fast_post_data),
    .msg_read_enable       (fast_msg_read),
    .msg_read_row          (fast_msg_read_row),
    .msg_read_data         (capture[18*64 +: 9*64]),
    .msg_write_half        (fast_msg_half),
    .msg_write_decision    (fast_decision),
    .sort_vector           (fast_sort_vector),
    .sort_symbol           (sort_best_symbol),
    .sort_value            (sort_best_value),
    .syndrome_read_group   (fast_read_group),
    .syndrome_read_first   (fast_read_first),
    .syndrome              (fast_syndrome),
    .syndrome_again        (fast_syndrome_again),
    .syndrome_update_valid (fast_update_valid),
    .syndrome_update_group (fast_update_group),
    .syndrome_update_delta (fast_update_delta),
    .syndrome_rotate       (fast_rotate)
  );

  // MIN-MAX READ SCHEDULE
  // In cycle e of a slot lane k reads column (o_k + e) mod 18 of check
  // 2t + k, at row (check + shift) mod 128.
  logic [LANES*5-1:0] lane_read_column;
  logic [LANES*7-1:0] lane_read_row;
  logic [17:0]        post_lane_read;
  logic [18*7-1:0]    post_lane_row;
  logic [8:0]         msg_lane_read;
  logic [9*7-1:0]     msg_lane_row;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_read_column[5*k +: 5] = mod18(6'(min_max_cycle) + 6'(LANE_SPREAD * k));
      lane_read_row[7*k +: 7] = {min_max_slot, 1'b0} + 7'(k) + code_shift(min_max_layer, lane_read_column[5*k +: 5]);
    end
    for (int c = 0; c < 18; c++) begin
      post_lane_read[c] = 1'b0;
      post_lane_row[7*c +: 7] = lane_read_row[6:0];
      for (int k = 0; k < LANES; k++) begin
        if (lane_read_column[5*k +: 5] == 5'(c)) begin
          post_lane_read[c] = min_max_read;
          post_lane_row[7*c +: 7] = lane_read_row[7*k +: 7];
        end
      end
    end
    for (int j = 0; j < 9; j++) begin
      msg_lane_read[j] = 1'b0;
      msg_lane_row[7*j +: 7] = lane_read_row[6:0];
      for (int k = 0; k < LANES; k++) begin
        if (lane_read_column[5*k+1 +: 4] == 4'(j)) begin
          msg_lane_read[j] = min_max_read;
          msg_lane_row[7*j +: 7] = lane_read_row[7*k +: 7];
        end
      end
    end
  end

  // LANE FEED
  // Read words reach the lanes three cycles after the read.
  logic [2:0]         feed_valid;
  logic [4:0]         feed_cycle_1;
  logic [4:0]         feed_cycle_2;
  logic               feed_first;
  logic [2:0]         feed_layer;
  logic [LANES*5-1:0] feed_column;
  logic [LANES*18-1:0] feed_post_select;  // one-hot column of each lane
  logic [LANES*18-1:0] feed_half_select;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      feed_valid <= 3'b000;
    end else begin
      feed_valid <= {feed_valid[1:0], min_max_read};
    end
  end

  // The column selects are decoded a cycle early and held in registers of
  // their own, one for each lane, column and word half, because each one
  // drives a column's share of the lane input muxes, which lie beside that
  // column's capture registers.
  always_ff @(posedge clk) begin
    feed_cycle_1 <= min_max_cycle;
    feed_cycle_2 <= feed_cycle_1;
    feed_first <= (feed_cycle_2 == 5'd0);
    feed_layer <= {feed_layer[1:0], min_max_layer};
    for (int k = 0; k < LANES; k++) begin
      feed_column[5*k +: 5] <= mod18(6'(feed_cycle_2) + 6'(LANE_SPREAD * k));
      for (int c = 0; c < 18; c++) begin
        feed_post_select[18*k + c] <= (mod18(6'(feed_cycle_2) + 6'(LANE_SPREAD * k)) == 5'(c));
        feed_half_select[18*k + c] <= (mod18(6'(feed_cycle_2) + 6'(LANE_SPREAD * k)) == 5'(c));
      end
    end
  end

  // LANES AND SORTERS
  logic [LANES-1:0]      lane_in_valid;
  logic [LANES*64-1:0]   lane_in_post;
  logic [LANES*32-1:0]   lane_in_half;
  logic [LANES*64-1:0]   lane_sort_a_vector;
  logic [LANES*64-1:0]   lane_sort_b_vector;
  logic [2*LANES*16-1:0] sort_symbols;
  logic [2*LANES*16-1:0] sort_values;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES-1:0]      lane_out_layer;
  logic [LANES*5-1:0]    lane_out_column;
  logic [LANES*32-1:0]   lane_out_half;
  logic [LANES*4-1:0]    lane_old_decision;
  logic [LANES*4-1:0]    lane_new_decision;

  assign lane_in_valid = {LANES{feed_valid[2] && min_max_feed}};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_in_post[64*k +: 64] = '0;
      lane_in_half[32*k +: 32] = '0;
      for (int c = 0; c < 18; c++) begin
        lane_in_post[64*k +: 64] |= {64{feed_post_select[18*k + c]}} & capture[64*c +: 64];
        lane_in_half[32*k +: 32] |= {32{feed_half_select[18*k + c]}} & capture[18*64 + 32*c +: 32];
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ldpc_minmax_lane u_lane (
      .clk              (clk),
      .rst_n            (reset_n[4]),
      .in_valid         (lane_in_valid[k]),
      .in_first         (feed_first),
      .in_layer         (feed_layer[2]),
      .in_column        (feed_column[5*k +: 5]),
      .in_post          (lane_in_post[64*k +: 64]),
      .in_half          (lane_in_half[32*k +: 32]),
      .sort_a_vector    (lane_sort_a_vector[64*k +: 64]),
      .sort_a_symbols   (sort_symbols[16*(2*k) +: 16]),
      .sort_a_values    (sort_values[16*(2*k) +: 16]),
      .sort_b_vector    (lane_sort_b_vector[64*k +: 64]),
      .sort_b_symbols   (sort_symbols[16*(2*k+1) +: 16]),
      .sort_b_values    (sort_values[16*(2*k+1) +: 16]),
      .out_valid        (lane_out_valid[k]),
      .out_layer        (lane_out_layer[k]),
      .out_column       (lane_out_column[5*k +: 5]),
      .out_half         (lane_out_half[32*k +: 32]),
      .out_old_decision (lane_old_decision[4*k +: 4]),
      .out_new_decision (lane_new_decision[4*k +: 4])
    );
  end

  // SORTERS
  // The lanes share the first 2 * LANES sorters with fast mode. The other
  // fast-mode symbols need only the minimum and its symbol, which a
  // comparison tree gives at a fifth of a sorter's cells.
  for (genvar i = 0; i < 9; i++) begin : g_sorter
    if (i < 2 * LANES) begin : g_shared
      logic [63:0] sort_input;

      if (i % 2 == 0) begin : g_a
        assign sort_input = fast_active ? fast_sort_vector[64*i +: 64] : lane_sort_a_vector[64*(i/2) +: 64];
      end else begin : g_b
        assign sort_input = fast_active ? fast_sort_vector[64*i +: 64] : lane_sort_b_vector[64*(i/2) +: 64];
      end

      ldpc_sorter u_sorter (
        .clk         (clk),
        .in_vector   (sort_input),
        .out_symbols (sort_symbols[16*i +: 16]),
        .out_values  (sort_values[16*i +: 16])
      );

      assign sort_best_symbol[4*i +: 4] = sort_symbols[16*i +: 4];
      assign sort_best_value[4*i +: 4] = sort_values[16*i +: 4];
    end else begin : g_fast
      ldpc_min_finder u_min_finder (
        .clk        (clk),
        .in_vector  (fast_sort_vector[64*i +: 64]),
        .out_symbol (sort_best_symbol[4*i +: 4]),
        .out_value  (sort_best_value[4*i +: 4])
      );
    end
  end

  // LANE WRITES
  // A lane's write is the check read two slots before; the slot counter of
  // the writes moves on after the last edge of each check.
  logic [5:0]         write_slot;
  logic [LANES*7-1:0] lane_write_row;
  logic [LANES*4-1:0] lane_out_delta;
  logic [8:0]         msg_lane_write;
  logic [9*2-1:0]     msg_lane_half;
  logic [9*7-1:0]     msg_lane_write_row;
  logic [9*32-1:0]    msg_lane_data;

  always_ff @(posedge clk) begin
    if (!reset_n[0] || min_max_start) begin
      write_slot <= 6'd0;
    end else if (lane_out_valid[0] && (lane_out_column[4:0] == 5'd17)) begin
      write_slot <= write_slot + 6'd1;
    end
  end

  assign lane_out_delta = lane_old_decision ^ lane_new_decision;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_write_row[7*k +: 7] = {write_slot, 1'b0} + 7'(k) + code_shift(lane_out_layer[k], lane_out_column[5*k +: 5]);
    end
    for (int j = 0; j < 9; j++) begin
      msg_lane_write[j] = 1'b0;
      msg_lane_half[2*j +: 2] = 2'b00;
      msg_lane_write_row[7*j +: 7] = lane_write_row[6:0];
      msg_lane_data[32*j +: 32] = lane_out_half[31:0];
      for (int k = 0; k < LANES; k++) begin
        if (lane_out_valid[k] && (lane_out_column[5*k+1 +: 4] == 4'(j))) begin
          msg_lane_write[j] = 1'b1;
          msg_lane_half[2*j +: 2] = lane_out_column[5*k] ? 2'b10 : 2'b01;
          msg_lane_write_row[7*j +: 7] = lane_write_row[7*k +: 7];
          msg_lane_data[32*j +: 32] = lane_out_half[32*k +: 32];
        end
      end
    end
  end

  // SYNDROME
  ldpc_syndrome u_syndrome (
    .clk               (clk),
    .rst_n             (reset_n[0]),
    .test_mode         (test_mode),
    .clear             (syndrome_clear),
    .clearing          (syndrome_clearing),
    .row_valid         (row_valid),
    .row_decision      (row_decision),
    .fast_read_group   (fast_read_group),
    .fast_read_first   (fast_read_first),
    .fast_syndrome     (fast_syndrome),
    .fast_syndrome_again (fast_syndrome_again),
    .fast_update_valid (fast_update_valid),
    .fast_update_group (fast_update_group),
    .fast_update_delta (fast_update_delta),
    .fast_rotate       (fast_rotate),
    .lane_valid        (lane_out_valid),
    .lane_layer        (lane_out_layer),
    .lane_column       (lane_out_column),
    .lane_delta        (lane_out_delta),
    .zero              (zero)
  );

  // UNLOADER
  logic        unload_read;
  logic [6:0]  unload_row;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  ldpc_unloader u_unloader (
    .clk         (clk),
    .rst_n       (reset_n[0]),
    .start       (unload_start),
    .busy        (unload_busy),
    .credit      (rt_credit_q),
    .read_enable (unload_read),
    .read_row    (unload_row),
    .read_data   (capture[18*64 +: 8*64]),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      rt_valid <= 1'b0;
      rt_last <= 1'b0;
      rt_idle <= 1'b0;
      rt_bist_done <= 1'b0;
      rt_bist_fail <= 1'b0;
    end else begin
      rt_valid <= beat_valid;
      rt_last <= beat_last;
      rt_idle <= idle;
      rt_bist_done <= bist_done;
      rt_bist_fail <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    rt_data <= beat_data;
    rt_status <= status;
  end

  // POSTERIOR MEMORIES
  for (genvar c = 0; c < 18; c++) begin : g_post
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    always_comb begin
      if (bist_busy) begin
        read_enable = bist_read;
        read_address = bist_read_address;
        write_enable = bist_write;
        write_address = bist_write_address;
        write_data = bist_write_data[64*(c / 9 * 2) +: 64];
      end else if (fast_active) begin
        read_enable = fast_post_read[c];
        read_address = fast_post_read_row[7*c +: 7];
        write_enable = fast_post_write[c];
        write_address = fast_write_row;
        write_data = fast_post_data[64*c +: 64];
      end else begin
        read_enable = load_post_read[c] || post_lane_read[c];
        read_address = min_max_read ? post_lane_row[7*c +: 7] : load_post_read_row[7*c +: 7];
        write_enable = load_post_write[c];
        write_address = load_post_write_row[7*c +: 7];
        write_data = load_post_data[64*c +: 64];
      end
    end

    ldpc_sram_128x64 #(
      .HALF_MASK (1'b0)
    ) u_sram (
      .clk           (clk),
      .rst_n         (reset_n[1 + c / 9]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (capture[64*c +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_half    (2'b11)
    );
  end

  // MESSAGE MEMORIES
  // Load and fast mode write a decision with a zero message into each half
  // that they update; lanes write one whole half-word.
  for (genvar j = 0; j < 9; j++) begin : g_msg
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [1:0]  write_half;
    logic [7:0]  decisions;

    assign decisions = fast_active ? {fast_decision[4*(2*j+1) +: 4], fast_decision[4*(2*j) +: 4]}
                                   : {load_decision[4*(2*j+1) +: 4], load_decision[4*(2*j) +: 4]};

    always_comb begin
      if (bist_busy) begin
        read_enable = bist_read;
        read_address = bist_read_address;
        write_enable = bist_write;
        write_address = bist_write_address;
        write_data = bist_write_data[64 +: 64];
        write_half = 2'b11;
      end else if (fast_active) begin
        read_enable = fast_msg_read[j];
        read_address = fast_msg_read_row;
        write_enable = fast_msg_half[2*j] || fast_msg_half[2*j+1];
        write_address = fast_write_row;
        write_data = {decisions[7:4], 28'd0, decisions[3:0], 28'd0};
        write_half = {fast_msg_half[2*j+1], fast_msg_half[2*j]};
      end else if (min_max_read || (lane_out_valid != '0)) begin
        read_enable = msg_lane_read[j];
        read_address = msg_lane_row[7*j +: 7];
        write_enable = msg_lane_write[j];
        write_address = msg_lane_write_row[7*j +: 7];
        write_data = {msg_lane_data[32*j +: 32], msg_lane_data[32*j +: 32]};
        write_half = msg_lane_half[2*j +: 2];
      end else begin
        read_enable = (j < 8) && unload_read;
        read_address = unload_row;
        write_enable = load_msg_write[j];
        write_address = load_msg_row[7*j +: 7];
        write_data = {decisions[7:4], 28'd0, decisions[3:0], 28'd0};
        write_half = 2'b11;
      end
    end

    ldpc_sram_128x64 #(
      .HALF_MASK (1'b1)
    ) u_sram (
      .clk           (clk),
      .rst_n         (reset_n[3]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (capture[18*64 + 64*j +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_half    (write_half)
    );
  end

endmodule
