// Simulation model of the two-port register file with the kit's pin names.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // STUCK BIT INJECTION
  // +stuck_mem=TEXT selects every instance whose path contains TEXT,
  // +stuck_bit=N and +stuck_value=V give the bit and its value.
  string       stuck_text;
  string       path;
  int          stuck_bit;
  int          stuck_value;
  logic        stuck_on;

  initial begin
    stuck_on = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_mem=%s", stuck_text)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      for (int start = 0; start + stuck_text.len() <= path.len(); start++) begin
        if (path.substr(start, start + stuck_text.len() - 1) == stuck_text) begin
          stuck_on = 1'b1;
        end
      end
    end
  end

  function automatic logic [63:0] apply_stuck(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (stuck_on) begin
      result[stuck_bit] = stuck_value[0];
    end
    return result;
  endfunction

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= apply_stuck((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
    end
  end

  // READ PORT
  // A read of the word being written in the same edge is undefined, so the
  // model returns X and reports it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
        $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle", raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
