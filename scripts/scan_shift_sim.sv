// ============================================================================
// scan_shift_sim.sv  Shift test of the eight scan chains
// ============================================================================

`timescale 1ns / 1ps

module drtx_scan_shift_tb;

  localparam int      CHAINS      = 8;
  localparam int      MAX_CYCLES  = 20000;
  localparam realtime HALF_PERIOD = 25.0;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        adc_clk    = 1'b0;
  logic        line_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        adc_rst_n  = 1'b0;
  logic        line_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        lane1_hold = 1'b0;
  logic        ring_sel   = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  wire  [23:0] adc_data;
  wire         lane0_hold;
  wire         ring_sdi;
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
  // Chain pins
  // ==========================================================================

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  assign adc_data   = {18'b0, scan_in[5:0]};
  assign lane0_hold = scan_in[6];
  assign ring_sdi   = scan_in[7];

  assign scan_out[5:0] = lane0_data[5:0];
  assign scan_out[6]   = lane1_data[0];
  assign scan_out[7]   = ring_sdo;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // All three clocks shift together at 20 MHz
  always #(HALF_PERIOD) begin
    adc_clk  = ~adc_clk;
    line_clk = ~line_clk;
    ring_clk = ~ring_clk;
  end

  int                length [CHAINS];
  logic [CHAINS-1:0] sent   [MAX_CYCLES + 1];
  int                errors [CHAINS];
  int                cycles;
  logic [31:0]       lfsr;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      errors[chain] = 0;
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles = cycles + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than %0d cycles", MAX_CYCLES);
    end

    // Reset pins act directly in test mode
    lfsr = 32'hACE1_2468;
    #100;
    adc_rst_n  = 1'b1;
    line_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // New bits go in at the falling edge, and after edge k the chain end
    // shows the bit sent before edge k - length + 1.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge adc_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      sent[edge_count] = scan_in;

      @(posedge adc_clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]
            && scan_out[chain] !== sent[edge_count - length[chain] + 1][chain]) begin
          errors[chain]++;
        end
      end
    end

    // ========================================================================
    // Result
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  bits checked %5d  errors %5d",
               chain, length[chain], cycles - length[chain] + 1, errors[chain]);
      if (errors[chain] != 0) begin
        $error("chain %0d does not shift its pattern through %0d flops", chain, length[chain]);
      end
    end
    if (errors.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
