// Decoder block top with the channel inputs, dispatch, four engines, return path and ring.
module ldpc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chan0_valid,
  input  logic [63:0]  chan0_data,
  input  logic         chan0_first,
  input  logic         chan0_last,
  input  logic         chan0_soft,
  output logic         chan0_ready,
  input  logic         chan1_valid,
  input  logic [63:0]  chan1_data,
  input  logic         chan1_first,
  input  logic         chan1_last,
  input  logic         chan1_soft,
  output logic         chan1_ready,
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  output logic [15:0]  dec_status,
  output logic         dec_last,
  input  logic         dec_ready,
  input  logic [287:0] bm_wr_in,
  output logic [287:0] bm_wr_out,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // RESETS
  logic       top_rst_n;
  logic [3:0] engine_rst_n;

  ldpc_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .top_rst_n    (top_rst_n),
    .engine_rst_n (engine_rst_n)
  );

  // PASSING BUS
  ldpc_passing_bus u_passing_bus (
    .clk       (clk),
    .bm_wr_in  (bm_wr_in),
    .bm_wr_out (bm_wr_out)
  );

  // CHANNEL INPUTS
  logic [1:0]   head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_last;
  logic [1:0]   head_soft;
  logic [1:0]   head_pop;

  ldpc_stream_input u_stream_0 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .test_mode  (test_mode),
    .chan_valid (chan0_valid),
    .chan_data  (chan0_data),
    .chan_first (chan0_first),
    .chan_last  (chan0_last),
    .chan_soft  (chan0_soft),
    .chan_ready (chan0_ready),
    .head_valid (head_valid[0]),
    .head_data  (head_data[63:0]),
    .head_last  (head_last[0]),
    .head_soft  (head_soft[0]),
    .head_pop   (head_pop[0])
  );

  ldpc_stream_input u_stream_1 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .test_mode  (test_mode),
    .chan_valid (chan1_valid),
    .chan_data  (chan1_data),
    .chan_first (chan1_first),
    .chan_last  (chan1_last),
    .chan_soft  (chan1_soft),
    .chan_ready (chan1_ready),
    .head_valid (head_valid[1]),
    .head_data  (head_data[127:64]),
    .head_last  (head_last[1]),
    .head_soft  (head_soft[1]),
    .head_pop   (head_pop[1])
  );

  // RING MASTER
  logic        dispatch_hold;
  logic        config_valid;
  logic        bist_start;
  logic [3:0]  bist_done;
  logic [3:0]  bist_fail;
  logic        ring_master_rst_n;   // ring from the master to u_engine_sw
  logic        ring_master_valid;
  logic [15:0] ring_master_data;
  logic        ring_sw_rst_n;       // u_engine_sw to u_engine_nw
  logic        ring_sw_valid;
  logic [15:0] ring_sw_data;
  logic        ring_nw_rst_n;       // u_engine_nw to u_engine_ne
  logic        ring_nw_valid;
  logic [15:0] ring_nw_data;
  logic        ring_ne_rst_n;       // u_engine_ne to u_engine_se
  logic        ring_ne_valid;
  logic [15:0] ring_ne_data;
  logic        ring_se_rst_n;       // u_engine_se back to the master
  logic        ring_se_valid;
  logic [15:0] ring_se_data;

  ldpc_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .node_out_rst_n (ring_master_rst_n),
    .node_out_valid (ring_master_valid),
    .node_out_data  (ring_master_data),
    .node_in_rst_n  (ring_se_rst_n),
    .node_in_valid  (ring_se_valid),
    .node_in_data   (ring_se_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .dispatch_hold  (dispatch_hold),
    .config_valid   (config_valid),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // DISPATCH
  logic [3:0]  engine_idle;
  logic [3:0]  engine_bist_done;
  logic [3:0]  engine_bist_fail;
  logic [3:0]  codeword_returned;
  logic [3:0]  load_valid;
  logic [3:0]  load_first;
  logic [3:0]  load_channel;
  logic [27:0] load_tag;
  logic [3:0]  load_bist_start;

  ldpc_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .head_valid        (head_valid),
    .head_last         (head_last),
    .head_pop          (head_pop),
    .config_valid      (config_valid),
    .dispatch_hold     (dispatch_hold),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .engine_idle       (engine_idle),
    .engine_bist_done  (engine_bist_done),
    .engine_bist_fail  (engine_bist_fail),
    .codeword_returned (codeword_returned),
    .load_valid        (load_valid),
    .load_first        (load_first),
    .load_channel      (load_channel),
    .load_tag          (load_tag),
    .load_bist_start   (load_bist_start)
  );

  // RETURN ARBITER
  logic [3:0]   beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_last;
  logic [63:0]  beat_status;
  logic [3:0]   credit;

  ldpc_return_arbiter u_return_arbiter (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .test_mode         (test_mode),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_status       (beat_status),
    .credit            (credit),
    .codeword_returned (codeword_returned),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_status        (dec_status),
    .dec_last          (dec_last),
    .dec_ready         (dec_ready)
  );

  // ENGINE SW
  logic        ld_sw_valid;
  logic [63:0] ld_sw_data;
  logic        ld_sw_first;
  logic        ld_sw_last;
  logic        ld_sw_soft;
  logic [6:0]  ld_sw_tag;
  logic        ld_sw_bist_start;
  logic        rt_sw_valid;
  logic [63:0] rt_sw_data;
  logic        rt_sw_last;
  logic [15:0] rt_sw_status;
  logic        rt_sw_credit;
  logic        rt_sw_idle;
  logic        rt_sw_bist_done;
  logic        rt_sw_bist_fail;

  ldpc_load_pipe u_load_pipe_sw (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .test_mode       (test_mode),
    .load_valid      (load_valid[0]),
    .load_first      (load_first[0]),
    .load_channel    (load_channel[0]),
    .load_bist_start (load_bist_start[0]),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_soft       (head_soft),
    .load_tag        (load_tag[6:0]),
    .ld_valid        (ld_sw_valid),
    .ld_data         (ld_sw_data),
    .ld_first        (ld_sw_first),
    .ld_last         (ld_sw_last),
    .ld_soft         (ld_sw_soft),
    .ld_tag          (ld_sw_tag),
    .ld_bist_start   (ld_sw_bist_start)
  );

  ldpc_return_pipe u_return_pipe_sw (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rt_valid         (rt_sw_valid),
    .rt_data          (rt_sw_data),
    .rt_last          (rt_sw_last),
    .rt_status        (rt_sw_status),
    .rt_idle          (rt_sw_idle),
    .rt_bist_done     (rt_sw_bist_done),
    .rt_bist_fail     (rt_sw_bist_fail),
    .rt_credit        (rt_sw_credit),
    .beat_valid       (beat_valid[0]),
    .beat_data        (beat_data[63:0]),
    .beat_last        (beat_last[0]),
    .beat_status      (beat_status[15:0]),
    .engine_idle      (engine_idle[0]),
    .engine_bist_done (engine_bist_done[0]),
    .engine_bist_fail (engine_bist_fail[0]),
    .credit           (credit[0])
  );

  ldpc_engine u_engine_sw (
    .clk            (clk),
    .rst_n          (engine_rst_n[0]),
    .engine_id      (2'd0),
    .ld_valid       (ld_sw_valid),
    .ld_data        (ld_sw_data),
    .ld_first       (ld_sw_first),
    .ld_last        (ld_sw_last),
    .ld_soft        (ld_sw_soft),
    .ld_tag         (ld_sw_tag),
    .ld_bist_start  (ld_sw_bist_start),
    .rt_valid       (rt_sw_valid),
    .rt_data        (rt_sw_data),
    .rt_last        (rt_sw_last),
    .rt_status      (rt_sw_status),
    .rt_credit      (rt_sw_credit),
    .rt_idle        (rt_sw_idle),
    .rt_bist_done   (rt_sw_bist_done),
    .rt_bist_fail   (rt_sw_bist_fail),
    .ring_clk       (ring_clk),
    .ring_in_rst_n  (ring_master_rst_n),
    .ring_in_valid  (ring_master_valid),
    .ring_in_data   (ring_master_data),
    .ring_out_rst_n (ring_sw_rst_n),
    .ring_out_valid (ring_sw_valid),
    .ring_out_data  (ring_sw_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6:0]),
    .scan_out       (scan_out[6:0])
  );

  // ENGINE NW
  logic        ld_nw_valid;
  logic [63:0] ld_nw_data;
  logic        ld_nw_first;
  logic        ld_nw_last;
  logic        ld_nw_soft;
  logic [6:0]  ld_nw_tag;
  logic        ld_nw_bist_start;
  logic        rt_nw_valid;
  logic [63:0] rt_nw_data;
  logic        rt_nw_last;
  logic [15:0] rt_nw_status;
  logic        rt_nw_credit;
  logic        rt_nw_idle;
  logic        rt_nw_bist_done;
  logic        rt_nw_bist_fail;

  ldpc_load_pipe u_load_pipe_nw (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .test_mode       (test_mode),
    .load_valid      (load_valid[1]),
    .load_first      (load_first[1]),
    .load_channel    (load_channel[1]),
    .load_bist_start (load_bist_start[1]),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_soft       (head_soft),
    .load_tag        (load_tag[13:7]),
    .ld_valid        (ld_nw_valid),
    .ld_data         (ld_nw_data),
    .ld_first        (ld_nw_first),
    .ld_last         (ld_nw_last),
    .ld_soft         (ld_nw_soft),
    .ld_tag          (ld_nw_tag),
    .ld_bist_start   (ld_nw_bist_start)
  );

  ldpc_return_pipe u_return_pipe_nw (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rt_valid         (rt_nw_valid),
    .rt_data          (rt_nw_data),
    .rt_last          (rt_nw_last),
    .rt_status        (rt_nw_status),
    .rt_idle          (rt_nw_idle),
    .rt_bist_done     (rt_nw_bist_done),
    .rt_bist_fail     (rt_nw_bist_fail),
    .rt_credit        (rt_nw_credit),
    .beat_valid       (beat_valid[1]),
    .beat_data        (beat_data[127:64]),
    .beat_last        (beat_last[1]),
    .beat_status      (beat_status[31:16]),
    .engine_idle      (engine_idle[1]),
    .engine_bist_done (engine_bist_done[1]),
    .engine_bist_fail (engine_bist_fail[1]),
    .credit           (credit[1])
  );

  ldpc_engine u_engine_nw (
    .clk            (clk),
    .rst_n          (engine_rst_n[1]),
    .engine_id      (2'd1),
    .ld_valid       (ld_nw_valid),
    .ld_data        (ld_nw_data),
    .ld_first       (ld_nw_first),
    .ld_last        (ld_nw_last),
    .ld_soft        (ld_nw_soft),
    .ld_tag         (ld_nw_tag),
    .ld_bist_start  (ld_nw_bist_start),
    .rt_valid       (rt_nw_valid),
    .rt_data        (rt_nw_data),
    .rt_last        (rt_nw_last),
    .rt_status      (rt_nw_status),
    .rt_credit      (rt_nw_credit),
    .rt_idle        (rt_nw_idle),
    .rt_bist_done   (rt_nw_bist_done),
    .rt_bist_fail   (rt_nw_bist_fail),
    .ring_clk       (ring_clk),
    .ring_in_rst_n  (ring_sw_rst_n),
    .ring_in_valid  (ring_sw_valid),
    .ring_in_data   (ring_sw_data),
    .ring_out_rst_n (ring_nw_rst_n),
    .ring_out_valid (ring_nw_valid),
    .ring_out_data  (ring_nw_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:7]),
    .scan_out       (scan_out[13:7])
  );

  // ENGINE SE
  logic        ld_se_valid;
  logic [63:0] ld_se_data;
  logic        ld_se_first;
  logic        ld_se_last;
  logic        ld_se_soft;
  logic [6:0]  ld_se_tag;
  logic        ld_se_bist_start;
  logic        rt_se_valid;
  logic [63:0] rt_se_data;
  logic        rt_se_last;
  logic [15:0] rt_se_status;
  logic        rt_se_credit;
  logic        rt_se_idle;
  logic        rt_se_bist_done;
  logic        rt_se_bist_fail;

  ldpc_load_pipe u_load_pipe_se (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .test_mode       (test_mode),
    .load_valid      (load_valid[2]),
    .load_first      (load_first[2]),
    .load_channel    (load_channel[2]),
    .load_bist_start (load_bist_start[2]),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_soft       (head_soft),
    .load_tag        (load_tag[20:14]),
    .ld_valid        (ld_se_valid),
    .ld_data         (ld_se_data),
    .ld_first        (ld_se_first),
    .ld_last         (ld_se_last),
    .ld_soft         (ld_se_soft),
    .ld_tag          (ld_se_tag),
    .ld_bist_start   (ld_se_bist_start)
  );

  ldpc_return_pipe u_return_pipe_se (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rt_valid         (rt_se_valid),
    .rt_data          (rt_se_data),
    .rt_last          (rt_se_last),
    .rt_status        (rt_se_status),
    .rt_idle          (rt_se_idle),
    .rt_bist_done     (rt_se_bist_done),
    .rt_bist_fail     (rt_se_bist_fail),
    .rt_credit        (rt_se_credit),
    .beat_valid       (beat_valid[2]),
    .beat_data        (beat_data[191:128]),
    .beat_last        (beat_last[2]),
    .beat_status      (beat_status[47:32]),
    .engine_idle      (engine_idle[2]),
    .engine_bist_done (engine_bist_done[2]),
    .engine_bist_fail (engine_bist_fail[2]),
    .credit           (credit[2])
  );

  ldpc_engine u_engine_se (
    .clk            (clk),
    .rst_n          (engine_rst_n[2]),
    .engine_id      (2'd2),
    .ld_valid       (ld_se_valid),
    .ld_data        (ld_se_data),
    .ld_first       (ld_se_first),
    .ld_last        (ld_se_last),
    .ld_soft        (ld_se_soft),
    .ld_tag         (ld_se_tag),
    .ld_bist_start  (ld_se_bist_start),
    .rt_valid       (rt_se_valid),
    .rt_data        (rt_se_data),
    .rt_last        (rt_se_last),
    .rt_status      (rt_se_status),
    .rt_credit      (rt_se_credit),
    .rt_idle        (rt_se_idle),
    .rt_bist_done   (rt_se_bist_done),
    .rt_bist_fail   (rt_se_bist_fail),
    .ring_clk       (ring_clk),
    .ring_in_rst_n  (ring_ne_rst_n),
    .ring_in_valid  (ring_ne_valid),
    .ring_in_data   (ring_ne_data),
    .ring_out_rst_n (ring_se_rst_n),
    .ring_out_valid (ring_se_valid),
    .ring_out_data  (ring_se_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[20:14]),
    .scan_out       (scan_out[20:14])
  );

  // ENGINE NE
  logic        ld_ne_valid;
  logic [63:0] ld_ne_data;
  logic        ld_ne_first;
  logic        ld_ne_last;
  logic        ld_ne_soft;
  logic [6:0]  ld_ne_tag;
  logic        ld_ne_bist_start;
  logic        rt_ne_valid;
  logic [63:0] rt_ne_data;
  logic        rt_ne_last;
  logic [15:0] rt_ne_status;
  logic        rt_ne_credit;
  logic        rt_ne_idle;
  logic        rt_ne_bist_done;
  logic        rt_ne_bist_fail;

  ldpc_load_pipe u_load_pipe_ne (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .test_mode       (test_mode),
    .load_valid      (load_valid[3]),
    .load_first      (load_first[3]),
    .load_channel    (load_channel[3]),
    .load_bist_start (load_bist_start[3]),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_soft       (head_soft),
    .load_tag        (load_tag[27:21]),
    .ld_valid        (ld_ne_valid),
    .ld_data         (ld_ne_data),
    .ld_first        (ld_ne_first),
    .ld_last         (ld_ne_last),
    .ld_soft         (ld_ne_soft),
    .ld_tag          (ld_ne_tag),
    .ld_bist_start   (ld_ne_bist_start)
  );

  ldpc_return_pipe u_return_pipe_ne (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rt_valid         (rt_ne_valid),
    .rt_data          (rt_ne_data),
    .rt_last          (rt_ne_last),
    .rt_status        (rt_ne_status),
    .rt_idle          (rt_ne_idle),
    .rt_bist_done     (rt_ne_bist_done),
    .rt_bist_fail     (rt_ne_bist_fail),
    .rt_credit        (rt_ne_credit),
    .beat_valid       (beat_valid[3]),
    .beat_data        (beat_data[255:192]),
    .beat_last        (beat_last[3]),
    .beat_status      (beat_status[63:48]),
    .engine_idle      (engine_idle[3]),
    .engine_bist_done (engine_bist_done[3]),
    .engine_bist_fail (engine_bist_fail[3]),
    .credit           (credit[3])
  );

  ldpc_engine u_engine_ne (
    .clk            (clk),
    .rst_n          (engine_rst_n[3]),
    .engine_id      (2'd3),
    .ld_valid       (ld_ne_valid),
    .ld_data        (ld_ne_data),
    .ld_first       (ld_ne_first),
    .ld_last        (ld_ne_last),
    .ld_soft        (ld_ne_soft),
    .ld_tag         (ld_ne_tag),
    .ld_bist_start  (ld_ne_bist_start),
    .rt_valid       (rt_ne_valid),
    .rt_data        (rt_ne_data),
    .rt_last        (rt_ne_last),
    .rt_status      (rt_ne_status),
    .rt_credit      (rt_ne_credit),
    .rt_idle        (rt_ne_idle),
    .rt_bist_done   (rt_ne_bist_done),
    .rt_bist_fail   (rt_ne_bist_fail),
    .ring_clk       (ring_clk),
    .ring_in_rst_n  (ring_nw_rst_n),
    .ring_in_valid  (ring_nw_valid),
    .ring_in_data   (ring_nw_data),
    .ring_out_rst_n (ring_ne_rst_n),
    .ring_out_valid (ring_ne_valid),
    .ring_out_data  (ring_ne_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:21]),
    .scan_out       (scan_out[27:21])
  );

endmodule
