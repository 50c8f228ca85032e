`timescale 1ns/10ps

module bist_tb;

  localparam int          NODE_TOP        = 0;
  localparam int          REG_ID          = 0;
  localparam int          REG_CONTROL     = 1;
  localparam int          REG_BIST_STATUS = 2;
  localparam int          REG_BIST_RESULT = 2;
  localparam logic [15:0] TOP_ID          = 16'h1D9C;
  localparam longint      LIMIT_CYCLES    = 6000;            // start to all done
  localparam longint      MARCH_CYCLES    = 7 * 6 * 128;     // seven backgrounds of six elements over 128 rows
  localparam longint      WATCHDOG_CYCLES = 20000;
  localparam int          REPLY_TIMEOUT   = 200;             // ring cycles

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  // Ring inputs reach the pins 1 ns after the ring edge that drives them,
  // away from the edge that samples them.
  wire         ring_rst_n_pin;
  wire         ring_in_valid_pin;
  wire  [15:0] ring_in_data_pin;
  assign #1 ring_rst_n_pin = ring_rst_n;
  assign #1 ring_in_valid_pin = ring_in_valid;
  assign #1 ring_in_data_pin = ring_in_data;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .chan0_valid    (1'b0),
    .chan0_data     (64'd0),
    .chan0_first    (1'b0),
    .chan0_last     (1'b0),
    .chan0_soft     (1'b0),
    .chan0_ready    (),
    .chan1_valid    (1'b0),
    .chan1_data     (64'd0),
    .chan1_first    (1'b0),
    .chan1_last     (1'b0),
    .chan1_soft     (1'b0),
    .chan1_ready    (),
    .dec_valid      (),
    .dec_data       (),
    .dec_status     (),
    .dec_last       (),
    .dec_ready      (1'b1),
    .bm_wr_in       (288'd0),
    .bm_wr_out      (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_pin),
    .ring_in_valid  (ring_in_valid_pin),
    .ring_in_data   (ring_in_data_pin),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       ()
  );

  // CLOCKS
  // ring_clk starts at an odd offset so that its edges never meet clk's.
  initial begin
    forever #0.5 clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // FAILURES
  int    failures = 0;
  string first_failure = "";

  task automatic check_failed(input string text);
    failures++;
    if (failures == 1) first_failure = text;
    $display("check failed at clk cycle %0d: %s", cycle, text);
  endtask

  function automatic string engine_name(input int engine);
    case (engine)
      0: return "u_engine_sw";
      1: return "u_engine_nw";
      2: return "u_engine_se";
      default: return "u_engine_ne";
    endcase
  endfunction

  // RING REPLIES
  // The output is watched from the end of the power-up sequence, once the
  // ring reset has cleared every node.
  logic [15:0] reply_header [$];
  logic [15:0] reply_data [$];
  longint      reply_clk [$];
  bit          watching = 1'b0;
  bit          header_seen = 1'b0;
  logic [15:0] header_beat = '0;

  always @(posedge ring_clk) begin
    if (watching) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
        check_failed($sformatf("ring_out is unknown (valid %b data %h)", ring_out_valid, ring_out_data));
        header_seen = 1'b0;
      end else if (ring_out_valid) begin
        if (!header_seen) begin
          header_beat = ring_out_data;
          header_seen = 1'b1;
        end else begin
          reply_header.push_back(header_beat);
          reply_data.push_back(ring_out_data);
          reply_clk.push_back(cycle);
          header_seen = 1'b0;
        end
      end else begin
        if (header_seen) check_failed("ring_out packet of one beat");
        header_seen = 1'b0;
      end
    end
  end

  // RING PACKETS
  function automatic logic [15:0] ring_header(input bit read, input int node, input int address);
    return {read, 3'(node), 4'b0000, 8'(address)};
  endfunction

  // Header, data and one idle beat. Returns clk's cycle at the ring edge
  // that samples the header at the pins.
  task automatic ring_send(input logic [15:0] header, input logic [15:0] data, output longint sent_clk);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(posedge ring_clk);
    sent_clk = cycle;
    ring_in_data <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_await(input logic [15:0] header, output logic [15:0] data, output longint reply_cycle);
    logic [15:0] seen;
    longint      deadline;
    deadline = ring_cycle + REPLY_TIMEOUT;
    data = 'x;
    reply_cycle = -1;
    while (reply_header.size() == 0) begin
      if (ring_cycle > deadline) begin
        check_failed($sformatf("no ring reply to header %h", header));
        return;
      end
      @(posedge ring_clk);
    end
    seen = reply_header.pop_front();
    data = reply_data.pop_front();
    reply_cycle = reply_clk.pop_front();
    if (seen !== header) check_failed($sformatf("ring reply header %h, expected %h", seen, header));
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] data);
    longint sent_clk;
    longint reply_cycle;
    ring_send(ring_header(1'b1, node, address), 16'hA5A5, sent_clk);
    ring_await(ring_header(1'b1, node, address), data, reply_cycle);
  endtask

  task automatic expect_register(input int node, input int address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    ring_read(node, address, data);
    $display("read  node %0d address %0d %s %h, expected %h", node, address, name, data, expected);
    if (data !== expected) check_failed($sformatf("%s (node %0d address %0d) reads %h, expected %h", name, node, address, data, expected));
  endtask

  // BIST START AND POLL
  // Reads of BIST_STATUS go out back to back, one packet every three ring
  // cycles, until one shows all four engines done. The figure runs from the
  // start write's header at the pins to the reply that first shows bit 8,
  // so it includes the ring latency both ways.
  longint start_clk;
  longint done_clk = -1;
  longint engine_done_clk [4];

  task automatic start_bist();
    logic [15:0] data;
    longint      reply_cycle;
    ring_send(ring_header(1'b0, NODE_TOP, REG_CONTROL), 16'h0001, start_clk);
    ring_await(ring_header(1'b0, NODE_TOP, REG_CONTROL), data, reply_cycle);
    if (data !== 16'h0001) check_failed($sformatf("start write returned data %h", data));
  endtask

  task automatic poll_bist();
    longint      sent_clk;
    int          outstanding;
    bit          done;
    bit          first;
    logic [15:0] previous;
    logic [15:0] seen;
    logic [15:0] status;
    longint      status_clk;
    outstanding = 0;
    done = 1'b0;
    first = 1'b1;
    previous = '0;
    for (int engine = 0; engine < 4; engine++) engine_done_clk[engine] = -1;
    while (!done || outstanding > 0) begin
      if (!done) begin
        ring_send(ring_header(1'b1, NODE_TOP, REG_BIST_STATUS), 16'h0000, sent_clk);
        outstanding++;
      end else begin
        @(posedge ring_clk);
      end
      while (reply_header.size() > 0) begin
        seen = reply_header.pop_front();
        status = reply_data.pop_front();
        status_clk = reply_clk.pop_front();
        outstanding--;
        if (seen !== ring_header(1'b1, NODE_TOP, REG_BIST_STATUS)) begin
          check_failed($sformatf("ring reply header %h while polling BIST_STATUS", seen));
        end
        if ($isunknown(status)) check_failed($sformatf("BIST_STATUS reads %h", status));
        if (first && status !== 16'h0000) check_failed($sformatf("BIST_STATUS reads %h right after the start", status));
        if ((previous & ~status & 16'h01FF) != 0) check_failed($sformatf("BIST_STATUS went from %h to %h", previous, status));
        first = 1'b0;
        previous = status;
        for (int engine = 0; engine < 4; engine++) begin
          if (status[engine] === 1'b1 && engine_done_clk[engine] < 0) engine_done_clk[engine] = status_clk;
        end
        if (status[8] === 1'b1 && !done) begin
          done = 1'b1;
          done_clk = status_clk;
        end
      end
      if (cycle - start_clk > WATCHDOG_CYCLES) begin
        check_failed($sformatf("BIST not done %0d clk cycles after the start", WATCHDOG_CYCLES));
        return;
      end
    end
  endtask

  // MAIN
  // +fault_engine=E and +fault_memory=M name the memory whose model was
  // given a fault (+stuck_mem), which BIST must report alone. Without them
  // every memory must pass.
  int          fault_engine = -1;
  int          fault_memory = -1;
  logic [3:0]  fail_expected;
  logic [15:0] data;
  longint      cycles;

  initial begin
    if ($value$plusargs("fault_engine=%d", fault_engine) != $value$plusargs("fault_memory=%d", fault_memory)) begin
      check_failed("+fault_engine and +fault_memory must be given together");
    end
    if (fault_engine < -1 || fault_engine > 3 || fault_memory < -1 || fault_memory > 26) begin
      check_failed($sformatf("no memory %0d in engine %0d", fault_memory, fault_engine));
    end
    fail_expected = '0;
    if (fault_engine >= 0) begin
      fail_expected[fault_engine] = 1'b1;
      $display("planted fault: engine %0d (%s) memory %0d", fault_engine, engine_name(fault_engine), fault_memory);
    end else begin
      $display("no planted fault");
    end

    // Power-up: ring reset first, core reset released 20 ring cycles later
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (14) @(posedge ring_clk);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    watching = 1'b1;

    // Ring path and idle state
    expect_register(NODE_TOP, REG_ID, TOP_ID, "ID");
    for (int engine = 0; engine < 4; engine++) begin
      ring_read(4 + engine, REG_ID, data);
      $display("read  node %0d address %0d ID %h", 4 + engine, REG_ID, data);
      if ($isunknown(data) || data[1:0] !== 2'(engine)) check_failed($sformatf("engine %0d ID reads %h", engine, data));
    end
    expect_register(NODE_TOP, REG_BIST_STATUS, 16'h0000, "BIST_STATUS");
    for (int engine = 0; engine < 4; engine++) expect_register(4 + engine, REG_BIST_RESULT, 16'h0000, "BIST_RESULT");

    // March
    start_bist();
    $display("BIST start written at clk cycle %0d", start_clk);
    poll_bist();
    if (done_clk >= 0) begin
      cycles = done_clk - start_clk;
      for (int engine = 0; engine < 4; engine++) begin
        $display("engine %0d (%s) done seen %0d clk cycles after the start", engine, engine_name(engine), engine_done_clk[engine] - start_clk);
        if (engine_done_clk[engine] - start_clk < MARCH_CYCLES) begin
          check_failed($sformatf("engine %0d done after %0d clk cycles, shorter than a march of %0d",
                                 engine, engine_done_clk[engine] - start_clk, MARCH_CYCLES));
        end
      end
      $display("BIST start to all done: %0d clk cycles, limit %0d", cycles, LIMIT_CYCLES);
      if (cycles > LIMIT_CYCLES) check_failed($sformatf("BIST took %0d clk cycles, limit %0d", cycles, LIMIT_CYCLES));
    end

    // Read-back
    expect_register(NODE_TOP, REG_BIST_STATUS, {7'b0, 1'b1, fail_expected, 4'hF}, "BIST_STATUS");
    for (int engine = 0; engine < 4; engine++) begin
      if (engine == fault_engine) expect_register(4 + engine, REG_BIST_RESULT, 16'({5'(fault_memory), 2'b11}), "BIST_RESULT");
      else expect_register(4 + engine, REG_BIST_RESULT, 16'h0001, "BIST_RESULT");
    end
    expect_register(NODE_TOP, REG_CONTROL, 16'h0000, "CONTROL");

    if (failures == 0) begin
      $display("BIST READBACK PASS");
    end else begin
      $display("BIST READBACK FAIL: %0d checks failed, first: %s", failures, first_failure);
    end
    $finish;
  end

  // A run that stalls, in the design or in the ring, ends here.
  initial begin
    #(2 * WATCHDOG_CYCLES * 1.0);
    $display("BIST READBACK FAIL: watchdog at %0t, first: %s", $realtime, first_failure);
    $finish;
  end

endmodule
