// Top ring node with the ring pin registers, CONTROL and the BIST status.
module ldpc_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        node_out_rst_n,
  output logic        node_out_valid,
  output logic [15:0] node_out_data,
  input  logic        node_in_rst_n,
  input  logic        node_in_valid,
  input  logic [15:0] node_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        dispatch_hold,
  output logic        config_valid,
  output logic        bist_start,
  input  logic [3:0]  bist_done,
  input  logic [3:0]  bist_fail
);

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h002;
  localparam logic [15:0] TOP_ID          = 16'h1D9C;

  // PIN REGISTERS
  // The entry valid register is cleared by the pin reset itself, so that a
  // packet in the first cycle after the reset is kept.
  logic        node_rst_n;
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    node_rst_n <= ring_rst_n;
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  assign node_out_rst_n = node_rst_n;

  // PACKET DECODE
  // The data beat of every read, and of a write to a node that does not
  // exist, leaves here as zero. The node that owns a read fills it in.
  // Node 3 is the broadcast write to every engine, so its data passes.
  logic        data_beat;
  logic        header;
  logic [2:0]  header_node;
  logic [11:0] header_address;
  logic        header_own;
  logic        header_write;
  logic        clear_data;
  logic        read_own;
  logic        read_id;
  logic        read_control;
  logic        read_status;
  logic        write_control;

  assign header = in_valid && !data_beat;
  assign header_node = in_data[14:12];
  assign header_address = in_data[11:0];
  assign header_own = (header_node == 3'd0);
  assign header_write = header && !in_data[15];

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      data_beat <= 1'b0;
    end else begin
      data_beat <= header;
    end
  end

  always_ff @(posedge ring_clk) begin
    clear_data <= header && (in_data[15] || (!header_node[2] && !header_own && (header_node != 3'd3)));
    read_own <= header && in_data[15] && header_own;
    read_id <= (header_address == ADDRESS_ID);
    read_control <= (header_address == ADDRESS_CONTROL);
    read_status <= (header_address == ADDRESS_STATUS);
    write_control <= header_write && header_own && (header_address == ADDRESS_CONTROL);
  end

  // REGISTERS
  logic        hold;
  logic        control_written;
  logic [3:0]  status_done;
  logic [3:0]  status_fail;
  logic [15:0] read_value;

  assign control_written = in_valid && data_beat && write_control;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      hold <= 1'b0;
    end else if (control_written) begin
      hold <= in_data[1];
    end
  end

  always_comb begin
    read_value = '0;
    if (read_own && read_id) begin
      read_value = TOP_ID;
    end
    if (read_own && read_control) begin
      read_value = {14'd0, hold, 1'b0};
    end
    if (read_own && read_status) begin
      read_value = {7'd0, &status_done, status_fail, status_done};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      node_out_valid <= 1'b0;
      node_out_data <= '0;
    end else begin
      node_out_valid <= in_valid;
      node_out_data <= clear_data ? read_value : in_data;
    end
  end

  // RING OUTPUT PINS
  // The pins stay clear from the reset until it has come back round the
  // ring, whatever the number of register stages on the way. A data beat
  // whose header has already left is still sent, so that the pins never
  // show a packet cut by the reset.
  logic flushing;
  logic reset_returned;
  logic out_header;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      flushing <= 1'b1;
      reset_returned <= 1'b0;
    end else if (!node_in_rst_n) begin
      reset_returned <= 1'b1;
    end else if (reset_returned) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_header) begin
      ring_out_valid <= node_in_valid;
      ring_out_data <= node_in_data;
      out_header <= 1'b0;
    end else if (!node_rst_n || flushing) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      out_header <= 1'b0;
    end else begin
      ring_out_valid <= node_in_valid;
      ring_out_data <= node_in_data;
      out_header <= node_in_valid;
    end
  end

  // BIST STATUS
  // Fail is sampled only while the synchronized done is high. A start hides
  // the old result of an engine until its done has fallen.
  logic [3:0] done_seen;
  logic [3:0] start_wait;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    ldpc_sync u_done_sync (
      .clk      (ring_clk),
      .rst_n    (node_rst_n),
      .async_in (bist_done[engine]),
      .sync_out (done_seen[engine])
    );
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      start_wait <= 4'd0;
    end else if (control_written && in_data[0]) begin
      start_wait <= 4'hf;
    end else begin
      start_wait <= start_wait & done_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      status_done <= 4'd0;
      status_fail <= 4'd0;
    end else begin
      status_done <= done_seen & ~start_wait;
      status_fail <= done_seen & ~start_wait & bist_fail;
    end
  end

  // BIST START, RING SIDE
  // Four-phase request. A start written while one is in its handshake waits
  // and follows it.
  logic start_request;
  logic start_pending;
  logic start_ack_seen;
  logic start_launch;
  logic start_asked;
  logic start_seen;        // core side

  ldpc_sync u_start_ack_sync (
    .clk      (ring_clk),
    .rst_n    (node_rst_n),
    .async_in (start_seen),
    .sync_out (start_ack_seen)
  );

  assign start_asked = start_pending || (control_written && in_data[0]);
  assign start_launch = start_asked && !start_request && !start_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      start_request <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      start_request <= start_launch || (start_request && !start_ack_seen);
      start_pending <= start_asked && !start_launch;
    end
  end

  // BIST START, CORE SIDE
  // A start whose handshake is still open when rst_n is asserted is given
  // again after the reset, so a core reset never loses a start.
  logic start_request_seen;

  ldpc_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_request),
    .sync_out (start_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_seen <= start_request_seen;
      bist_start <= start_request_seen && !start_seen;
    end
  end

  // HOLD COPY, RING SIDE
  // Same copy scheme as the engine's LIMITS: the core asks for every copy
  // and the ring answers from a transfer register without reset.
  logic copy_request;      // core side
  logic copy_request_seen;
  logic config_valid_seen;
  logic copy_ack;
  logic copy_serve;
  logic dirty;
  logic transfer;

  ldpc_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (node_rst_n),
    .async_in (copy_request),
    .sync_out (copy_request_seen)
  );

  ldpc_sync u_valid_sync (
    .clk      (ring_clk),
    .rst_n    (node_rst_n),
    .async_in (config_valid),
    .sync_out (config_valid_seen)
  );

  assign copy_serve = copy_request_seen && !copy_ack;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      copy_ack <= 1'b0;
    end else begin
      copy_ack <= copy_request_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      dirty <= 1'b0;
    end else if (control_written) begin
      dirty <= 1'b1;
    end else if (copy_serve) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy_serve && (dirty || !config_valid_seen)) begin
      transfer <= hold;
    end
  end

  // HOLD COPY, CORE SIDE
  logic ack_seen;
  logic dirty_seen;
  logic copy_load;

  ldpc_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (copy_ack),
    .sync_out (ack_seen)
  );

  ldpc_sync u_dirty_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (dirty),
    .sync_out (dirty_seen)
  );

  assign copy_load = copy_request && ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
    end else if (copy_load) begin
      copy_request <= 1'b0;
    end else if (!ack_seen && (dirty_seen || !config_valid)) begin
      copy_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      dispatch_hold <= 1'b0;
    end else if (copy_load) begin
      config_valid <= 1'b1;
      dispatch_hold <= transfer;
    end
  end

endmodule
