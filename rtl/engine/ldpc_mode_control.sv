// Codeword sequencing, fall-back, min-max slots and status.
module ldpc_mode_control
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  engine_id,
  input  logic        config_valid,
  input  logic [3:0]  fast_limit,
  input  logic [4:0]  min_max_limit,
  input  logic        bist_start,
  input  logic        bist_busy,
  output logic        idle,              // no codeword, configuration loaded, no BIST
  output logic        accept,            // loader may start a codeword
  input  logic        load_start,
  input  logic [6:0]  load_tag,
  input  logic        load_done,
  input  logic        load_error,
  output logic        fast_start,
  input  logic        fast_done,
  input  logic        zero,              // syndrome zero test, two cycles behind
  output logic        min_max_start,
  output logic        min_max_read,      // lanes read in this cycle
  output logic [4:0]  min_max_cycle,     // cycle of the slot
  output logic [5:0]  min_max_slot,      // check group of the layer
  output logic        min_max_layer,
  output logic        min_max_feed,      // read data may enter the lanes
  output logic        unload_start,
  input  logic        unload_busy,
  output logic        syndrome_clear,
  input  logic        syndrome_clearing,
  output logic [15:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FAST,
    FAST_TEST,
    MIN_MAX,
    UNLOAD
  } state_t;

  state_t     state;
  logic [3:0] fast_bound;
  logic [4:0] min_max_bound;
  logic [3:0] fast_count;
  logic       test_wait;
  logic [6:0] tag;
  logic       finish;
  logic       finish_fail;
  logic       finish_mode;
  logic [4:0] finish_iterations;
  logic       enter_fast;
  logic       enter_min_max;

  assign accept = (state == IDLE) && config_valid && !bist_busy && !bist_start && !syndrome_clearing;
  assign idle = accept && !load_start;

  // SLOT SCHEDULE
  // Reads of a slot resuming after a pause are issued before the retest is
  // known. The retest arrives in cycle 3, before the first word reaches a
  // lane, so a success drops those words there.
  logic       slot_reads;
  logic [1:0] history;             // reads in the two slots before
  logic       paused;
  logic [1:0] pause_slots;
  logic [4:0] started;             // iterations whose first read was issued
  logic       slot_end;
  logic       test_cycle;
  logic       retest;
  logic       cancel;
  logic       confirm;
  logic [5:0] next_slot;
  logic       next_layer;
  logic       left;
  logic [1:0] next_pause_slots;
  logic       min_max_finish;
  logic       min_max_fail;

  assign slot_end = (min_max_cycle == 5'd17);
  assign test_cycle = (state == MIN_MAX) && (min_max_cycle == 5'd3);
  assign retest = paused && (pause_slots == 2'd3);
  assign cancel = test_cycle && retest && zero;
  assign confirm = slot_reads && !cancel;
  assign min_max_read = (state == MIN_MAX) && slot_reads;
  assign min_max_feed = (state == MIN_MAX) && !cancel;

  always_comb begin
    next_slot = min_max_slot;
    next_layer = min_max_layer;
    if (slot_reads) begin
      next_slot = min_max_slot + 6'd1;
      if (min_max_slot == 6'd63) begin
        next_layer = !min_max_layer;
      end
    end
    left = !((next_slot == 6'd0) && !next_layer && (started == min_max_bound));
    next_pause_slots = pause_slots + 2'd1;
  end

  always_comb begin
    min_max_finish = 1'b0;
    min_max_fail = 1'b0;
    if (test_cycle) begin
      if (retest) begin
        min_max_finish = zero || !slot_reads;
        min_max_fail = !zero;
      end else if (!paused && !slot_reads && (history == 2'b00)) begin
        min_max_finish = 1'b1;
        min_max_fail = !zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || enter_min_max) begin
      min_max_cycle <= 5'd0;
      slot_reads <= enter_min_max;
      history <= 2'b00;
      paused <= 1'b0;
      pause_slots <= 2'd0;
      started <= 5'd0;
      min_max_slot <= 6'd0;
      min_max_layer <= 1'b0;
    end else if (state == MIN_MAX) begin
      if (slot_end) begin
        min_max_cycle <= 5'd0;
        min_max_slot <= next_slot;
        min_max_layer <= next_layer;
        history <= {history[0], slot_reads};
        pause_slots <= next_pause_slots;
        slot_reads <= left && !(paused && (next_pause_slots != 2'd3));
      end else begin
        min_max_cycle <= min_max_cycle + 5'd1;
      end
      if (test_cycle) begin
        if (confirm && (min_max_slot == 6'd0) && !min_max_layer) begin
          started <= started + 5'd1;
        end
        if (retest) begin
          paused <= 1'b0;
        end else if (!paused && zero && history[0]) begin
          paused <= 1'b1;
          pause_slots <= 2'd0;
        end
      end
    end
  end

  // CODEWORD STATES
  // The last load row reaches the rings four cycles before the loader is
  // done, so the zero test already covers it then. After a fast-mode
  // iteration the test needs two more cycles.
  always_comb begin
    finish = 1'b0;
    finish_fail = 1'b0;
    finish_mode = 1'b0;
    finish_iterations = 5'd0;
    enter_fast = 1'b0;
    enter_min_max = 1'b0;
    case (state)
      LOAD: begin
        if (load_done) begin
          if (load_error || zero) begin
            finish = 1'b1;
            finish_fail = load_error;
          end else if (fast_bound != 4'd0) begin
            enter_fast = 1'b1;
          end else if (min_max_bound != 5'd0) begin
            enter_min_max = 1'b1;
          end else begin
            finish = 1'b1;
            finish_fail = 1'b1;
          end
        end
      end
      FAST_TEST: begin
        if (!test_wait) begin
          finish_iterations = {1'b0, fast_count};
          if (zero) begin
            finish = 1'b1;
          end else if (fast_count != fast_bound) begin
            enter_fast = 1'b1;
          end else if (min_max_bound != 5'd0) begin
            enter_min_max = 1'b1;
          end else begin
            finish = 1'b1;
            finish_fail = 1'b1;
          end
        end
      end
      MIN_MAX: begin
        finish = min_max_finish;
        finish_fail = min_max_fail;
        finish_mode = 1'b1;
        finish_iterations = started;
      end
      default: begin
      end
    endcase
  end

  assign fast_start = enter_fast;
  assign min_max_start = enter_min_max;
  assign unload_start = finish;
  assign syndrome_clear = finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fast_count <= 4'd0;
      test_wait <= 1'b0;
    end else begin
      if (enter_fast) begin
        state <= FAST;
        fast_count <= fast_count + 4'd1;
      end else if (enter_min_max) begin
        state <= MIN_MAX;
      end else if (finish) begin
        state <= UNLOAD;
      end else begin
        case (state)
          IDLE: begin
            if (load_start) begin
              state <= LOAD;
              fast_count <= 4'd0;
            end
          end
          FAST: begin
            if (fast_done) begin
              state <= FAST_TEST;
              test_wait <= 1'b1;
            end
          end
          FAST_TEST: begin
            test_wait <= 1'b0;
          end
          UNLOAD: begin
            if (!unload_busy && !syndrome_clearing) begin
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 7'd0;
      fast_bound <= 4'd0;
      min_max_bound <= 5'd0;
      status <= 16'd0;
    end else begin
      if (load_start) begin
        tag <= load_tag;
        fast_bound <= fast_limit;
        min_max_bound <= min_max_limit;
      end
      if (finish) begin
        status[STATUS_FAIL] <= finish_fail;
        status[STATUS_ITER_LSB +: 5] <= finish_iterations;
        status[STATUS_MODE] <= finish_mode;
        status[STATUS_ENGINE_LSB +: 2] <= engine_id;
        status[STATUS_SEQ_LSB +: 6] <= tag[6:1];
        status[STATUS_CHANNEL] <= tag[0];
      end
    end
  end

endmodule
