// Codeword dispatch from the two channel streams to free engines, and the BIST start sequence.
module ldpc_dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_last,
  output logic [1:0]  head_pop,
  input  logic        config_valid,
  input  logic        dispatch_hold,
  input  logic        bist_start,
  output logic [3:0]  bist_done,
  output logic [3:0]  bist_fail,
  input  logic [3:0]  engine_idle,
  input  logic [3:0]  engine_bist_done,
  input  logic [3:0]  engine_bist_fail,
  input  logic [3:0]  codeword_returned,   // last beat left the engine's return buffer
  output logic [3:0]  load_valid,
  output logic [3:0]  load_first,
  output logic [3:0]  load_channel,
  output logic [27:0] load_tag,            // per engine: {sequence number, channel}
  output logic [3:0]  load_bist_start
);

  localparam logic [1:0] BIST_IDLE  = 2'd0;
  localparam logic [1:0] BIST_WAIT  = 2'd1;   // start requested, engine not yet free
  localparam logic [1:0] BIST_CLEAR = 2'd2;   // start sent, old done not yet cleared
  localparam logic [1:0] BIST_RUN   = 2'd3;

  // ENGINE STATE
  logic [3:0]  busy;
  logic [3:0]  owner_channel;
  logic [23:0] owner_sequence;
  logic [3:0]  bist_busy;
  logic        bist_active;
  logic [3:0]  free;

  // CHANNEL STATE
  logic [1:0]  active;
  logic [1:0]  first_pending;
  logic [7:0]  target;            // one-hot engine per channel
  logic [11:0] next_sequence;
  logic        priority_channel;

  // SEQUENCE HOLD
  // The hold is registered, so it shows the state of the previous cycle. A
  // busy flag that has just cleared only delays a dispatch by a cycle, and a
  // channel that was granted stays active for at least one cycle, by which
  // time its hold has caught up with the new sequence number.
  logic [1:0] held;

  for (genvar channel = 0; channel < 2; channel++) begin : g_hold
    logic [3:0] match;
    logic       held_reg;

    for (genvar engine = 0; engine < 4; engine++) begin : g_engine
      assign match[engine] = busy[engine]
                             && (owner_channel[engine] == 1'(channel))
                             && (owner_sequence[6*engine +: 6] == next_sequence[6*channel +: 6]);
    end

    always_ff @(posedge clk) begin
      held_reg <= |match;
    end

    assign held[channel] = held_reg;
  end

  // REQUESTS
  logic       dispatch_enable;
  logic [1:0] request;

  assign bist_active = |bist_busy;
  assign dispatch_enable = config_valid && !dispatch_hold && !bist_active;
  assign free = engine_idle & ~busy;
  assign request = head_valid & ~active & ~held & {2{dispatch_enable}};

  // ENGINE CHOICE
  // The priority channel takes the lowest free engine and the other channel
  // the next one, so both start in one cycle when two engines are free.
  logic [3:0] first_free;
  logic [3:0] second_free;
  logic [3:0] remaining;
  logic [3:0] grant_priority;
  logic [3:0] grant_other;
  logic [3:0] grant_zero;
  logic [3:0] grant_one;
  logic [1:0] grant;
  logic       request_priority;
  logic       request_other;

  assign first_free[0] = free[0];
  assign first_free[1] = free[1] && !free[0];
  assign first_free[2] = free[2] && !free[1] && !free[0];
  assign first_free[3] = free[3] && !free[2] && !free[1] && !free[0];

  assign remaining = free & ~first_free;

  assign second_free[0] = remaining[0];
  assign second_free[1] = remaining[1] && !remaining[0];
  assign second_free[2] = remaining[2] && !remaining[1] && !remaining[0];
  assign second_free[3] = remaining[3] && !remaining[2] && !remaining[1] && !remaining[0];

  assign request_priority = request[priority_channel];
  assign request_other = request[!priority_channel];
  assign grant_priority = request_priority ? first_free : 4'd0;
  assign grant_other = !request_other ? 4'd0 : (request_priority ? second_free : first_free);
  assign grant_zero = priority_channel ? grant_other : grant_priority;
  assign grant_one = priority_channel ? grant_priority : grant_other;
  assign grant = {|grant_one, |grant_zero};

  // BEAT ROUTING
  // A grant only sets the channel's route, and beats move from the next cycle
  // on, so the wide load multiplexers are steered by registers alone.
  logic [3:0] route_zero;
  logic [3:0] route_one;

  assign head_pop = head_valid & active;
  assign route_zero = target[3:0] & {4{head_pop[0]}};
  assign route_one = target[7:4] & {4{head_pop[1]}};
  assign load_valid = route_zero | route_one;
  assign load_first = (route_zero & {4{first_pending[0]}}) | (route_one & {4{first_pending[1]}});
  assign load_channel = owner_channel;

  for (genvar engine = 0; engine < 4; engine++) begin : g_tag
    assign load_tag[7*engine +: 7] = {owner_sequence[6*engine +: 6], owner_channel[engine]};
  end

  // CHANNEL UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 2'b00;
      first_pending <= 2'b00;
      next_sequence <= 12'd0;
      priority_channel <= 1'b0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (grant[channel]) begin
          active[channel] <= 1'b1;
          first_pending[channel] <= 1'b1;
          next_sequence[6*channel +: 6] <= next_sequence[6*channel +: 6] + 6'd1;
        end else if (head_pop[channel]) begin
          first_pending[channel] <= 1'b0;
          if (head_last[channel]) begin
            active[channel] <= 1'b0;
          end
        end
      end
      if (grant == 2'b01) begin
        priority_channel <= 1'b1;
      end else if (grant == 2'b10) begin
        priority_channel <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0]) begin
      target[3:0] <= grant_zero;
    end
    if (grant[1]) begin
      target[7:4] <= grant_one;
    end
  end

  // ENGINE UPDATE
  logic [3:0] granted;

  assign granted = grant_zero | grant_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'd0;
    end else begin
      busy <= (busy & ~codeword_returned) | granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (granted[engine]) begin
        owner_channel[engine] <= grant_one[engine];
        owner_sequence[6*engine +: 6] <= grant_one[engine] ? next_sequence[11:6] : next_sequence[5:0];
      end
    end
  end

  // BIST SEQUENCE
  // A start while an engine's march runs is remembered, and the engine is
  // started again when that march ends, because an engine takes a start only
  // while idle. fail takes the engine's result at the clock edge at which
  // done rises, and keeps it until the next march ends: a start and rst_n
  // clear only done. So fail is steady while done is high and for as long
  // after done falls as the ring side takes to see it fall.
  for (genvar engine = 0; engine < 4; engine++) begin : g_bist
    logic [1:0] state;
    logic       again;
    logic       done;
    logic       fail;
    logic       finish;

    assign finish = (state == BIST_RUN) && engine_bist_done[engine] && !again && !bist_start;
    assign bist_busy[engine] = state != BIST_IDLE;
    assign load_bist_start[engine] = (state == BIST_WAIT) && free[engine];
    assign bist_done[engine] = done;
    assign bist_fail[engine] = fail;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= BIST_IDLE;
        again <= 1'b0;
        done <= 1'b0;
      end else begin
        if (bist_start) begin
          done <= 1'b0;
        end
        case (state)
          BIST_IDLE: begin
            if (bist_start) begin
              state <= BIST_WAIT;
            end
          end
          BIST_WAIT: begin
            if (free[engine]) begin
              state <= BIST_CLEAR;
            end
          end
          BIST_CLEAR: begin
            if (bist_start) begin
              again <= 1'b1;
            end
            if (!engine_bist_done[engine]) begin
              state <= BIST_RUN;
            end
          end
          default: begin
            if (engine_bist_done[engine]) begin
              again <= 1'b0;
              if (again || bist_start) begin
                state <= BIST_WAIT;
              end else begin
                state <= BIST_IDLE;
                done <= 1'b1;
              end
            end else if (bist_start) begin
              again <= 1'b1;
            end
          end
        endcase
      end
    end

    // No reset: the ring side reads fail only while its synchronized done
    // is high, and done rises with fail's first load.
    always_ff @(posedge clk) begin
      if (rst_n && finish) begin
        fail <= engine_bist_fail[engine];
      end
    end
  end

endmodule
