// Ring node of an engine, with its registers and their core-domain copies.
module ldpc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_in_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_rst_n,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [1:0]  engine_id,
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  fast_limit,
  output logic [4:0]  min_max_limit,
  output logic        config_valid,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [4:0]  bist_fail_memory
);

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_LIMITS  = 12'h001;
  localparam logic [11:0] ADDRESS_BIST    = 12'h002;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;   // of the top node
  localparam logic [2:0]  NODE_TOP        = 3'd0;
  localparam logic [2:0]  NODE_ALL        = 3'd3;
  localparam logic [8:0]  LIMITS_RESET    = 9'h143;

  // RING PORT REGISTERS
  // The ring reset travels one register a node, ahead of the data, which
  // takes two. The entry valid register is cleared by the incoming reset so
  // that a beat arriving with the first high reset is kept.
  logic        node_rst_n;
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    node_rst_n <= ring_in_rst_n;
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_in_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  assign ring_out_rst_n = node_rst_n;

  // PACKET DECODE
  logic        data_beat;
  logic        header;
  logic [2:0]  header_node;
  logic [11:0] header_address;
  logic        header_own;
  logic        header_write;
  logic        read_own;
  logic        read_id;
  logic        read_limits;
  logic        read_bist;
  logic        write_limits;
  logic        snoop_start;

  assign header = in_valid && !data_beat;
  assign header_node = in_data[14:12];
  assign header_address = in_data[11:0];
  assign header_own = (header_node == {1'b1, engine_id});
  assign header_write = header && !in_data[15];

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      data_beat <= 1'b0;
    end else begin
      data_beat <= header;
    end
  end

  always_ff @(posedge ring_clk) begin
    read_own <= header && in_data[15] && header_own;
    read_id <= (header_address == ADDRESS_ID);
    read_limits <= (header_address == ADDRESS_LIMITS);
    read_bist <= (header_address == ADDRESS_BIST);
    write_limits <= header_write && (header_own || (header_node == NODE_ALL)) && (header_address == ADDRESS_LIMITS);
    snoop_start <= header_write && (header_node == NODE_TOP) && (header_address == ADDRESS_CONTROL);
  end

  // REGISTERS
  logic [8:0]  limits;
  logic [6:0]  bist_result;
  logic [15:0] read_value;
  logic        limits_written;

  assign limits_written = in_valid && data_beat && write_limits;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      limits <= LIMITS_RESET;
    end else if (limits_written) begin
      limits <= in_data[8:0];
    end
  end

  always_comb begin
    read_value = '0;
    if (read_id) begin
      read_value = {9'd0, 3'(ldpc_pkg::LANES), 2'd0, engine_id};
    end
    if (read_limits) begin
      read_value = {7'd0, limits};
    end
    if (read_bist) begin
      read_value = {9'd0, bist_result};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= read_own ? read_value : in_data;
    end
  end

  // BIST RESULT
  // The result is sampled only while the synchronized done is high, when
  // fail and the memory index are steady. A start written to the top node
  // hides the old result until done has fallen.
  logic done_seen;
  logic start_wait;

  ldpc_sync u_done_sync (
    .clk      (ring_clk),
    .rst_n    (node_rst_n),
    .async_in (bist_done),
    .sync_out (done_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      start_wait <= 1'b0;
    end else if (in_valid && data_beat && snoop_start && in_data[0]) begin
      start_wait <= 1'b1;
    end else if (!done_seen) begin
      start_wait <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n || !done_seen || start_wait) begin
      bist_result <= '0;
    end else begin
      bist_result <= {bist_fail_memory, bist_fail, 1'b1};
    end
  end

  // LIMITS COPY, RING SIDE
  // The core asks for every copy. The ring answers by loading the transfer
  // register, which stays still until the core has dropped its request.
  // The register has no reset, so a ring reset during a copy leaves the
  // value that the core had or was loading.
  logic       copy_request;        // core side
  logic       copy_request_seen;
  logic       config_valid_seen;
  logic       copy_ack;
  logic       copy_serve;
  logic       dirty;
  logic [8:0] transfer;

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
    end else if (limits_written) begin
      dirty <= 1'b1;
    end else if (copy_serve) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy_serve && (dirty || !config_valid_seen)) begin
      transfer <= limits;
    end
  end

  // LIMITS COPY, CORE SIDE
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
      fast_limit <= LIMITS_RESET[3:0];
      min_max_limit <= LIMITS_RESET[8:4];
    end else if (copy_load) begin
      config_valid <= 1'b1;
      fast_limit <= transfer[3:0];
      min_max_limit <= transfer[8:4];
    end
  end

endmodule
