`timescale 1ns/1ps

module ldpc_decoder_tb;

  import ldpc_pkg::*;

  // SIZES AND CONSTANTS
  localparam int MAX_VECTORS       = 80;
  localparam int IN_BEATS          = 288;
  localparam int OUT_BEATS         = 128;
  localparam int MAX_JOBS          = 4096;
  localparam int MAX_RECORDS       = 4096;
  localparam int MAX_EPOCHS        = 64;
  localparam int RESET_CYCLES      = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam longint RESET_GRACE   = 2;     // clk edges from rst_n falling until the ports must be quiet
  localparam int CONFIG_SETTLE     = 10;    // ring cycles after a write returns before the copies are relied on
  localparam int MAX_PRINTED       = 40;

  localparam logic [8:0] LIMITS_DEFAULT = 9'h143;
  localparam logic [8:0] LIMITS_NONE    = 9'h000;   // neither mode runs, so a codeword returns as loaded
  localparam logic [8:0] LIMITS_ONE     = 9'h001;   // one fast-mode iteration and no min-max

  localparam int SET_WORKLOAD = 0;
  localparam int SET_SOFT     = 1;
  localparam int SET_MINMAX   = 2;
  localparam int SET_FAIL     = 3;
  localparam int SET_TARGETS  = 4;
  localparam int SET_LANES    = 5;
  localparam int SET_LAYERS   = 6;
  localparam int SET_SNAPSHOT = 7;
  localparam int SET_BOUNDARY = 8;
  localparam int SETS         = 9;

  // Outcome of a codeword under given limits
  localparam int PRED_META   = 0;   // data and status of the vector files
  localparam int PRED_RAW    = 1;   // hard decisions as loaded, failed unless clean
  localparam int PRED_STATUS = 2;   // status known, data not
  localparam int PRED_COUNT  = 3;   // wrong beat count
  localparam int PRED_NONE   = 4;   // not predictable from the vector files
  localparam int PRED_ANY    = 5;   // framed from the middle of a job, only its return is checked

  localparam int NODE_TOP       = 0;
  localparam int NODE_BROADCAST = 3;
  localparam int REG_ID          = 0;
  localparam int REG_CONTROL     = 1;
  localparam int REG_BIST_STATUS = 2;
  localparam int REG_LIMITS      = 1;
  localparam int REG_BIST_RESULT = 2;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         chan_valid [2];
  logic [63:0]  chan_data [2];
  logic         chan_first [2];
  logic         chan_last [2];
  logic         chan_soft [2];
  logic         chan_ready [2];
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic [15:0]  dec_status;
  logic         dec_last;
  logic         dec_ready = 1'b0;
  logic [287:0] bm_wr_in = '0;
  logic [287:0] bm_wr_out;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

  // Ring inputs reach the pins 1 ns after the ring edge that drives them.
  // The ring tasks write them from initial blocks, and at the edge itself
  // the gate-level runs sampled valid and data on different edges.
  wire          ring_rst_n_pin;
  wire          ring_in_valid_pin;
  wire [15:0]   ring_in_data_pin;
  assign #1 ring_rst_n_pin = ring_rst_n;
  assign #1 ring_in_valid_pin = ring_in_valid;
  assign #1 ring_in_data_pin = ring_in_data;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .chan0_valid    (chan_valid[0]),
    .chan0_data     (chan_data[0]),
    .chan0_first    (chan_first[0]),
    .chan0_last     (chan_last[0]),
    .chan0_soft     (chan_soft[0]),
    .chan0_ready    (chan_ready[0]),
    .chan1_valid    (chan_valid[1]),
    .chan1_data     (chan_data[1]),
    .chan1_first    (chan_first[1]),
    .chan1_last     (chan_last[1]),
    .chan1_soft     (chan_soft[1]),
    .chan1_ready    (chan_ready[1]),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_status     (dec_status),
    .dec_last       (dec_last),
    .dec_ready      (dec_ready),
    .bm_wr_in       (bm_wr_in),
    .bm_wr_out      (bm_wr_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_pin),
    .ring_in_valid  (ring_in_valid_pin),
    .ring_in_data   (ring_in_data_pin),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int          seed = 1;
  real         clk_period = 1.0;
  longint      watchdog_cycles = 100000;
  bit          stall_mode = 1'b0;      // gaps in chanN_valid
  bit          return_stalls = 1'b0;   // random dec_ready
  bit          verbose = 1'b0;
  int          failures = 0;
  string       first_failure = "";
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // CLOCKS
  // ring_clk starts at an odd offset so that its edges never meet clk's.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A test can move ring_clk against clk by stretching one low phase.
  real ring_slip = 0.0;

  initial begin
    #3.7;
    forever begin
      #5.0 ring_clk = ~ring_clk;
      if (!ring_clk && ring_slip > 0.0) begin
        #(ring_slip);
        ring_slip = 0.0;
      end
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // FAILURE REPORTING
  task automatic check_failed(input string text);
    failures++;
    if (failures == 1) first_failure = text;
    if (failures <= MAX_PRINTED) $display("check failed at cycle %0d: %s", cycle, text);
  endtask

  task automatic end_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d checks failed)", first_failure, failures);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      check_failed($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      end_run();
    end
    if (failures > 200) end_run();
  end

  // VECTORS
  logic [63:0] vector_in   [MAX_VECTORS * IN_BEATS];
  logic [63:0] vector_out  [MAX_VECTORS * OUT_BEATS];
  logic [31:0] vector_meta [MAX_VECTORS];
  int          set_base [SETS];
  int          set_size [SETS];
  int          vector_total = 0;

  function automatic string set_name(input int set);
    case (set)
      SET_WORKLOAD: return "workload";
      SET_SOFT:     return "soft";
      SET_MINMAX:   return "minmax";
      SET_TARGETS:  return "targets";
      SET_LANES:    return "lanes";
      SET_LAYERS:   return "layers";
      SET_SNAPSHOT: return "snapshot";
      SET_BOUNDARY: return "boundary";
      default:      return "fail";
    endcase
  endfunction

  task automatic load_set(input int set);
    logic [31:0] count_word [1];
    string       prefix;
    int          first_in;
    int          first_out;
    prefix = {"tests/cases/", set_name(set)};
    count_word[0] = '0;
    $readmemh({prefix, "_count.hex"}, count_word);
    set_base[set] = vector_total;
    set_size[set] = int'(count_word[0]);
    if (set_size[set] <= 0 || vector_total + set_size[set] > MAX_VECTORS) begin
      check_failed($sformatf("vector set %s has %0d codewords", set_name(set), set_size[set]));
      set_size[set] = 0;
      return;
    end
    first_in = vector_total * IN_BEATS;
    first_out = vector_total * OUT_BEATS;
    $readmemh({prefix, "_in.hex"}, vector_in, first_in, first_in + set_size[set] * IN_BEATS - 1);
    $readmemh({prefix, "_out.hex"}, vector_out, first_out, first_out + set_size[set] * OUT_BEATS - 1);
    $readmemh({prefix, "_meta.hex"}, vector_meta, vector_total, vector_total + set_size[set] - 1);
    for (int index = vector_total; index < vector_total + set_size[set]; index++) begin
      if (vector_meta[index][8:0] != '0 || vector_meta[index][31:29] != '0) begin
        check_failed($sformatf("vector %s %0d: meta word %h is malformed", set_name(set), index - vector_total, vector_meta[index]));
      end
      if (set != SET_SNAPSHOT && vector_meta[index][16] != (set == SET_SOFT)) begin
        check_failed($sformatf("vector %s %0d: soft flag %0d", set_name(set), index - vector_total, vector_meta[index][16]));
      end
    end
    vector_total += set_size[set];
  endtask

  function automatic logic meta_fail(input int vector);
    return vector_meta[vector][15];
  endfunction

  function automatic logic [4:0] meta_iterations(input int vector);
    return vector_meta[vector][14:10];
  endfunction

  function automatic logic meta_mode(input int vector);
    return vector_meta[vector][9];
  endfunction

  function automatic logic [8:0] meta_limits(input int vector);
    return {vector_meta[vector][28:24], vector_meta[vector][23:20]};
  endfunction

  function automatic logic meta_clean(input int vector);
    return !meta_fail(vector) && !meta_mode(vector) && meta_iterations(vector) == 0;
  endfunction

  // Converged in fast mode after two or more iterations, so that one
  // iteration, no iteration and the default limits all give different status.
  function automatic logic meta_fast_several(input int vector);
    return !meta_fail(vector) && !meta_mode(vector) && meta_iterations(vector) >= 2;
  endfunction

  function automatic logic meta_fast(input int vector);
    return !meta_fail(vector) && !meta_mode(vector);
  endfunction

  // PREDICTION
  // Status bits 15:9 ({fail, iterations, mode}) and the kind of outcome of
  // vector under limits {min_max_limit, fast_limit}.
  function automatic int predict(input int vector, input logic [8:0] limits, output logic [6:0] status);
    logic [3:0] fast;
    logic [4:0] min_max;
    logic [3:0] meta_fast_limit;
    logic       stays_failed;
    fast = limits[3:0];
    min_max = limits[8:4];
    meta_fast_limit = meta_limits(vector)[3:0];
    status = vector_meta[vector][15:9];
    if (meta_clean(vector) || limits == meta_limits(vector)) return PRED_META;
    if (meta_fast(vector) && fast >= 4'(meta_iterations(vector))) return PRED_META;
    if (!meta_fail(vector) && meta_mode(vector) && fast == meta_fast_limit && min_max >= meta_iterations(vector)) return PRED_META;
    if (meta_fast(vector)) stays_failed = fast < 4'(meta_iterations(vector));
    else stays_failed = fast <= meta_fast_limit;
    if (min_max == 0 && stays_failed) begin
      status = {1'b1, 5'(fast), 1'b0};
      return (fast == 0) ? PRED_RAW : PRED_STATUS;
    end
    return PRED_NONE;
  endfunction

  function automatic logic [63:0] raw_row(input int vector, input int row);
    logic [63:0] result;
    int          position;
    result = '0;
    for (int column = 0; column < 16; column++) begin
      position = 18 * row + column;
      result[4 * column +: 4] = vector_in[vector * IN_BEATS + position / 16][4 * (position % 16) +: 4];
    end
    return result;
  endfunction

  function automatic logic [63:0] expected_row(input int vector, input int kind, input int row);
    return (kind == PRED_RAW) ? raw_row(vector, row) : vector_out[vector * OUT_BEATS + row];
  endfunction

  // JOBS
  // A job is what the bench offers on a channel: a vector, or a malformed
  // run of beats, with the limits that may be in force when it starts.
  typedef struct {
    int         vector;
    int         beats;
    int         first_inside;   // beat that also carries chanN_first, or -1
    bit         soft_read;
    bit         junk;           // beats with neither first nor last
    logic [8:0] limits_a;
    logic [8:0] limits_b;
    int         epoch;          // engines must keep to one of the two limits within an epoch, or -1
  } job_t;

  job_t        jobs [MAX_JOBS];
  int          job_count = 0;
  int          channel_queue [2][$];
  logic [8:0]  config_limits = LIMITS_DEFAULT;

  function automatic int add_job(input int vector, input int beats, input int first_inside, input bit soft_read, input bit junk,
                                 input logic [8:0] limits_a, input logic [8:0] limits_b, input int epoch);
    int index;
    index = job_count;
    if (job_count >= MAX_JOBS) return 0;
    job_count++;
    jobs[index].vector = vector;
    jobs[index].beats = beats;
    jobs[index].first_inside = first_inside;
    jobs[index].soft_read = soft_read;
    jobs[index].junk = junk;
    jobs[index].limits_a = limits_a;
    jobs[index].limits_b = limits_b;
    jobs[index].epoch = epoch;
    return index;
  endfunction

  task automatic send_either(input int channel, input int vector, input logic [8:0] limits_a, input logic [8:0] limits_b,
                             input int epoch);
    logic [6:0] status;
    bit         soft_read;
    if (vector < 0) begin
      check_failed("bench: no vector to send");
      return;
    end
    if (predict(vector, limits_a, status) == PRED_NONE || predict(vector, limits_b, status) == PRED_NONE) begin
      check_failed($sformatf("bench: vector %0d (meta %h) has no known outcome under limits %h or %h", vector,
                             vector_meta[vector], limits_a, limits_b));
      return;
    end
    soft_read = vector_meta[vector][16];
    channel_queue[channel].push_back(add_job(vector, soft_read ? SOFT_BEATS : HARD_BEATS, -1, soft_read, 1'b0, limits_a, limits_b, epoch));
  endtask

  task automatic send(input int channel, input int vector);
    send_either(channel, vector, config_limits, config_limits, -1);
  endtask

  task automatic send_malformed(input int channel, input int vector, input int beats, input int first_inside, input bit junk);
    channel_queue[channel].push_back(add_job(vector, beats, first_inside, 1'b0, junk, config_limits, config_limits, -1));
  endtask

  localparam int PICK_ANY     = 0;
  localparam int PICK_FAST    = 1;   // converges in fast mode
  localparam int PICK_SEVERAL = 2;   // converges in fast mode after two or more iterations
  localparam int PICK_QUICK   = 3;   // converges in fast mode within one iteration

  function automatic int pick(input int set, input int filter, input int occurrence);
    int seen;
    seen = 0;
    for (int index = set_base[set]; index < set_base[set] + set_size[set]; index++) begin
      logic wanted;
      case (filter)
        PICK_FAST:    wanted = meta_fast(index);
        PICK_SEVERAL: wanted = meta_fast_several(index);
        PICK_QUICK:   wanted = meta_fast(index) && meta_iterations(index) <= 1;
        default:      wanted = 1'b1;
      endcase
      if (wanted) begin
        if (seen == occurrence) return index;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int count_of(input int set, input int filter);
    int total;
    total = 0;
    while (pick(set, filter, total) >= 0) total++;
    return total;
  endfunction

  // The n-th vector of a set that passes the filter, cycling.
  function automatic int cycle_pick(input int set, input int filter, input int n);
    int total;
    total = count_of(set, filter);
    if (total == 0) return -1;
    return pick(set, filter, n % total);
  endfunction

  task automatic send_picked(input int channel, input int set, input int filter, input int n);
    int vector;
    vector = cycle_pick(set, filter, n);
    if (vector < 0) begin
      check_failed($sformatf("no vector of set %s fits filter %0d", set_name(set), filter));
      return;
    end
    send(channel, vector);
  endtask

  // CORE RESET STATE
  bit     core_reset_active = 1'b1;
  longint reset_fall_cycle = 0;

  // CODEWORD RECORDS
  // A record is a codeword as the block frames it at its channel pins.
  typedef struct {
    int     channel;
    int     number;
    int     job;
    int     beats;
    int     kind_a;
    int     kind_b;
    logic [6:0] status_a;
    logic [6:0] status_b;
    longint first_cycle;
    longint return_cycle;
    longint done_cycle;
  } record_t;

  record_t records [MAX_RECORDS];
  int      record_count = 0;
  int      outstanding [2][$];
  int      framing_record [2] = '{-1, -1};
  int      next_sequence [2] = '{0, 0};
  int      dropped_beats [2] = '{0, 0};
  int      wrap_waits = 0;
  int      returned_count = 0;
  longint  done_cycles [$];

  // CHANNEL DRIVERS AND FRAMING
  int      drive_job [2] = '{-1, -1};
  int      drive_beat [2] = '{0, 0};
  int      drive_gap [2] = '{0, 0};
  bit      drive_pause [2] = '{1'b0, 1'b0};
  bit      drive_abandon [2] = '{1'b0, 1'b0};
  int      tag_job [2] = '{-1, -1};
  int      tag_beat [2] = '{0, 0};

  function automatic logic [63:0] job_beat(input int job, input int beat);
    int vector;
    vector = jobs[job].vector;
    if (vector >= 0 && !jobs[job].junk && (beat < HARD_BEATS || (jobs[job].soft_read && beat < SOFT_BEATS))) begin
      return vector_in[vector * IN_BEATS + beat];
    end
    return {random_word(), random_word()};
  endfunction

  task automatic open_record(input int channel, input int job, input int beat);
    int    index;
    index = record_count;
    if (record_count >= MAX_RECORDS) begin
      check_failed("bench: record table full");
      return;
    end
    record_count++;
    records[index].channel = channel;
    records[index].number = next_sequence[channel];
    records[index].job = job;
    records[index].beats = 1;
    records[index].first_cycle = cycle;
    records[index].return_cycle = -1;
    records[index].done_cycle = -1;
    if (job < 0 || beat != 0 || jobs[job].junk) begin
      records[index].kind_a = PRED_ANY;
      records[index].kind_b = PRED_ANY;
    end else if (jobs[job].beats != (jobs[job].soft_read ? SOFT_BEATS : HARD_BEATS)) begin
      records[index].kind_a = PRED_COUNT;
      records[index].kind_b = PRED_COUNT;
      records[index].status_a = 7'b1_00000_0;
      records[index].status_b = 7'b1_00000_0;
    end else begin
      records[index].kind_a = predict(jobs[job].vector, jobs[job].limits_a, records[index].status_a);
      records[index].kind_b = predict(jobs[job].vector, jobs[job].limits_b, records[index].status_b);
    end
    foreach (outstanding[channel][position]) begin
      if (records[outstanding[channel][position]].number == next_sequence[channel]) wrap_waits++;
    end
    outstanding[channel].push_back(index);
    next_sequence[channel] = (next_sequence[channel] + 1) % 64;
    framing_record[channel] = index;
  endtask

  task automatic close_record(input int channel, input int beat);
    int index;
    int job;
    index = framing_record[channel];
    job = records[index].job;
    framing_record[channel] = -1;
    if (records[index].kind_a != PRED_ANY && (job < 0 || records[index].beats != jobs[job].beats || beat != jobs[job].beats - 1)) begin
      check_failed($sformatf("bench: channel %0d framed %0d beats where job %0d had %0d", channel, records[index].beats, job,
                             (job < 0) ? 0 : jobs[job].beats));
    end
  endtask

  task automatic take_beat(input int channel);
    if (core_reset_active) return;
    if (framing_record[channel] < 0) begin
      if (chan_first[channel]) begin
        open_record(channel, tag_job[channel], tag_beat[channel]);
        if (chan_last[channel]) close_record(channel, tag_beat[channel]);
      end else begin
        dropped_beats[channel]++;
      end
    end else begin
      records[framing_record[channel]].beats++;
      if (chan_last[channel]) close_record(channel, tag_beat[channel]);
    end
  endtask

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    initial begin
      chan_valid[channel] = 1'b0;
      chan_data[channel] = '0;
      chan_first[channel] = 1'b0;
      chan_last[channel] = 1'b0;
      chan_soft[channel] = 1'b0;
    end

    always @(posedge clk) begin
      automatic bit holding = chan_valid[channel] && !chan_ready[channel];
      automatic int job;
      automatic int beat;
      if (core_reset_active && cycle >= reset_fall_cycle + RESET_GRACE && chan_ready[channel] !== 1'b0) begin
        check_failed($sformatf("chan%0d_ready is %b while rst_n is low", channel, chan_ready[channel]));
      end
      if (chan_valid[channel] && chan_ready[channel]) begin
        take_beat(channel);
        drive_beat[channel]++;
        if (drive_beat[channel] >= jobs[drive_job[channel]].beats) begin
          drive_job[channel] = -1;
          if (stall_mode) drive_gap[channel] = (random_word() % 4 == 0) ? random_range(1, 40) : 0;
        end else if (stall_mode) begin
          drive_gap[channel] = (random_word() % 5 == 0) ? random_range(1, 6) : 0;
        end
      end
      if (drive_abandon[channel]) begin
        drive_job[channel] = -1;
        drive_abandon[channel] = 1'b0;
        holding = 1'b0;
      end
      if (!holding) begin
        if (drive_gap[channel] > 0) begin
          drive_gap[channel]--;
          chan_valid[channel] <= 1'b0;
        end else begin
          if (drive_job[channel] < 0 && !drive_pause[channel] && channel_queue[channel].size() > 0) begin
            drive_job[channel] = channel_queue[channel].pop_front();
            drive_beat[channel] = 0;
          end
          job = drive_job[channel];
          beat = drive_beat[channel];
          if (job >= 0) begin
            chan_valid[channel] <= 1'b1;
            chan_data[channel] <= job_beat(job, beat);
            chan_first[channel] <= !jobs[job].junk && (beat == 0 || beat == jobs[job].first_inside);
            chan_last[channel] <= !jobs[job].junk && beat == jobs[job].beats - 1;
            chan_soft[channel] <= jobs[job].soft_read;
            tag_job[channel] <= job;
            tag_beat[channel] <= beat;
          end else begin
            chan_valid[channel] <= 1'b0;
            chan_first[channel] <= 1'b0;
            chan_last[channel] <= 1'b0;
            chan_soft[channel] <= 1'b0;
          end
        end
      end
    end
  end

  // RETURN STREAM
  int          return_record = -1;
  int          return_beat = 0;
  logic [15:0] return_status = '0;
  int          return_bad [2] = '{0, 0};
  int          return_first_bad [2] = '{-1, -1};
  bit          dec_holding = 1'b0;
  logic [63:0] held_data = '0;
  logic [15:0] held_status = '0;
  logic        held_last = 1'b0;
  int          engine_last_record [4][2];
  int          epoch_choice [MAX_EPOCHS][4];
  int          engine_codewords [4] = '{0, 0, 0, 0};
  int          rotated_engines [MAX_VECTORS];    // engines that returned each rotated codeword, one bit each
  int          dec_ready_level = 100;
  int          dec_ready_left = 0;
  bit          dec_hold_end = 1'b0;                  // leave the last beats of a codeword untaken

  task automatic clear_engine_order();
    for (int engine = 0; engine < 4; engine++) begin
      engine_last_record[engine][0] = -1;
      engine_last_record[engine][1] = -1;
    end
  endtask

  function automatic int find_outstanding(input int channel, input int number);
    foreach (outstanding[channel][position]) begin
      if (records[outstanding[channel][position]].number == number) begin
        automatic int index = outstanding[channel][position];
        outstanding[channel].delete(position);
        return index;
      end
    end
    return -1;
  endfunction

  function automatic string status_text(input logic [6:0] status);
    return $sformatf("fail %0d iterations %0d mode %0d", status[6], status[5:1], status[0]);
  endfunction

  task automatic finish_codeword();
    int         index;
    int         job;
    logic [6:0] seen;
    bit         good [2];
    int         kinds [2];
    logic [6:0] statuses [2];
    index = return_record;
    return_record = -1;
    if (index < 0) return;
    returned_count++;
    records[index].done_cycle = cycle;
    done_cycles.push_back(cycle);
    job = records[index].job;
    seen = return_status[15:9];
    if (verbose) begin
      $display("cycle %0d: channel %0d number %0d vector %0d from engine %0d, status %h, taken at cycle %0d", cycle,
               records[index].channel, records[index].number, jobs[job].vector, return_status[8:7], return_status,
               records[index].first_cycle);
    end
    if (job >= 0 && jobs[job].vector >= 0) rotated_engines[jobs[job].vector] |= 1 << return_status[8:7];
    kinds[0] = records[index].kind_a;
    kinds[1] = records[index].kind_b;
    statuses[0] = records[index].status_a;
    statuses[1] = records[index].status_b;
    if (kinds[0] == PRED_ANY) return;
    for (int alternative = 0; alternative < 2; alternative++) begin
      good[alternative] = (seen == statuses[alternative]) &&
                          (kinds[alternative] == PRED_STATUS || kinds[alternative] == PRED_COUNT || return_bad[alternative] == 0);
    end
    if (!good[0] && !good[1]) begin
      check_failed($sformatf("channel %0d sequence %0d (vector %0d, job %0d, engine %0d): got %s, expected %s%s; %0d beats differ, first %0d",
                             records[index].channel, records[index].number, jobs[job].vector, job, return_status[8:7],
                             status_text(seen), status_text(statuses[0]),
                             (jobs[job].limits_a == jobs[job].limits_b) ? "" : $sformatf(" or %s", status_text(statuses[1])),
                             return_bad[0], return_first_bad[0]));
    end else if (jobs[job].epoch >= 0 && good[0] != good[1]) begin
      automatic int choice = good[0] ? 1 : 2;
      automatic int engine = int'(return_status[8:7]);
      if (epoch_choice[jobs[job].epoch][engine] == 0) epoch_choice[jobs[job].epoch][engine] = choice;
      else if (epoch_choice[jobs[job].epoch][engine] != choice) begin
        check_failed($sformatf("engine %0d used limits %h and %h in one epoch", engine, jobs[job].limits_a, jobs[job].limits_b));
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_reset_active) begin
      if (dec_valid !== 1'b0 && cycle >= reset_fall_cycle + RESET_GRACE) check_failed($sformatf("dec_valid is %b while rst_n is low", dec_valid));
      return_record = -1;
      return_beat = 0;
      dec_holding = 1'b0;
    end else begin
      if (dec_holding && (dec_valid !== 1'b1 || dec_data !== held_data || dec_status !== held_status || dec_last !== held_last)) begin
        check_failed("dec_ beat changed or dropped before it was taken");
      end
      dec_holding = dec_valid === 1'b1 && !dec_ready;
      held_data = dec_data;
      held_status = dec_status;
      held_last = dec_last;
      if (dec_valid === 1'b1 && dec_ready) begin
        if (return_beat == 0) begin
          automatic int channel = int'(dec_status[0]);
          automatic int engine = int'(dec_status[8:7]);
          return_status = dec_status;
          return_bad = '{0, 0};
          return_first_bad = '{-1, -1};
          return_record = find_outstanding(channel, int'(dec_status[6:1]));
          engine_codewords[engine]++;
          if (return_record < 0) begin
            check_failed($sformatf("codeword returned with status %h, but channel %0d has no codeword %0d outstanding",
                                   dec_status, channel, dec_status[6:1]));
            return_record = -2;
          end else begin
            records[return_record].return_cycle = cycle;
            if (return_record <= engine_last_record[engine][channel]) begin
              check_failed($sformatf("engine %0d returned channel %0d codewords out of order", engine, channel));
            end
            engine_last_record[engine][channel] = return_record;
          end
        end else if (dec_status !== return_status) begin
          check_failed($sformatf("dec_status changed inside a codeword, beat %0d: %h then %h", return_beat, return_status, dec_status));
        end
        if (dec_last !== (return_beat == OUT_BEATS - 1)) begin
          check_failed($sformatf("dec_last is %b on beat %0d", dec_last, return_beat));
        end
        if (return_record >= 0) begin
          automatic int vector = jobs[records[return_record].job].vector;
          for (int alternative = 0; alternative < 2; alternative++) begin
            automatic int kind = (alternative == 0) ? records[return_record].kind_a : records[return_record].kind_b;
            if ((kind == PRED_META || kind == PRED_RAW) && dec_data !== expected_row(vector, kind, return_beat)) begin
              if (return_bad[alternative] == 0) return_first_bad[alternative] = return_beat;
              return_bad[alternative]++;
            end
          end
        end
        return_beat++;
        if (return_beat == OUT_BEATS || dec_last === 1'b1) begin
          if (return_record >= 0) finish_codeword();
          return_record = -1;
          return_beat = 0;
        end
      end
    end

    if (return_stalls) begin
      if (dec_ready_left == 0) begin
        dec_ready_left = random_range(1, 40);
        dec_ready_level = random_range(0, 4) * 25;
      end
      dec_ready_left--;
      dec_ready <= random_range(1, 100) <= dec_ready_level;
    end else begin
      dec_ready <= !(dec_hold_end && return_beat >= OUT_BEATS - 4);
    end
  end

  // PASSING BUS
  logic [287:0] bus_sent [4];
  longint       bus_edges = 0;

  always @(posedge clk) begin
    automatic logic [287:0] next;
    if (bus_edges >= 3 && bm_wr_out !== bus_sent[int'((bus_edges - 3) % 4)]) begin
      check_failed("bm_wr_out is not bm_wr_in of two cycles before");
    end
    for (int word = 0; word < 9; word++) next[32 * word +: 32] = random_word();
    bm_wr_in <= next;
    bus_sent[int'(bus_edges % 4)] = next;
    bus_edges++;
  end

  // CORE RESET
  // rst_n falls and rises at 0.3 of a cycle after an edge, as an
  // asynchronous pin would, and is low for exactly the given cycles.
  task automatic drop_codewords();
    for (int channel = 0; channel < 2; channel++) begin
      outstanding[channel].delete();
      framing_record[channel] = -1;
      next_sequence[channel] = 0;
    end
    clear_engine_order();
  endtask

  task automatic core_reset(input int length, input bit abandon0, input bit abandon1);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    reset_fall_cycle = cycle;
    drop_codewords();
    drive_abandon[0] = abandon0;
    drive_abandon[1] = abandon1;
    drive_pause[0] = abandon0;
    drive_pause[1] = abandon1;
    #(length * clk_period);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    drive_pause[0] = 1'b0;
    drive_pause[1] = 1'b0;
  endtask

  // RING
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    longint      arrival;
    longint      clk_cycle;
  } reply_t;

  reply_t      replies [$];
  bit          ring_reset_window = 1'b0;
  bit          ring_header_seen = 1'b0;
  bit          ring_after_data = 1'b0;
  logic [15:0] ring_header = '0;
  longint      ring_header_arrival = 0;
  longint      ring_latency = -1;

  bit     ring_in_reset = 1'b1;
  longint ring_reset_first = 0;
  longint ring_reset_rise = -1000;

  always @(posedge ring_clk) begin
    automatic longint edge_number = ring_cycle + 1;
    automatic bit     quiet;
    if (ring_rst_n_pin === 1'b0 && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_reset_first = edge_number;
    end else if (ring_rst_n_pin === 1'b1 && ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_reset_rise = edge_number;
    end

    // A packet in flight at a ring reset is dropped whole, and the output
    // stays quiet until a packet sent right after the reset comes round.
    quiet = ring_in_reset ? (edge_number >= ring_reset_first + 3) : (ring_latency > 0 && edge_number < ring_reset_rise + ring_latency);
    if (quiet && ring_out_valid !== 1'b0) check_failed($sformatf("ring_out_valid is %b while the ring reset goes round", ring_out_valid));

    // The ring output is judged once its reset has acted: before that the
    // nodes may hold any state, and a gate-level run starts from one.
    if (ring_in_reset && !quiet) begin
      ring_header_seen = 1'b0;
      ring_after_data = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_after_data) check_failed("ring_out_valid high in the beat after a packet");
      if (!ring_header_seen) begin
        ring_header = ring_out_data;
        ring_header_arrival = edge_number;
        ring_header_seen = 1'b1;
        ring_after_data = 1'b0;
      end else begin
        automatic reply_t reply;
        reply.header = ring_header;
        reply.data = ring_out_data;
        reply.arrival = ring_header_arrival;
        reply.clk_cycle = cycle;
        replies.push_back(reply);
        ring_header_seen = 1'b0;
        ring_after_data = 1'b1;
      end
    end else begin
      if (ring_header_seen) check_failed("ring_out packet of one beat");
      ring_header_seen = 1'b0;
      ring_after_data = 1'b0;
    end
  end

  function automatic logic [15:0] ring_head(input bit read, input int node, input int address);
    return {read, 3'(node), 4'b0000, 8'(address)};
  endfunction

  // Drives the two beats of a packet from the next ring edge on and returns
  // the edge number at which the header is sampled, with clk's cycle then.
  task automatic ring_drive(input logic [15:0] header, input logic [15:0] data, output longint sent, output longint sent_clk);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(posedge ring_clk);
    sent = ring_cycle + 1;
    sent_clk = cycle;
    ring_in_data <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_await(input logic [15:0] header, input longint sent, output logic [15:0] data, output longint done_clk);
    longint deadline;
    bit     found;
    deadline = ring_cycle + 200;
    found = 1'b0;
    data = '0;
    done_clk = 0;
    while (!found) begin
      while (replies.size() > 0 && !found) begin
        automatic reply_t reply = replies.pop_front();
        if (reply.header == header && reply.arrival > sent) begin
          found = 1'b1;
          data = reply.data;
          done_clk = reply.clk_cycle;
          if (ring_latency < 0) ring_latency = reply.arrival - sent;
          else if (reply.arrival - sent != ring_latency) begin
            check_failed($sformatf("ring latency %0d, earlier %0d", reply.arrival - sent, ring_latency));
          end
        end else if (!ring_reset_window) begin
          check_failed($sformatf("unexpected ring packet %h %h", reply.header, reply.data));
        end
      end
      if (!found) begin
        if (ring_cycle > deadline) begin
          check_failed($sformatf("no ring reply to header %h", header));
          return;
        end
        @(posedge ring_clk);
      end
    end
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] data);
    longint sent;
    longint sent_clk;
    longint done_clk;
    ring_drive(ring_head(1'b1, node, address), 16'hA5A5, sent, sent_clk);
    ring_await(ring_head(1'b1, node, address), sent, data, done_clk);
  endtask

  task automatic ring_write(input int node, input int address, input logic [15:0] value);
    longint      sent;
    longint      sent_clk;
    longint      done_clk;
    logic [15:0] data;
    ring_drive(ring_head(1'b0, node, address), value, sent, sent_clk);
    ring_await(ring_head(1'b0, node, address), sent, data, done_clk);
    if (data !== ((node == 1 || node == 2) ? 16'h0000 : value)) begin
      check_failed($sformatf("write of %h to node %0d address %0d returned data %h", value, node, address, data));
    end
  endtask

  // A header with bits 11:8 set names no register.
  task automatic ring_unused(input bit read, input int node, input int address, input logic [15:0] value, output logic [15:0] data);
    longint sent;
    longint sent_clk;
    longint done_clk;
    logic [15:0] header;
    header = ring_head(read, node, address) | 16'h0500;
    ring_drive(header, value, sent, sent_clk);
    ring_await(header, sent, data, done_clk);
  endtask

  task automatic expect_register(input int node, input int address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    ring_read(node, address, data);
    if (data !== expected) check_failed($sformatf("%s (node %0d address %0d) reads %h, expected %h", name, node, address, data, expected));
  endtask

  task automatic expect_limits(input logic [8:0] expected);
    for (int engine = 0; engine < 4; engine++) expect_register(4 + engine, REG_LIMITS, 16'(expected), "LIMITS");
  endtask

  task automatic ring_settle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Broadcast write of LIMITS with no codeword in flight, so that the
  // copies are loaded before the next codeword starts.
  task automatic set_limits(input logic [8:0] value);
    ring_write(NODE_BROADCAST, REG_LIMITS, 16'(value));
    ring_settle(CONFIG_SETTLE);
    expect_limits(value);
    config_limits = value;
  endtask

  // ring_rst_n low for the given ring edges, then a packet whose header is
  // sampled at the first edge with ring_rst_n high.
  task automatic ring_reset_then_read(input int node, input int address, output logic [15:0] data);
    longint sent;
    longint done_clk;
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_reset_window = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_in_valid <= 1'b1;
    ring_in_data <= ring_head(1'b1, node, address);
    @(posedge ring_clk);
    sent = ring_cycle + 1;
    ring_in_data <= 16'h5A5A;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    ring_await(ring_head(1'b1, node, address), sent, data, done_clk);
    ring_reset_window = 1'b0;
  endtask

  task automatic ring_reset_then_write(input int node, input int address, input logic [15:0] value);
    longint      sent;
    longint      done_clk;
    logic [15:0] data;
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_reset_window = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_in_valid <= 1'b1;
    ring_in_data <= ring_head(1'b0, node, address);
    @(posedge ring_clk);
    sent = ring_cycle + 1;
    ring_in_data <= value;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    ring_await(ring_head(1'b0, node, address), sent, data, done_clk);
    ring_reset_window = 1'b0;
  endtask

  // DRAIN
  function automatic bit traffic_idle();
    for (int channel = 0; channel < 2; channel++) begin
      if (channel_queue[channel].size() > 0 || drive_job[channel] >= 0 || framing_record[channel] >= 0 ||
          outstanding[channel].size() > 0) return 1'b0;
    end
    return return_record == -1 && return_beat == 0;
  endfunction

  task automatic list_outstanding();
    for (int channel = 0; channel < 2; channel++) begin
      foreach (outstanding[channel][position]) begin
        automatic int index = outstanding[channel][position];
        $display("  outstanding: channel %0d number %0d vector %0d, %0d beats, first beat taken at cycle %0d", channel,
                 records[index].number, jobs[records[index].job].vector, records[index].beats, records[index].first_cycle);
      end
      $display("  channel %0d: %0d jobs queued, job %0d at beat %0d", channel, channel_queue[channel].size(), drive_job[channel],
               drive_beat[channel]);
    end
  endtask

  task automatic wait_idle(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        check_failed($sformatf("%s: codewords still outstanding after %0d cycles (channel 0: %0d, channel 1: %0d)", what, limit,
                               outstanding[0].size(), outstanding[1].size()));
        list_outstanding();
        end_run();
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // BASIC RING REGISTERS
  task automatic check_registers(input logic [8:0] limits);
    logic [15:0] data;
    expect_register(NODE_TOP, REG_ID, 16'h1D9C, "top ID");
    expect_register(NODE_TOP, REG_CONTROL, 16'h0000, "CONTROL");
    for (int engine = 0; engine < 4; engine++) begin
      expect_register(4 + engine, REG_ID, 16'((LANES << 4) | engine), "engine ID");
      expect_register(4 + engine, REG_LIMITS, 16'(limits), "LIMITS");
    end
    expect_register(1, REG_ID, 16'h0000, "absent node");
    expect_register(2, REG_LIMITS, 16'h0000, "absent node");
    ring_write(1, REG_ID, 16'h1234);
    ring_write(2, REG_LIMITS, 16'h0077);
    ring_unused(1'b1, 5, REG_LIMITS, 16'h0000, data);
    if (data !== 16'h0000) check_failed($sformatf("read with header bits 11:8 set returned %h", data));
    ring_unused(1'b0, 4, REG_LIMITS, 16'h0000, data);
    ring_unused(1'b0, NODE_BROADCAST, REG_LIMITS, 16'h0000, data);
    ring_unused(1'b0, NODE_TOP, REG_CONTROL, 16'h0003, data);
    ring_settle(CONFIG_SETTLE);
    expect_register(4, REG_LIMITS, 16'(limits), "LIMITS after a write to an unused address");
    expect_register(7, REG_LIMITS, 16'(limits), "LIMITS after a write to an unused address");
    expect_register(NODE_TOP, REG_CONTROL, 16'h0000, "CONTROL after a write to an unused address");
    expect_register(NODE_TOP, 'h17, 16'h0000, "unused top address");
    expect_register(5, 'h09, 16'h0000, "unused engine address");
  endtask

  // THROUGHPUT
  // cycles_per_four_codewords is the number of clk cycles from the dec_last
  // of the fourth codeword returned to the dec_last of the last, times four,
  // divided by the codewords returned in between. The first four fill the
  // engines and are left out.
  task automatic report_throughput();
    longint count;
    count = done_cycles.size();
    if (count < 8) begin
      check_failed($sformatf("only %0d codewords returned, too few to measure throughput", count));
      return;
    end
    $display("FIGURE cycles_per_four_codewords %0d", (done_cycles[count - 1] - done_cycles[3]) * 4 / (count - 4));
  endtask

  // TESTS
  task automatic test_workload();
    int total;
    total = set_size[SET_WORKLOAD];
    check_registers(LIMITS_DEFAULT);
    for (int index = 0; index < total; index++) send(index % 2, set_base[SET_WORKLOAD] + index);
    wait_idle(40000, "workload");
    report_throughput();
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_codewords[engine] == 0) check_failed($sformatf("engine %0d returned no codeword", engine));
    end
  endtask

  task automatic test_soft();
    for (int index = 0; index < set_size[SET_SOFT]; index++) begin
      send(index % 2, set_base[SET_SOFT] + index);
      send_picked(index % 2, SET_WORKLOAD, PICK_FAST, index);
    end
    wait_idle(20000, "soft");
  endtask

  task automatic test_stalls();
    stall_mode = 1'b1;
    return_stalls = 1'b1;
    void'($value$plusargs("gaps=%d", stall_mode));
    void'($value$plusargs("backpressure=%d", return_stalls));
    for (int index = 0; index < 12; index++) begin
      send_picked(random_range(0, 1), SET_WORKLOAD, PICK_ANY, index);
      if (index % 3 == 0) send_picked(random_range(0, 1), SET_SOFT, PICK_ANY, index / 3);
    end
    wait_idle(80000, "stalls");
    if (dropped_beats[0] != 0 || dropped_beats[1] != 0) check_failed("stalls: beats dropped between codewords");
  endtask

  // One long codeword among quick ones on channel 0. The long one must hold
  // its sequence number while the channel goes round all 64 numbers, so
  // the codeword 64 places later waits in its stream. The long one starts
  // under its own limits, and the rest run under the default limits that
  // are written while it is in flight. The lanes set and the codeword that
  // converges at the end of a min-max iteration keep the other engines busy
  // from channel 1 meanwhile.
  task automatic test_minmax();
    int long_vector;
    long_vector = set_base[SET_FAIL];
    if (set_size[SET_FAIL] == 0 || set_size[SET_MINMAX] == 0) return;
    set_limits(meta_limits(long_vector));
    send(0, long_vector);
    wait (record_count > 0 && framing_record[0] < 0);
    wait_cycles(20);
    set_limits(LIMITS_DEFAULT);

    for (int index = 0; index < 70; index++) begin
      send_picked(0, SET_WORKLOAD, PICK_QUICK, index);
      if (index == 66) for (int other = 0; other < set_size[SET_MINMAX]; other++) send(0, set_base[SET_MINMAX] + other);
    end
    for (int index = 0; index < set_size[SET_LANES]; index++) send(1, set_base[SET_LANES] + index);
    for (int index = 0; index < set_size[SET_BOUNDARY]; index++) send(1, set_base[SET_BOUNDARY] + index);
    if (set_size[SET_LANES] == 0 || set_size[SET_BOUNDARY] == 0) check_failed("minmax: the lanes or boundary set is empty");
    send_picked(1, SET_WORKLOAD, PICK_FAST, 1);
    wait_idle(60000, "minmax");
    $display("minmax: the long codeword took cycles %0d to %0d, %0d codewords returned, %0d waited for their sequence number",
             records[0].first_cycle, records[0].done_cycle, returned_count, wrap_waits);
    if (wrap_waits == 0) begin
      check_failed($sformatf("minmax: no codeword waited for its sequence number (the long codeword has min_max_limit %0d)",
                             meta_limits(long_vector)[8:4]));
    end
  endtask

  // Malformed codewords, dispatch hold, and writes of LIMITS during traffic
  task automatic test_fail();
    logic [15:0] data;
    int          returned;
    int          fast_vector;
    send_picked(0, SET_WORKLOAD, PICK_FAST, 4);
    send_picked(0, SET_SOFT, PICK_ANY, 0);
    fast_vector = cycle_pick(SET_WORKLOAD, PICK_FAST, 0);
    send_malformed(1, fast_vector, 5, -1, 1'b1);
    send_malformed(1, fast_vector, 100, -1, 1'b0);
    send_malformed(1, fast_vector, 1, -1, 1'b0);
    send_malformed(1, fast_vector, 3, -1, 1'b1);
    channel_queue[1].push_back(add_job(fast_vector, HARD_BEATS, 50, 1'b0, 1'b0, config_limits, config_limits, -1));
    send_malformed(1, fast_vector, HARD_BEATS + 6, -1, 1'b0);
    send(1, cycle_pick(SET_WORKLOAD, PICK_FAST, 1));
    wait_idle(10000, "malformed codewords");
    if (dropped_beats[1] != 8) check_failed($sformatf("channel 1 dropped %0d beats between codewords, expected 8", dropped_beats[1]));

    // Dispatch hold
    set_limits(LIMITS_DEFAULT);
    ring_write(NODE_TOP, REG_CONTROL, 16'h0002);
    expect_register(NODE_TOP, REG_CONTROL, 16'h0002, "CONTROL");
    returned = returned_count;
    send_picked(0, SET_WORKLOAD, PICK_FAST, 2);
    send_picked(1, SET_WORKLOAD, PICK_FAST, 3);
    wait_cycles(3000);
    if (returned_count != returned || dec_valid === 1'b1) check_failed("a codeword was decoded while CONTROL[1] held dispatch");
    ring_write(NODE_TOP, REG_CONTROL, 16'h0000);
    wait_idle(5000, "dispatch hold released");

    // LIMITS rewritten during traffic: 7 and 8 differ in every bit of fast_limit
    set_limits(9'h148);
    for (int index = 0; index < 12; index++) begin
      automatic int vector = cycle_pick(SET_WORKLOAD, PICK_FAST, index);
      send_either(index % 2, vector, 9'h148, 9'h147, -1);
    end
    fork
      begin
        while (!traffic_idle()) begin
          ring_write(NODE_BROADCAST, REG_LIMITS, 16'h0147);
          ring_write(NODE_BROADCAST, REG_LIMITS, 16'h0148);
        end
      end
      wait_idle(30000, "limits rewritten");
    join

    // Limits switched during traffic, each codeword keeping the ones it started with
    set_limits(LIMITS_DEFAULT);
    for (int index = 0; index < 16; index++) begin
      automatic int vector = cycle_pick(SET_WORKLOAD, PICK_SEVERAL, index);
      if (vector >= 0) send_either(index % 2, vector, LIMITS_DEFAULT, LIMITS_ONE, -1);
    end
    if (count_of(SET_WORKLOAD, PICK_SEVERAL) == 0) check_failed("no workload vector needs two fast-mode iterations");
    fork
      begin
        bit one;
        one = 1'b0;
        while (!traffic_idle()) begin
          wait_cycles(random_range(150, 700));
          one = !one;
          ring_write(NODE_BROADCAST, REG_LIMITS, one ? 16'(LIMITS_ONE) : 16'(LIMITS_DEFAULT));
        end
      end
      wait_idle(40000, "limits switched");
    join
    set_limits(LIMITS_ONE);
    for (int index = 0; index < 4; index++) begin
      automatic int vector = cycle_pick(SET_WORKLOAD, PICK_SEVERAL, index);
      if (vector >= 0) send(index % 2, vector);
    end
    wait_idle(10000, "one iteration");
    set_limits(LIMITS_DEFAULT);
    ring_read(NODE_TOP, REG_ID, data);
  endtask

  // Both channels inside a codeword, at least the given beats in
  task automatic wait_both_loading(input int beat, input longint limit);
    longint start;
    start = cycle;
    while (!(drive_job[0] >= 0 && drive_job[1] >= 0 && drive_beat[0] >= beat && drive_beat[1] >= beat &&
             drive_beat[0] < jobs[drive_job[0]].beats - 10 && drive_beat[1] < jobs[drive_job[1]].beats - 10)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        check_failed("both channels never loaded at once");
        return;
      end
    end
  endtask

  task automatic wait_returning(input int beat, input longint limit);
    longint start;
    start = cycle;
    while (!(return_record >= 0 && return_beat >= beat)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        check_failed("no codeword returned to cut off");
        return;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [15:0] data;

    // Cut during load, with limits that the reset must keep
    set_limits(LIMITS_NONE);
    for (int index = 0; index < 12; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index);
    wait_both_loading(random_range(2, 120), 5000);
    core_reset(RESET_CYCLES, 1'b1, 1'b0);
    wait_idle(40000, "reset during load");
    if (dropped_beats[1] == 0) check_failed("channel 1 discarded no beat after the reset");
    expect_limits(LIMITS_NONE);

    // Cut during unload
    set_limits(LIMITS_DEFAULT);
    for (int index = 0; index < 8; index++) send_picked(index % 2, SET_WORKLOAD, PICK_FAST, index);
    wait_returning(random_range(1, 120), 10000);
    core_reset(RESET_CYCLES, 1'b0, 1'b0);
    for (int index = 0; index < 4; index++) send_picked(index % 2, SET_WORKLOAD, PICK_FAST, index + 5);
    wait_idle(40000, "reset during unload");

    // Ring keeps forwarding through a long core reset
    for (int index = 0; index < 4; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index);
    wait_cycles(random_range(50, 1500));
    fork
      core_reset(400, 1'b1, 1'b1);
      begin
        wait_cycles(20);
        expect_register(NODE_TOP, REG_ID, 16'h1D9C, "top ID during core reset");
        expect_register(6, REG_LIMITS, 16'(LIMITS_DEFAULT), "LIMITS during core reset");
      end
    join
    for (int index = 0; index < 4; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index + 4);
    wait_idle(40000, "long reset");
    ring_read(NODE_TOP, REG_ID, data);
  endtask

  // ring reset in each ring cycle of a LIMITS write, from its header on
  task automatic ring_reset_during_write(input int offset, input logic [8:0] value);
    @(posedge ring_clk);
    for (int edge_index = 0; edge_index < offset + RING_RESET_CYCLES + 3; edge_index++) begin
      ring_in_valid <= (edge_index < 2);
      ring_in_data <= (edge_index == 0) ? ring_head(1'b0, NODE_BROADCAST, REG_LIMITS) : (edge_index == 1) ? 16'(value) : 16'h0000;
      ring_rst_n <= !(edge_index >= offset && edge_index < offset + RING_RESET_CYCLES);
      if (edge_index == offset) ring_reset_window = 1'b1;
      @(posedge ring_clk);
    end
    ring_settle(int'(ring_latency) + 4);
    replies.delete();
    ring_reset_window = 1'b0;
  endtask

  task automatic test_reset_ring();
    logic [15:0] data;
    int          epoch;
    longint      sweep;

    // Ring reset alone in mid-traffic
    set_limits(LIMITS_NONE);
    for (int index = 0; index < 8; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index);
    wait_both_loading(random_range(2, 120), 5000);
    ring_reset_then_read(4, REG_LIMITS, data);
    if (data !== 16'(LIMITS_DEFAULT)) check_failed($sformatf("LIMITS read in the first cycle after ring reset: %h", data));
    for (int index = 0; index < 4; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index + 8);
    check_registers(LIMITS_DEFAULT);
    wait_idle(40000, "ring reset");

    // Ring write in the first cycle after ring reset
    ring_reset_then_write(NODE_BROADCAST, REG_LIMITS, 16'(LIMITS_ONE));
    ring_settle(CONFIG_SETTLE);
    expect_limits(LIMITS_ONE);
    config_limits = LIMITS_ONE;
    for (int index = 0; index < 4; index++) send_picked(index % 2, SET_WORKLOAD, PICK_SEVERAL, index);
    wait_idle(20000, "write after ring reset");

    // Both resets at their minimum length from a random point
    epoch = 1;
    for (int index = 0; index < 6; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index);
    wait_cycles(random_range(100, 1500));
    fork
      core_reset(RESET_CYCLES, 1'b0, 1'b0);
      begin
        #(random_range(0, 12) * 1.0);
        ring_reset_then_read(NODE_TOP, REG_ID, data);
        if (data !== 16'h1D9C) check_failed($sformatf("top ID read in the first cycle after both resets: %h", data));
      end
    join
    ring_settle(CONFIG_SETTLE);
    expect_limits(LIMITS_DEFAULT);
    for (int index = 0; index < 8; index++) begin
      automatic int vector = cycle_pick(SET_WORKLOAD, PICK_SEVERAL, index);
      send_either(index % 2, vector, LIMITS_ONE, LIMITS_DEFAULT, epoch);
    end
    wait_idle(40000, "both resets");

    // Ring reset swept over a LIMITS write and its transfer to the core
    if (ring_latency < 0) check_failed("ring latency unknown");
    for (sweep = 0; sweep < ring_latency + 3; sweep++) begin
      epoch = 2 + int'(sweep);
      ring_write(NODE_BROADCAST, REG_LIMITS, 16'(LIMITS_NONE));
      ring_settle(CONFIG_SETTLE);
      ring_reset_during_write(int'(sweep), LIMITS_ONE);
      expect_register(6, REG_LIMITS, 16'(LIMITS_DEFAULT), "LIMITS after ring reset");
      for (int index = 0; index < 4; index++) begin
        automatic int vector = cycle_pick(SET_WORKLOAD, PICK_SEVERAL, index + int'(sweep));
        send_either(index % 2, vector, LIMITS_NONE, LIMITS_ONE, epoch);
      end
      wait_idle(20000, $sformatf("ring reset at write cycle %0d", sweep));
      $display("ring reset %0d ring cycles after a LIMITS header: engines used %0d %0d %0d %0d (1 old, 2 new, 0 not seen)", sweep,
               epoch_choice[epoch][0], epoch_choice[epoch][1], epoch_choice[epoch][2], epoch_choice[epoch][3]);
    end
    set_limits(LIMITS_DEFAULT);
  endtask

  // DECODING CORNERS
  // Rotated codewords go out in rounds of four on one channel, each round
  // into an idle block, so that the i-th codeword of a round takes engine i.
  // Over as many rounds as a group has codewords, every codeword meets every
  // engine.
  task automatic rotate_group(input int set, input logic [8:0] limits);
    int group [$];
    for (int index = set_base[set]; index < set_base[set] + set_size[set]; index++) begin
      if (meta_limits(index) == limits) group.push_back(index);
    end
    set_limits(limits);
    for (int round = 0; round < group.size(); round++) begin
      for (int engine = 0; engine < 4; engine++) send(0, group[(engine + round) % group.size()]);
      wait_idle(30000, $sformatf("%s round %0d under limits %h", set_name(set), round, limits));
    end
  endtask

  task automatic rotate_set(input int set);
    bit done [MAX_VECTORS];
    for (int index = set_base[set]; index < set_base[set] + set_size[set]; index++) done[index] = 1'b0;
    for (int index = set_base[set]; index < set_base[set] + set_size[set]; index++) begin
      if (!done[index]) begin
        rotate_group(set, meta_limits(index));
        for (int other = index; other < set_base[set] + set_size[set]; other++) begin
          if (meta_limits(other) == meta_limits(index)) done[other] = 1'b1;
        end
      end
    end
    for (int index = set_base[set]; index < set_base[set] + set_size[set]; index++) begin
      if (rotated_engines[index] != 4'hF) begin
        check_failed($sformatf("%s %0d returned from engines %b only", set_name(set), index - set_base[set], 4'(rotated_engines[index])));
      end
    end
  endtask

  task automatic test_corners();
    if (set_size[SET_TARGETS] == 0 || set_size[SET_LAYERS] == 0 || set_size[SET_SNAPSHOT] == 0) begin
      check_failed("corners: a vector set is empty");
    end

    // Coincident fast-mode targets
    for (int index = 0; index < set_size[SET_TARGETS]; index++) send(index % 2, set_base[SET_TARGETS] + index);
    wait_idle(20000, "targets");

    // Min-max from the load with a pause and resume, and snapshots, in every engine
    for (int index = 0; index < MAX_VECTORS; index++) rotated_engines[index] = 0;
    rotate_set(SET_LAYERS);
    rotate_set(SET_SNAPSHOT);
    set_limits(LIMITS_DEFAULT);
  endtask

  // BIST
  // Reads BIST_STATUS back to back until bit 8 shows, and returns the clk
  // cycle of the ring_out beat that first shows it. The beat that first shows
  // each engine's done bit is kept as well.
  localparam longint MARCH_MIN_CYCLES = 7 * 6 * 128;   // every element visits 128 rows
  longint bist_engine_done [4];

  task automatic poll_bist(input longint limit_cycles, output longint done_clk, output logic [15:0] status, output longint last_busy_sent);
    longint sent_list [$];
    longint sent;
    longint sent_clk;
    longint start;
    bit     done;
    logic [15:0] previous;
    bit          first;
    first = 1'b1;
    done = 1'b0;
    done_clk = -1;
    status = '0;
    previous = '0;
    last_busy_sent = -1;
    start = cycle;
    for (int engine = 0; engine < 4; engine++) bist_engine_done[engine] = -1;
    while (!done || sent_list.size() > 0) begin
      if (!done) begin
        ring_drive(ring_head(1'b1, NODE_TOP, REG_BIST_STATUS), 16'h0000, sent, sent_clk);
        sent_list.push_back(sent_clk);
      end else begin
        @(posedge ring_clk);
      end
      while (replies.size() > 0) begin
        automatic reply_t reply = replies.pop_front();
        automatic longint header_clk = sent_list.pop_front();
        if (reply.header != ring_head(1'b1, NODE_TOP, REG_BIST_STATUS)) check_failed($sformatf("unexpected ring packet %h", reply.header));
        if (first && reply.data !== 16'h0000) check_failed($sformatf("BIST_STATUS reads %h right after the start", reply.data));
        first = 1'b0;
        if ((previous & ~reply.data & 16'h010F) != 0) check_failed($sformatf("BIST_STATUS went from %h to %h", previous, reply.data));
        previous = reply.data;
        for (int engine = 0; engine < 4; engine++) begin
          if (reply.data[engine] && bist_engine_done[engine] < 0) bist_engine_done[engine] = reply.clk_cycle;
        end
        if (reply.data[8] && !done) begin
          done = 1'b1;
          done_clk = reply.clk_cycle;
          status = reply.data;
        end
        if (!reply.data[8]) last_busy_sent = header_clk;
      end
      if (cycle - start > limit_cycles) begin
        check_failed("BIST never showed all done");
        return;
      end
    end
  endtask

  task automatic start_bist(output longint start_clk);
    longint      sent;
    logic [15:0] data;
    longint      done_clk;
    ring_drive(ring_head(1'b0, NODE_TOP, REG_CONTROL), 16'h0001, sent, start_clk);
    ring_await(ring_head(1'b0, NODE_TOP, REG_CONTROL), sent, data, done_clk);
  endtask

  // BIST_RESULT bits of each engine after a march, and the registers that show them
  logic [6:0] bist_expected [4] = '{7'h01, 7'h01, 7'h01, 7'h01};

  function automatic logic [15:0] march_result(input int node);
    logic [3:0] failed;
    if (node >= 4) return 16'(bist_expected[node - 4]);
    for (int engine = 0; engine < 4; engine++) failed[engine] = bist_expected[engine][1];
    return {7'b0, 1'b1, failed, 4'hF};
  endfunction

  task automatic check_bist_result();
    expect_register(NODE_TOP, REG_BIST_STATUS, march_result(NODE_TOP), "BIST_STATUS");
    for (int engine = 0; engine < 4; engine++) expect_register(4 + engine, REG_BIST_RESULT, march_result(4 + engine), "BIST_RESULT");
    expect_register(NODE_TOP, REG_CONTROL, 16'h0000, "CONTROL after BIST");
  endtask

  task automatic idle_bist(output longint cycles);
    longint start_clk;
    longint done_clk;
    longint last_busy;
    logic [15:0] status;
    expect_register(NODE_TOP, REG_BIST_STATUS, 16'h0000, "BIST_STATUS before BIST");
    start_bist(start_clk);
    poll_bist(20000, done_clk, status, last_busy);
    cycles = done_clk - start_clk;

    // Each engine's done is seen through the ring after the march, so a
    // march shorter than seven backgrounds shows up here.
    for (int engine = 0; engine < 4; engine++) begin
      if (bist_engine_done[engine] - start_clk < MARCH_MIN_CYCLES) begin
        check_failed($sformatf("engine %0d showed BIST done %0d cycles after the start, a march takes at least %0d", engine,
                               bist_engine_done[engine] - start_clk, MARCH_MIN_CYCLES));
      end
    end
  endtask

  // A second start while the marches run, with engine 0 still holding a
  // codeword at the return. The start reaches the core a fixed number of clk
  // cycles after its header, and the codeword is let go just ahead of it, so
  // that engine 0 is sent its first start as the second one arrives. The
  // caller resets the core once the first marches of the other engines are
  // over, which saves the time of the marches that follow.
  localparam longint RESTART_RELEASE = 16;     // clk cycles from the ring edge that drives the header
  localparam longint RESTART_RESET   = 6000;   // clk cycles from the first start, past a whole march

  task automatic restart_bist(output longint start_clk);
    longint      sent;
    longint      sent_clk;
    longint      done_clk;
    longint      release_clk;
    logic [15:0] data;
    int          held;
    held = record_count;
    dec_hold_end = 1'b1;
    send_picked(0, SET_WORKLOAD, PICK_QUICK, 0);
    wait (return_record == held && return_beat == OUT_BEATS - 4);
    wait_cycles(20);
    start_bist(start_clk);
    ring_settle(30);
    fork
      ring_drive(ring_head(1'b0, NODE_TOP, REG_CONTROL), 16'h0001, sent, sent_clk);
      begin
        @(posedge ring_clk);
        release_clk = cycle + RESTART_RELEASE;
        wait (cycle >= release_clk);
        dec_hold_end = 1'b0;
      end
    join
    ring_await(ring_head(1'b0, NODE_TOP, REG_CONTROL), sent, data, done_clk);
    expect_register(NODE_TOP, REG_BIST_STATUS, 16'h0000, "BIST_STATUS after a second start");
    if (records[held].done_cycle < 0) check_failed("the codeword held at the return did not leave when let go");
  endtask

  task automatic test_bist();
    longint cycles;
    longint deadline;
    longint start_clk;
    longint done_clk;
    longint last_busy;
    logic [15:0] status;

    // Idle block
    for (int engine = 0; engine < 4; engine++) expect_register(4 + engine, REG_BIST_RESULT, 16'h0000, "BIST_RESULT before BIST");
    idle_bist(cycles);
    check_bist_result();
    $display("FIGURE bist_cycles %0d", cycles);

    // Mid-traffic
    for (int index = 0; index < 12; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index);
    wait_cycles(random_range(300, 1500));
    start_bist(start_clk);
    poll_bist(40000, done_clk, status, last_busy);
    wait_idle(40000, "BIST in traffic");
    check_bist_result();
    for (int index = 0; index < record_count; index++) begin
      if (records[index].first_cycle > start_clk + 100 && records[index].return_cycle >= 0 && records[index].return_cycle < last_busy) begin
        check_failed($sformatf("channel %0d codeword %0d taken during BIST returned before BIST was done",
                               records[index].channel, records[index].number));
      end
    end

    // Second start while the marches run, then a core reset during them
    restart_bist(start_clk);
    deadline = start_clk + RESTART_RESET + random_range(0, 1500);
    wait (cycle >= deadline);
    core_reset(RESET_CYCLES, 1'b0, 1'b0);
    ring_settle(CONFIG_SETTLE);
    expect_register(NODE_TOP, REG_BIST_STATUS, 16'h0000, "BIST_STATUS after core reset");
    for (int engine = 0; engine < 4; engine++) expect_register(4 + engine, REG_BIST_RESULT, 16'h0000, "BIST_RESULT after core reset");
    for (int index = 0; index < 4; index++) send_picked(index % 2, SET_WORKLOAD, PICK_ANY, index);
    wait_idle(20000, "traffic after BIST stopped by reset");

    // Start written during a core reset, delivered after it
    fork
      core_reset(400, 1'b0, 1'b0);
      begin
        wait_cycles(30);
        start_bist(start_clk);
      end
    join
    poll_bist(20000, done_clk, status, last_busy);
    check_bist_result();
  endtask

  // READS AROUND A START OR A CORE RESET
  // A train is a list of packets driven back to back, each followed by its
  // idle beats. Near a start write or a core reset, a read of BIST_STATUS or
  // BIST_RESULT must give the whole result of the march that ended, or zero.
  // Once a register has read zero it stays zero, and reads that enter after
  // clear_edge must be zero.
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int          idle;
    longint      sent;
  } packet_t;

  packet_t train [$];

  task automatic train_add(input logic [15:0] header, input logic [15:0] data, input int idle);
    packet_t packet;
    packet.header = header;
    packet.data = data;
    packet.idle = idle;
    packet.sent = -1;
    train.push_back(packet);
  endtask

  task automatic train_reads(input int nodes [$]);
    foreach (nodes[index]) train_add(ring_head(1'b1, nodes[index], REG_BIST_STATUS), 16'h0000, 1);
  endtask

  // ring_drive itself leaves one idle beat.
  task automatic train_drive();
    longint sent_clk;
    foreach (train[index]) begin
      ring_drive(train[index].header, train[index].data, train[index].sent, sent_clk);
      repeat (train[index].idle - 1) @(posedge ring_clk);
    end
  endtask

  task automatic train_judge(input longint event_edge, input longint clear_edge, input string what);
    logic [15:0] data;
    longint      done_clk;
    bit          zero_seen [8];
    for (int node = 0; node < 8; node++) zero_seen[node] = 1'b0;
    foreach (train[index]) begin
      automatic logic [15:0] header = train[index].header;
      automatic int          node = int'(header[14:12]);
      automatic longint      offset = train[index].sent - event_edge;
      ring_await(header, train[index].sent, data, done_clk);
      if (verbose) $display("%s: header %h at %0d ring cycles returned %h", what, header, offset, data);
      if (!header[15]) begin
        if (data !== train[index].data) check_failed($sformatf("%s: write %h returned data %h", what, header, data));
      end else if (data !== march_result(node) && data !== 16'h0000) begin
        check_failed($sformatf("%s: read of node %0d at %0d ring cycles returned %h, expected %h or 0000", what, node, offset, data,
                               march_result(node)));
      end else if (data !== 16'h0000 && zero_seen[node]) begin
        check_failed($sformatf("%s: read of node %0d at %0d ring cycles returned %h after an earlier read of 0000", what, node, offset,
                               data));
      end else if (data !== 16'h0000 && train[index].sent > clear_edge) begin
        check_failed($sformatf("%s: read of node %0d at %0d ring cycles returned %h, expected 0000", what, node, offset, data));
      end
      if (header[15] && data === 16'h0000) zero_seen[node] = 1'b1;
    end
  endtask

  // Reads of the nodes ahead, the start write gap ring cycles after the
  // last of them, and reads of the nodes behind, which must all be zero.
  // slip_ns moves ring_clk against clk slip_edge ring cycles after the start
  // header, while the start crosses into the core.
  task automatic start_behind_reads(input int ahead [$], input int gap, input int behind [$], input real slip_ns, input int slip_edge,
                                    input string what);
    int          start;
    longint      done_clk;
    longint      last_busy;
    logic [15:0] status;
    train.delete();
    train_reads(ahead);
    train[train.size() - 1].idle = gap - 2;
    start = train.size();
    train_add(ring_head(1'b0, NODE_TOP, REG_CONTROL), 16'h0001, 1);
    train_reads(behind);
    fork
      train_drive();
      begin
        wait (train[start].sent >= 0);
        repeat (slip_edge) @(posedge ring_clk);
        ring_slip = slip_ns;
      end
    join
    train_judge(train[start].sent, train[start].sent, what);
    poll_bist(20000, done_clk, status, last_busy);
    check_bist_result();
  endtask

  // Reads of the nodes back to back, with rst_n falling clk_cycles after
  // ring edge fall_edge of the train. Reads that enter CONFIG_SETTLE ring
  // cycles after rst_n rises must be zero.
  task automatic reset_under_reads(input int nodes [$], input int fall_edge, input int clk_cycles, input string what);
    longint fall_ring;
    longint rise_ring;
    train.delete();
    train_reads(nodes);
    fork
      train_drive();
      begin
        repeat (fall_edge) @(posedge ring_clk);
        repeat (clk_cycles) @(posedge clk);
        fork
          core_reset(RESET_CYCLES, 1'b0, 1'b0);
          begin
            @(negedge rst_n);
            fall_ring = ring_cycle;
            @(posedge rst_n);
            rise_ring = ring_cycle;
          end
        join
      end
    join
    train_judge(fall_ring, rise_ring + CONFIG_SETTLE, what);
  endtask

  // Engines not named by +fault_engine must pass. A disturb fault from an
  // even row (+disturb_mem) escapes March C-, which writes 0 over 0 only in
  // its first element and there writes the next row after it.
  task automatic test_bist_fault();
    longint      cycles;
    int          engines [3];
    int          memories [3];
    int          alternate [$];
    longint      start_clk;
    longint      done_clk;
    longint      last_busy;
    logic [15:0] status;
    for (int pair = 0; pair < 3; pair++) begin
      engines[pair] = -1;
      memories[pair] = 0;
    end
    if (!$value$plusargs("fault_engine=%d", engines[0]) || !$value$plusargs("fault_memory=%d", memories[0])) begin
      check_failed("bist fault run without +fault_engine and +fault_memory");
    end
    void'($value$plusargs("fault_engine2=%d", engines[1]));
    void'($value$plusargs("fault_memory2=%d", memories[1]));
    void'($value$plusargs("fault_engine3=%d", engines[2]));
    void'($value$plusargs("fault_memory3=%d", memories[2]));
    for (int pair = 0; pair < 3; pair++) begin
      if (engines[pair] >= 0) bist_expected[engines[pair]] = {5'(memories[pair]), 2'b11};
    end
    idle_bist(cycles);
    check_bist_result();

    // Start behind reads, the far engines read last
    start_behind_reads('{0, 4, 5, 6, 7}, 3, '{7, 6, 5, 4, 0}, 0.0, 0, "start 3 ring cycles behind reads");
    start_behind_reads('{0, 4, 5, 7, 6, 7}, 4, '{6, 7, 0, 5, 4}, 6.4, 3, "start 4 ring cycles behind reads");

    // Core reset under reads. Each node is read every six ring cycles and
    // the fall moves by two, so that over the three falls BIST_STATUS is read
    // at every even offset from the fall and node 7 at every odd one.
    for (int index = 0; index < 12; index++) alternate.push_back((index % 2 == 0) ? NODE_TOP : 7);
    for (int round = 0; round < 3; round++) begin
      reset_under_reads(alternate, 12 + 2 * round, 1 + 3 * round, $sformatf("core reset %0d under reads", round));
      if (round < 2) begin
        start_bist(start_clk);
        poll_bist(20000, done_clk, status, last_busy);
        check_bist_result();
      end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    clear_engine_order();
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) for (int engine = 0; engine < 4; engine++) epoch_choice[epoch][engine] = 0;
    case (test_name)
      "minmax":     watchdog_cycles = 400000;
      "reset_ring": watchdog_cycles = 300000;
      "stalls":     watchdog_cycles = 150000;
      default:      watchdog_cycles = 100000;
    endcase

    load_set(SET_WORKLOAD);
    load_set(SET_SOFT);
    load_set(SET_MINMAX);
    load_set(SET_FAIL);
    load_set(SET_TARGETS);
    load_set(SET_LANES);
    load_set(SET_LAYERS);
    load_set(SET_SNAPSHOT);
    load_set(SET_BOUNDARY);

    // Power-on reset of both domains
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    reset_fall_cycle = 6;
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (14) @(posedge ring_clk);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    ring_settle(2);

    case (test_name)
      "workload":      test_workload();
      "soft":          test_soft();
      "stalls":        test_stalls();
      "minmax":        test_minmax();
      "fail":          test_fail();
      "reset_core":    test_reset_core();
      "reset_ring":    test_reset_ring();
      "bist":          test_bist();
      "bist_fault":    test_bist_fault();
      "corners":       test_corners();
      default:         check_failed($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000, "end of test");
    end_run();
  end

endmodule
