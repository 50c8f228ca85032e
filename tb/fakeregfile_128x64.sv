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

  // FAULT INJECTION
  // +stuck_mem=TEXT selects every instance whose path contains TEXT,
  // +stuck_bit=N and +stuck_value=V give the bit and its value.
  // +couple_mem=TEXT, +couple_row=A and +couple_bit=N make a rising write of
  // bit N in row A force bit N of row A + 1 to 1.
  // +disturb_mem=TEXT, +disturb_row=A and +disturb_bit=N make a write of 0
  // over 0 in bit N of row A force bit N of row A + 1 to 1.
  string       stuck_text;
  string       couple_text;
  string       disturb_text;
  string       path;
  int          stuck_bit;
  int          stuck_value;
  int          couple_row;
  int          couple_bit;
  int          disturb_row;
  int          disturb_bit;
  logic        stuck_on;
  logic        couple_on;
  logic        disturb_on;

  function automatic logic path_has_part(input string text);
    logic found;
    found = 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // TEXT may hold several parts separated by commas, all of which must be
  // in the path. Netlists name the memory apart from the engine, so an
  // engine and a memory are given as two parts.
  function automatic logic path_has(input string text);
    logic found;
    int   start;
    found = 1'b1;
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > start && !path_has_part(text.substr(start, index - 1))) begin
          found = 1'b0;
        end
        start = index + 1;
      end
    end
    return found;
  endfunction

  initial begin
    stuck_on = 1'b0;
    couple_on = 1'b0;
    disturb_on = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    couple_row = 0;
    couple_bit = 0;
    disturb_row = 0;
    disturb_bit = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_mem=%s", stuck_text)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      stuck_on = path_has(stuck_text);
    end
    if ($value$plusargs("couple_mem=%s", couple_text)) begin
      void'($value$plusargs("couple_row=%d", couple_row));
      void'($value$plusargs("couple_bit=%d", couple_bit));
      couple_on = path_has(couple_text);
    end
    if ($value$plusargs("disturb_mem=%s", disturb_text)) begin
      void'($value$plusargs("disturb_row=%d", disturb_row));
      void'($value$plusargs("disturb_bit=%d", disturb_bit));
      disturb_on = path_has(disturb_text);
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
  logic [63:0] written;

  always_comb begin
    written = apply_stuck((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= written;
      if (couple_on && (int'(waddr_in) == couple_row) && (couple_row < 127)) begin
        if (!mem[waddr_in][couple_bit] && written[couple_bit]) begin
          mem[waddr_in + 7'd1][couple_bit] <= 1'b1;
        end
      end
      if (disturb_on && (int'(waddr_in) == disturb_row) && (disturb_row < 127)) begin
        if (!mem[waddr_in][disturb_bit] && !written[disturb_bit]) begin
          mem[waddr_in + 7'd1][disturb_bit] <= 1'b1;
        end
      end
    end
  end

  // READ PORT
  // A read of the word being written in the same edge is undefined, so the
  // model returns X and reports it. The first 16 edges are not reported:
  // the bench holds reset at least that long, and a gate-level run starts
  // from any state, whose enables reset has not cleared yet.
  int unsigned read_edges = 0;

  always_ff @(posedge rclk) begin
    if (read_edges < 16) begin
      read_edges <= read_edges + 1;
    end
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
        if (read_edges >= 16) begin
          $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle", raddr_in);
        end
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
