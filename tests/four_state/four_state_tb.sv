`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;       // rst_n minimum, clk cycles
  localparam int RING_RESET_CYCLES = 4;   // ring_rst_n minimum, ring_clk cycles
  localparam int RING_LEAD_CYCLES = 16;   // ring_rst_n start to rst_n rise, ring_clk cycles
  localparam int CHECK_CYCLES = 600;      // clk cycles watched after rst_n rises

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic         chan0_ready;
  logic         chan1_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic [15:0]  dec_status;
  logic         dec_last;
  logic [287:0] bm_wr_out;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [27:0]  scan_out;

  // DESIGN
  // Inputs idle and known: no channel beat, no ring packet, functional mode.
  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .chan0_valid    (1'b0),
    .chan0_data     (64'd0),
    .chan0_first    (1'b0),
    .chan0_last     (1'b0),
    .chan0_soft     (1'b0),
    .chan0_ready    (chan0_ready),
    .chan1_valid    (1'b0),
    .chan1_data     (64'd0),
    .chan1_first    (1'b0),
    .chan1_last     (1'b0),
    .chan1_soft     (1'b0),
    .chan1_ready    (chan1_ready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_status     (dec_status),
    .dec_last       (dec_last),
    .dec_ready      (1'b1),
    .bm_wr_in       (288'd0),
    .bm_wr_out      (bm_wr_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock is offset by 2.3 ns so that no edge of it meets an edge
  // of clk.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESET SEQUENCE
  // Both resets are held for their minimum length only. rst_n is asserted
  // late enough that it rises 16 ring_clk cycles after ring_rst_n was first
  // asserted, as power-up requires.
  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  end

  initial begin
    rst_n = 1'b1;
    #(RING_LEAD_CYCLES * RING_PERIOD - RESET_CYCLES * CLK_PERIOD);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled at every falling clk edge from the rst_n rise on. Data outputs
  // are counted apart and do not decide the result.
  int control_errors;
  int data_unknown [3];
  int cycles;

  function automatic string control_name(input int index);
    case (index)
      0: return "chan0_ready";
      1: return "chan1_ready";
      2: return "dec_valid";
      3: return "dec_last";
      4: return "dec_status";
      5: return "ring_out_valid";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic control_unknown(input int index);
    case (index)
      0: return $isunknown(chan0_ready);
      1: return $isunknown(chan1_ready);
      2: return $isunknown(dec_valid);
      3: return $isunknown(dec_last);
      4: return $isunknown(dec_status);
      5: return $isunknown(ring_out_valid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  int first_error [7];

  initial begin
    control_errors = 0;
    data_unknown = '{0, 0, 0};
    for (int index = 0; index < 7; index++) begin
      first_error[index] = -1;
    end
    wait (ring_rst_n === 1'b0);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    for (cycles = 0; cycles < CHECK_CYCLES; cycles++) begin
      @(negedge clk);
      for (int index = 0; index < 7; index++) begin
        if (control_unknown(index)) begin
          control_errors++;
          if (first_error[index] < 0) begin
            first_error[index] = cycles;
          end
        end
      end
      data_unknown[0] += $isunknown(dec_data);
      data_unknown[1] += $isunknown(ring_out_data);
      data_unknown[2] += $isunknown(bm_wr_out);
    end

    for (int index = 0; index < 7; index++) begin
      if (first_error[index] < 0) begin
        $display("%-14s known PASS", control_name(index));
      end else begin
        $display("%-14s unknown FAIL, first %0d cycles after rst_n rose", control_name(index), first_error[index]);
      end
    end
    $display("data outputs, not judged: dec_data unknown in %0d, ring_out_data in %0d, bm_wr_out in %0d of %0d cycles",
             data_unknown[0], data_unknown[1], data_unknown[2], CHECK_CYCLES);
    $display("chan0_ready %b chan1_ready %b dec_valid %b ring_out_valid %b at the end",
             chan0_ready, chan1_ready, dec_valid, ring_out_valid);
    if (control_errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
