// ============================================================================
// x_check.sv  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module drtx_x_check_tb;

  localparam realtime ADC_HALF   = 5.0;
  localparam realtime LINE_HALF  = 5.0;
  localparam realtime RING_HALF  = 20.0;
  localparam realtime RESET_TIME = 200.0;
  localparam realtime RUN_TIME   = 16000.0;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        adc_clk    = 1'b0;
  logic        line_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic [23:0] adc_data   = '0;
  logic        adc_rst_n  = 1'b0;
  logic        line_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        lane0_hold = 1'b0;
  logic        lane1_hold = 1'b0;
  logic        ring_sel   = 1'b0;
  logic        ring_sdi   = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  wire         lane0_clk;
  wire  [9:0]  lane0_data;
  wire         lane1_clk;
  wire  [9:0]  lane1_data;
  wire         ring_sdo;

  drtx_chip dut (
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_rst_n  (adc_rst_n),
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .lane0_clk  (lane0_clk),
    .lane0_data (lane0_data),
    .lane0_hold (lane0_hold),
    .lane1_clk  (lane1_clk),
    .lane1_data (lane1_data),
    .lane1_hold (lane1_hold),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sel   (ring_sel),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The line clock runs a third of a period behind the ADC clock
  initial begin
    #3.3;
    forever #(LINE_HALF) line_clk = ~line_clk;
  end

  always #(ADC_HALF)  adc_clk  = ~adc_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ==========================================================================
  // ADC samples
  // ==========================================================================

  // +x_input drives the ADC bus unknown once the lanes run, to show the check fail
  bit x_input;

  initial begin
    x_input = $test$plusargs("x_input");
  end

  always @(negedge adc_clk) begin
    if (x_input && $realtime > RESET_TIME + 2000.0) begin
      adc_data <= 'x;
    end else begin
      adc_data <= 24'($urandom);
    end
  end

  // ==========================================================================
  // Ring write
  // ==========================================================================

  // CRC-8 with generator 0x07 and a zero preset, over bits 31 down to 8
  function automatic logic [7:0] ring_check(input logic [23:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 23; index >= 0; index--) begin
      feedback = crc[7] ^ bits[index];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] command;
    command[31:8] = {1'b1, address, value};
    command[7:0]  = ring_check(command[31:8]);
    for (int index = 31; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_sel <= 1'b1;
      ring_sdi <= command[index];
    end
    @(negedge ring_clk);
    ring_sel <= 1'b0;
    ring_sdi <= 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit lanes_checked = 1'b0;
  bit ring_checked  = 1'b0;
  int unknown_lane  = 0;
  int unknown_ring  = 0;
  int samples       = 0;
  int frame_words   = 0;

  always @(negedge line_clk) begin
    if (lanes_checked) begin
      samples++;
      frame_words += (lane0_data != 10'b1010000011) + (lane1_data != 10'b1010000011);
      if ($isunknown({lane0_clk, lane0_data, lane1_clk, lane1_data})) begin
        if (unknown_lane < 5) begin
          $display("%t  unknown lane output: lane0 %b %b  lane1 %b %b", $realtime,
                   lane0_clk, lane0_data, lane1_clk, lane1_data);
        end
        unknown_lane++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_sdo)) begin
      if (unknown_ring < 5) begin
        $display("%t  unknown ring_sdo", $realtime);
      end
      unknown_ring++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(RESET_TIME);
    adc_rst_n  = 1'b1;
    line_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Each domain leaves reset at the second edge after its pin, and the
    // output registers load at the edge after that.
    repeat (4) @(posedge line_clk);
    lanes_checked = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_checked = 1'b1;

    // Both lanes on, so that frames run through the buffers
    ring_write(7'h01, 16'h0003);

    #(RUN_TIME);

    $display("lane samples %0d  non-idle words %0d  unknown lane samples %0d  unknown ring_sdo %0d",
             samples, frame_words, unknown_lane, unknown_ring);
    if (unknown_lane != 0 || unknown_ring != 0) begin
      $error("control outputs were unknown after reset");
      $display("X CHECK FAIL");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
