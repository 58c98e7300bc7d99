// ============================================================================
// drtx_chip.sv  Chip top with pad ring and core
// ============================================================================

module drtx_chip (
  input  wire        adc_clk,
  input  wire [23:0] adc_data,
  input  wire        adc_rst_n,
  input  wire        line_clk,
  input  wire        line_rst_n,
  output wire        lane0_clk,
  output wire [9:0]  lane0_data,
  input  wire        lane0_hold,
  output wire        lane1_clk,
  output wire [9:0]  lane1_data,
  input  wire        lane1_hold,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_sel,
  input  wire        ring_sdi,
  output wire        ring_sdo,
  input  wire        test_mode,
  input  wire        scan_en
);

  // ==========================================================================
  // Core-side nets
  // ==========================================================================

  logic [23:0] adc_data_in;
  logic        adc_clk_in;
  logic        adc_rst_n_in;
  logic        line_clk_in;
  logic        line_rst_n_in;
  logic        lane0_hold_in;
  logic        lane1_hold_in;
  logic        ring_clk_in;
  logic        ring_rst_n_in;
  logic        ring_sel_in;
  logic        ring_sdi_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [9:0]  lane0_data_out;
  logic [9:0]  lane1_data_out;
  logic        ring_sdo_out;

  // ==========================================================================
  // ADC interface, west edge
  // ==========================================================================

  drtx_pad_in u_pad_adc_clk     (.pad (adc_clk),      .p2c (adc_clk_in));
  drtx_pad_in u_pad_adc_data_0  (.pad (adc_data[0]),  .p2c (adc_data_in[0]));
  drtx_pad_in u_pad_adc_data_1  (.pad (adc_data[1]),  .p2c (adc_data_in[1]));
  drtx_pad_in u_pad_adc_data_2  (.pad (adc_data[2]),  .p2c (adc_data_in[2]));
  drtx_pad_in u_pad_adc_data_3  (.pad (adc_data[3]),  .p2c (adc_data_in[3]));
  drtx_pad_in u_pad_adc_data_4  (.pad (adc_data[4]),  .p2c (adc_data_in[4]));
  drtx_pad_in u_pad_adc_data_5  (.pad (adc_data[5]),  .p2c (adc_data_in[5]));
  drtx_pad_in u_pad_adc_data_6  (.pad (adc_data[6]),  .p2c (adc_data_in[6]));
  drtx_pad_in u_pad_adc_data_7  (.pad (adc_data[7]),  .p2c (adc_data_in[7]));
  drtx_pad_in u_pad_adc_data_8  (.pad (adc_data[8]),  .p2c (adc_data_in[8]));
  drtx_pad_in u_pad_adc_data_9  (.pad (adc_data[9]),  .p2c (adc_data_in[9]));
  drtx_pad_in u_pad_adc_data_10 (.pad (adc_data[10]), .p2c (adc_data_in[10]));
  drtx_pad_in u_pad_adc_data_11 (.pad (adc_data[11]), .p2c (adc_data_in[11]));
  drtx_pad_in u_pad_adc_data_12 (.pad (adc_data[12]), .p2c (adc_data_in[12]));
  drtx_pad_in u_pad_adc_data_13 (.pad (adc_data[13]), .p2c (adc_data_in[13]));
  drtx_pad_in u_pad_adc_data_14 (.pad (adc_data[14]), .p2c (adc_data_in[14]));
  drtx_pad_in u_pad_adc_data_15 (.pad (adc_data[15]), .p2c (adc_data_in[15]));
  drtx_pad_in u_pad_adc_data_16 (.pad (adc_data[16]), .p2c (adc_data_in[16]));
  drtx_pad_in u_pad_adc_data_17 (.pad (adc_data[17]), .p2c (adc_data_in[17]));
  drtx_pad_in u_pad_adc_data_18 (.pad (adc_data[18]), .p2c (adc_data_in[18]));
  drtx_pad_in u_pad_adc_data_19 (.pad (adc_data[19]), .p2c (adc_data_in[19]));
  drtx_pad_in u_pad_adc_data_20 (.pad (adc_data[20]), .p2c (adc_data_in[20]));
  drtx_pad_in u_pad_adc_data_21 (.pad (adc_data[21]), .p2c (adc_data_in[21]));
  drtx_pad_in u_pad_adc_data_22 (.pad (adc_data[22]), .p2c (adc_data_in[22]));
  drtx_pad_in u_pad_adc_data_23 (.pad (adc_data[23]), .p2c (adc_data_in[23]));

  // ==========================================================================
  // Line interface, east edge
  // ==========================================================================

  drtx_pad_in  u_pad_line_clk     (.pad (line_clk),      .p2c (line_clk_in));
  drtx_pad_out u_pad_lane0_clk    (.pad (lane0_clk),     .c2p (line_clk_in));
  drtx_pad_out u_pad_lane0_data_0 (.pad (lane0_data[0]), .c2p (lane0_data_out[0]));
  drtx_pad_out u_pad_lane0_data_1 (.pad (lane0_data[1]), .c2p (lane0_data_out[1]));
  drtx_pad_out u_pad_lane0_data_2 (.pad (lane0_data[2]), .c2p (lane0_data_out[2]));
  drtx_pad_out u_pad_lane0_data_3 (.pad (lane0_data[3]), .c2p (lane0_data_out[3]));
  drtx_pad_out u_pad_lane0_data_4 (.pad (lane0_data[4]), .c2p (lane0_data_out[4]));
  drtx_pad_out u_pad_lane0_data_5 (.pad (lane0_data[5]), .c2p (lane0_data_out[5]));
  drtx_pad_out u_pad_lane0_data_6 (.pad (lane0_data[6]), .c2p (lane0_data_out[6]));
  drtx_pad_out u_pad_lane0_data_7 (.pad (lane0_data[7]), .c2p (lane0_data_out[7]));
  drtx_pad_out u_pad_lane0_data_8 (.pad (lane0_data[8]), .c2p (lane0_data_out[8]));
  drtx_pad_out u_pad_lane0_data_9 (.pad (lane0_data[9]), .c2p (lane0_data_out[9]));
  drtx_pad_in  u_pad_lane0_hold   (.pad (lane0_hold),    .p2c (lane0_hold_in));
  drtx_pad_out u_pad_lane1_clk    (.pad (lane1_clk),     .c2p (line_clk_in));
  drtx_pad_out u_pad_lane1_data_0 (.pad (lane1_data[0]), .c2p (lane1_data_out[0]));
  drtx_pad_out u_pad_lane1_data_1 (.pad (lane1_data[1]), .c2p (lane1_data_out[1]));
  drtx_pad_out u_pad_lane1_data_2 (.pad (lane1_data[2]), .c2p (lane1_data_out[2]));
  drtx_pad_out u_pad_lane1_data_3 (.pad (lane1_data[3]), .c2p (lane1_data_out[3]));
  drtx_pad_out u_pad_lane1_data_4 (.pad (lane1_data[4]), .c2p (lane1_data_out[4]));
  drtx_pad_out u_pad_lane1_data_5 (.pad (lane1_data[5]), .c2p (lane1_data_out[5]));
  drtx_pad_out u_pad_lane1_data_6 (.pad (lane1_data[6]), .c2p (lane1_data_out[6]));
  drtx_pad_out u_pad_lane1_data_7 (.pad (lane1_data[7]), .c2p (lane1_data_out[7]));
  drtx_pad_out u_pad_lane1_data_8 (.pad (lane1_data[8]), .c2p (lane1_data_out[8]));
  drtx_pad_out u_pad_lane1_data_9 (.pad (lane1_data[9]), .c2p (lane1_data_out[9]));
  drtx_pad_in  u_pad_lane1_hold   (.pad (lane1_hold),    .p2c (lane1_hold_in));

  // ==========================================================================
  // Ring, resets and test, north edge
  // ==========================================================================

  drtx_pad_in  u_pad_ring_clk   (.pad (ring_clk),   .p2c (ring_clk_in));
  drtx_pad_in  u_pad_ring_sel   (.pad (ring_sel),   .p2c (ring_sel_in));
  drtx_pad_in  u_pad_ring_sdi   (.pad (ring_sdi),   .p2c (ring_sdi_in));
  drtx_pad_out u_pad_ring_sdo   (.pad (ring_sdo),   .c2p (ring_sdo_out));
  drtx_pad_in  u_pad_adc_rst_n  (.pad (adc_rst_n),  .p2c (adc_rst_n_in));
  drtx_pad_in  u_pad_line_rst_n (.pad (line_rst_n), .p2c (line_rst_n_in));
  drtx_pad_in  u_pad_ring_rst_n (.pad (ring_rst_n), .p2c (ring_rst_n_in));
  drtx_pad_in  u_pad_test_mode  (.pad (test_mode),  .p2c (test_mode_in));
  drtx_pad_in  u_pad_scan_en    (.pad (scan_en),    .p2c (scan_en_in));

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // Supply pads have no signal pins, so keep them through synthesis
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0  ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1  ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0  ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1  ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // ==========================================================================
  // Core
  // ==========================================================================

  drtx_core u_core (
    .adc_clk    (adc_clk_in),
    .adc_data   (adc_data_in),
    .adc_rst_n  (adc_rst_n_in),
    .line_clk   (line_clk_in),
    .line_rst_n (line_rst_n_in),
    .lane0_data (lane0_data_out),
    .lane0_hold (lane0_hold_in),
    .lane1_data (lane1_data_out),
    .lane1_hold (lane1_hold_in),
    .ring_clk   (ring_clk_in),
    .ring_rst_n (ring_rst_n_in),
    .ring_sel   (ring_sel_in),
    .ring_sdi   (ring_sdi_in),
    .ring_sdo   (ring_sdo_out),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in)
  );

endmodule
