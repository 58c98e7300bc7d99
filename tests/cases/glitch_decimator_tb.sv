// ============================================================================
// glitch_decimator_tb.sv  Virus noise on the decimator netlist
// ============================================================================

`timescale 1ns / 1ps

module glitch_decimator_tb;

  localparam realtime HALF_PERIOD   = 5.0;
  localparam realtime RESET_TIME    = 42.0;
  localparam int      TONES         = 12;
  localparam real     TONE_LEVEL    = 300.0;
  localparam real     SAMPLE_MHZ    = 200.0;
  localparam real     TWO_PI        = 2.0 * 3.14159265358979;

  // The capture register's clock to Q at the typical corner. Its word then
  // reaches the decimator after the edge, as on the chip.
  localparam realtime CAPTURE_DELAY = 0.25;

  // ==========================================================================
  // Decimator
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [23:0] capture_word  = '0;
  logic        capture_valid = 1'b0;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic        dec_valid;
  logic        dec_first;

  drtx_decimator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .capture_word  (capture_word),
    .capture_valid (capture_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // ==========================================================================
  // Noise
  // ==========================================================================

  // Twelve tones across 5 to 85 MHz at 300 LSB each, two samples a word, as
  // in the chip testbench's virus run. Tones are drawn from a generator of
  // its own so that every simulator gets the same stimulus.
  int unsigned draw_state = 1;
  longint      noise_sample = 0;
  real         tone_step  [TONES];
  real         tone_phase [TONES];

  function automatic int draw();
    draw_state = draw_state * 1103515245 + 12345;
    return (draw_state >> 8) % 10000;
  endfunction

  function automatic void setup_noise();
    real frequency_mhz;
    for (int tone = 0; tone < TONES; tone++) begin
      frequency_mhz    = 5.0 + 80.0 * (draw() / 10000.0);
      tone_step[tone]  = TWO_PI * frequency_mhz / SAMPLE_MHZ;
      tone_phase[tone] = TWO_PI * (draw() / 10000.0);
    end
  endfunction

  function automatic logic [11:0] noise_value();
    real value;
    value = 0.0;
    for (int tone = 0; tone < TONES; tone++)
      value += TONE_LEVEL * $cos(tone_step[tone] * noise_sample + tone_phase[tone]);
    noise_sample++;
    if (value > 2047.0)
      value = 2047.0;
    if (value < -2048.0)
      value = -2048.0;
    return 12'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // ==========================================================================
  // Capture register
  // ==========================================================================

  logic [11:0] earlier;
  logic [11:0] later;

  always @(posedge clk) begin
    earlier = noise_value();
    later   = noise_value();
    #(CAPTURE_DELAY);
    capture_word  <= {later, earlier};
    capture_valid <= rst_n;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  int          fill_cycles   = 200;
  int          window_cycles = 2000;
  int          seed          = 1;
  string       vcd_file      = "glitch.vcd";
  string       sdf_file;
  bit          in_window     = 1'b0;
  int          unknown_count = 0;
  int          valid_count   = 0;
  int unsigned signature     = 0;
  realtime     last_edge     = 0.0;
  realtime     output_delay  = -1.0;

  // Outputs are taken at the falling edge, where both runs have settled
  always @(negedge clk) begin
    if (in_window) begin
      if ($isunknown({dec_i, dec_q, dec_valid}))
        unknown_count++;
      if (dec_valid === 1'b1) begin
        valid_count++;
        signature = signature * 31 + {dec_i, dec_q};
      end
    end
  end

  // Clock to output of the first change in the window. It is zero without
  // timing, so a run whose delays were never annotated shows.
  always @(posedge clk)
    last_edge = $realtime;

  always @(dec_q) begin
    if (in_window && output_delay < 0.0)
      output_delay = $realtime - last_edge;
  end

  initial begin
    void'($value$plusargs("fill=%d", fill_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vcd=%s", vcd_file));
    draw_state = seed;
    setup_noise();

    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("GLITCH SDF %s", sdf_file);
    end

    #(RESET_TIME);
    rst_n = 1'b1;
    repeat (fill_cycles) @(posedge clk);

    // The window opens half a cycle before an edge and closes half a cycle
    // before the edge that ends it, so every edge's transitions are counted
    #(HALF_PERIOD);
    $display("GLITCH WINDOW OPEN %0t", $time);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    in_window = 1'b1;
    repeat (window_cycles) @(posedge clk);
    #(HALF_PERIOD);
    $dumpflush;
    in_window = 1'b0;
    $display("GLITCH WINDOW CLOSE %0t", $time);

    $display("GLITCH OUTPUT DELAY %0.3f ns", output_delay);
    $display("GLITCH SIGNATURE %08h VALID %0d UNKNOWN %0d", signature, valid_count, unknown_count);
    if (unknown_count == 0 && valid_count > 0)
      $display("GLITCH RUN PASS");
    else
      $display("GLITCH RUN FAIL");
    $finish;
  end

endmodule
