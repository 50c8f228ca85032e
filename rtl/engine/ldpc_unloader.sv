// Corrected rows from the message memories to the return bus, under credit.
module ldpc_unloader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  input  logic             credit,            // one credit returned
  output logic             read_enable,       // message memories 0 to 7
  output logic [6:0]       read_row,
  input  logic [8*64-1:0]  read_data,
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last
);

  localparam int CREDITS = 8;

  // CREDITS
  // A credit is spent when the read of a beat is issued.
  logic [3:0] credits;
  logic       reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - (read_enable ? 4'd1 : 4'd0) + (credit ? 4'd1 : 4'd0);
    end
  end

  // ROW READS
  logic [2:0] trail_valid;
  logic [2:0] trail_last;

  assign read_enable = reading && (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_row <= 7'd0;
      busy <= 1'b0;
      trail_valid <= 3'b000;
      trail_last <= 3'b000;
    end else begin
      if (start) begin
        reading <= 1'b1;
        busy <= 1'b1;
        read_row <= 7'd0;
      end else if (read_enable) begin
        read_row <= read_row + 7'd1;
        reading <= (read_row != 7'd127);
      end
      trail_valid <= {trail_valid[1:0], read_enable};
      trail_last <= {trail_last[1:0], read_enable && (read_row == 7'd127)};
      if (trail_last[2]) begin
        busy <= 1'b0;
      end
    end
  end

  // BEAT
  // Memory j holds the decisions of columns 2j and 2j+1 in bits 31:28 and
  // 63:60.
  assign beat_valid = trail_valid[2];
  assign beat_last = trail_last[2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_data[8*j +: 4] = read_data[64*j + 28 +: 4];
      beat_data[8*j + 4 +: 4] = read_data[64*j + 60 +: 4];
    end
  end

endmodule
