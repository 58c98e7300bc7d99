// ============================================================================
// drtx_core.sv  Core with data path, lanes, ring and BIST
// ============================================================================

module drtx_core (
  input  logic        adc_clk,
  input  logic [23:0] adc_data,
  input  logic        adc_rst_n,
  input  logic        line_clk,
  input  logic        line_rst_n,
  output logic [9:0]  lane0_data,
  input  logic        lane0_hold,
  output logic [9:0]  lane1_data,
  input  logic        lane1_hold,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sel,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Longest legal filter, nearest the planned cell count
  localparam int FILTER_TAPS = 79;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic adc_rst_sync_n;
  logic line_rst_sync_n;
  logic ring_rst_sync_n;

  drtx_reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .rst_pin_n (adc_rst_n),
    .test_mode (test_mode),
    .rst_n     (adc_rst_sync_n)
  );

  drtx_reset_sync u_line_reset_sync (
    .clk       (line_clk),
    .rst_pin_n (line_rst_n),
    .test_mode (test_mode),
    .rst_n     (line_rst_sync_n)
  );

  drtx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // ==========================================================================
  // ADC data path
  // ==========================================================================

  logic [23:0]      capture_word;
  logic             capture_valid;
  logic [15:0]      dec_i;
  logic [15:0]      dec_q;
  logic             dec_valid;
  logic             dec_first;
  logic             cmp_exp_valid;
  logic [3:0]       cmp_exp;
  logic             cmp_mant_valid;
  logic [7:0]       cmp_mant_i;
  logic [7:0]       cmp_mant_q;
  logic [3:0]       cmp_block_index;
  logic [1:0]       lane_wr_en;
  logic [1:0][31:0] lane_wr_data;
  logic [1:0]       lane_room_ok;
  logic [1:0]       lane_wr_flush;
  logic [1:0][31:0] discard_count;
  logic [1:0]       overflow_event;
  logic [1:0]       cfg_lane_en_adc;
  logic             cfg_valid_adc;

  drtx_adc_capture u_capture (
    .clk           (adc_clk),
    .rst_n         (adc_rst_sync_n),
    .adc_data      (adc_data),
    .capture_word  (capture_word),
    .capture_valid (capture_valid)
  );

  drtx_decimator #(
    .TAPS          (FILTER_TAPS)
  ) u_decimator (
    .clk           (adc_clk),
    .rst_n         (adc_rst_sync_n),
    .capture_word  (capture_word),
    .capture_valid (capture_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first)
  );

  drtx_compressor u_compressor (
    .clk             (adc_clk),
    .rst_n           (adc_rst_sync_n),
    .scan_en         (scan_en),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .dec_valid       (dec_valid),
    .dec_first       (dec_first),
    .cmp_exp_valid   (cmp_exp_valid),
    .cmp_exp         (cmp_exp),
    .cmp_mant_valid  (cmp_mant_valid),
    .cmp_mant_i      (cmp_mant_i),
    .cmp_mant_q      (cmp_mant_q),
    .cmp_block_index (cmp_block_index)
  );

  drtx_packer u_packer (
    .clk             (adc_clk),
    .rst_n           (adc_rst_sync_n),
    .scan_en         (scan_en),
    .cmp_exp_valid   (cmp_exp_valid),
    .cmp_exp         (cmp_exp),
    .cmp_mant_valid  (cmp_mant_valid),
    .cmp_mant_i      (cmp_mant_i),
    .cmp_mant_q      (cmp_mant_q),
    .cmp_block_index (cmp_block_index),
    .lane_wr_en      (lane_wr_en),
    .lane_wr_data    (lane_wr_data),
    .lane_room_ok    (lane_room_ok),
    .lane_wr_flush   (lane_wr_flush),
    .discard_count   (discard_count),
    .overflow_event  (overflow_event),
    .cfg_lane_en_adc (cfg_lane_en_adc),
    .cfg_valid_adc   (cfg_valid_adc)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [15:0]       cfg_config_line;
  logic              cfg_valid_line;
  logic [1:0][6:0]   cfg_setpoint_line;
  logic [1:0][9:0]   lane_word;
  logic [1:0][31:0]  frames_count;
  logic [1:0]        hold_event;
  logic [1:0]        buffer_reset_event;
  logic              bist_flush_adc;
  logic              bist_flush_line;
  logic [1:0]        bist_a_en;
  logic [1:0]        bist_a_men;
  logic              bist_a_wen;
  logic              bist_a_ren;
  logic [9:0]        bist_a_addr;
  logic [31:0]       bist_a_din;
  logic [1:0][127:0] bist_a_dout;
  logic [1:0]        bist_b_en;
  logic [1:0]        bist_b_men;
  logic              bist_b_wen;
  logic              bist_b_ren;
  logic [9:0]        bist_b_addr;
  logic [31:0]       bist_b_din;
  logic [1:0][127:0] bist_b_dout;

  assign cfg_setpoint_line[0] = cfg_config_line[13:7];
  assign cfg_setpoint_line[1] = cfg_config_line[6:0];

  drtx_lane #(
    .LANE (0)
  ) u_lane0 (
    .adc_clk            (adc_clk),
    .adc_rst_n          (adc_rst_sync_n),
    .lane_wr_en         (lane_wr_en[0]),
    .lane_wr_data       (lane_wr_data[0]),
    .lane_room_ok       (lane_room_ok[0]),
    .lane_wr_flush      (lane_wr_flush[0]),
    .bist_flush_adc     (bist_flush_adc),
    .bist_a_en          (bist_a_en[0]),
    .bist_a_men         (bist_a_men[0]),
    .bist_a_wen         (bist_a_wen),
    .bist_a_ren         (bist_a_ren),
    .bist_a_addr        (bist_a_addr),
    .bist_a_din         (bist_a_din),
    .bist_a_dout        (bist_a_dout[0]),
    .line_clk           (line_clk),
    .line_rst_n         (line_rst_sync_n),
    .hold_pin           (lane0_hold),
    .lane_word          (lane_word[0]),
    .cfg_lane_en_line   (cfg_config_line[14]),
    .cfg_setpoint_line  (cfg_setpoint_line[0]),
    .cfg_valid_line     (cfg_valid_line),
    .frames_count       (frames_count[0]),
    .hold_event         (hold_event[0]),
    .buffer_reset_event (buffer_reset_event[0]),
    .bist_flush_line    (bist_flush_line),
    .bist_b_en          (bist_b_en[0]),
    .bist_b_men         (bist_b_men[0]),
    .bist_b_wen         (bist_b_wen),
    .bist_b_ren         (bist_b_ren),
    .bist_b_addr        (bist_b_addr),
    .bist_b_din         (bist_b_din),
    .bist_b_dout        (bist_b_dout[0]),
    .scan_en            (scan_en)
  );

  drtx_lane #(
    .LANE (1)
  ) u_lane1 (
    .adc_clk            (adc_clk),
    .adc_rst_n          (adc_rst_sync_n),
    .lane_wr_en         (lane_wr_en[1]),
    .lane_wr_data       (lane_wr_data[1]),
    .lane_room_ok       (lane_room_ok[1]),
    .lane_wr_flush      (lane_wr_flush[1]),
    .bist_flush_adc     (bist_flush_adc),
    .bist_a_en          (bist_a_en[1]),
    .bist_a_men         (bist_a_men[1]),
    .bist_a_wen         (bist_a_wen),
    .bist_a_ren         (bist_a_ren),
    .bist_a_addr        (bist_a_addr),
    .bist_a_din         (bist_a_din),
    .bist_a_dout        (bist_a_dout[1]),
    .line_clk           (line_clk),
    .line_rst_n         (line_rst_sync_n),
    .hold_pin           (lane1_hold),
    .lane_word          (lane_word[1]),
    .cfg_lane_en_line   (cfg_config_line[15]),
    .cfg_setpoint_line  (cfg_setpoint_line[1]),
    .cfg_valid_line     (cfg_valid_line),
    .frames_count       (frames_count[1]),
    .hold_event         (hold_event[1]),
    .buffer_reset_event (buffer_reset_event[1]),
    .bist_flush_line    (bist_flush_line),
    .bist_b_en          (bist_b_en[1]),
    .bist_b_men         (bist_b_men[1]),
    .bist_b_wen         (bist_b_wen),
    .bist_b_ren         (bist_b_ren),
    .bist_b_addr        (bist_b_addr),
    .bist_b_din         (bist_b_din),
    .bist_b_dout        (bist_b_dout[1]),
    .scan_en            (scan_en)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic             ring_sdo_data;
  logic             execute;
  logic             command_ok;
  logic             command_write;
  logic [6:0]       command_address;
  logic [15:0]      command_data;
  logic [15:0]      response_data;
  logic [1:0]       lane_en;
  logic [6:0]       setpoint0;
  logic [6:0]       setpoint1;
  logic [15:0]      config_word;
  logic             config_written;
  logic             bist_request;
  logic [7:0]       bist_status;
  logic             adc_current;
  logic             line_current;
  logic             adc_in_reset;
  logic             line_in_reset;
  logic [1:0][31:0] ring_frames_count;
  logic [1:0][31:0] ring_discard_count;
  logic [1:0]       ring_adc_events;
  logic [3:0]       ring_line_events;
  logic [5:0]       flag_events;

  drtx_ring u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .ring_sel        (ring_sel),
    .ring_sdi        (ring_sdi),
    .ring_sdo        (ring_sdo_data),
    .execute         (execute),
    .command_ok      (command_ok),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .response_data   (response_data)
  );

  // Flag order: overflow, hold and buffer reset of lane 0, then of lane 1
  assign flag_events = {ring_line_events[3], ring_line_events[1], ring_adc_events[1],
                        ring_line_events[2], ring_line_events[0], ring_adc_events[0]};

  drtx_regfile u_regfile (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .execute         (execute),
    .command_ok      (command_ok),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .response_data   (response_data),
    .lane_en         (lane_en),
    .setpoint0       (setpoint0),
    .setpoint1       (setpoint1),
    .config_written  (config_written),
    .bist_request    (bist_request),
    .bist_status     (bist_status),
    .status          ({line_in_reset, adc_in_reset, line_current, adc_current}),
    .frames_count    (ring_frames_count),
    .discard_count   (ring_discard_count),
    .flag_events     (flag_events)
  );

  // ==========================================================================
  // Configuration and status transfers
  // ==========================================================================

  assign config_word = {lane_en, setpoint0, setpoint1};

  // The ADC domain uses only the lane enables
  drtx_cfg_transfer #(
    .WIDTH (2)
  ) u_cfg_adc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .config_word    (lane_en),
    .config_written (config_written),
    .current        (adc_current),
    .dest_in_reset  (adc_in_reset),
    .dest_clk       (adc_clk),
    .dest_rst_n     (adc_rst_sync_n),
    .dest_config    (cfg_lane_en_adc),
    .dest_valid     (cfg_valid_adc)
  );

  drtx_cfg_transfer #(
    .WIDTH (16)
  ) u_cfg_line (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .config_word    (config_word),
    .config_written (config_written),
    .current        (line_current),
    .dest_in_reset  (line_in_reset),
    .dest_clk       (line_clk),
    .dest_rst_n     (line_rst_sync_n),
    .dest_config    (cfg_config_line),
    .dest_valid     (cfg_valid_line)
  );

  drtx_status_transfer #(
    .EVENTS (2)
  ) u_status_adc (
    .src_clk    (adc_clk),
    .src_rst_n  (adc_rst_sync_n),
    .src_count  (discard_count),
    .src_events (overflow_event),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .count      (ring_discard_count),
    .events     (ring_adc_events)
  );

  drtx_status_transfer #(
    .EVENTS (4)
  ) u_status_line (
    .src_clk    (line_clk),
    .src_rst_n  (line_rst_sync_n),
    .src_count  (frames_count),
    .src_events ({buffer_reset_event, hold_event}),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .count      (ring_frames_count),
    .events     (ring_line_events)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  logic flush_request;
  logic lane_select;
  logic start_a;
  logic start_b;
  logic flush_ack_a;
  logic flush_ack_b;
  logic done_a;
  logic done_b;
  logic passed_a;
  logic passed_b;

  drtx_bist_control u_bist_control (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .bist_request  (bist_request),
    .lane_en       (lane_en),
    .adc_current   (adc_current),
    .line_current  (line_current),
    .bist_status   (bist_status),
    .flush_request (flush_request),
    .lane_select   (lane_select),
    .start_a       (start_a),
    .start_b       (start_b),
    .flush_ack_a   (flush_ack_a),
    .flush_ack_b   (flush_ack_b),
    .done_a        (done_a),
    .done_b        (done_b),
    .passed_a      (passed_a),
    .passed_b      (passed_b)
  );

  drtx_bist_engine #(
    .PORT ("A")
  ) u_bist_engine_a (
    .clk           (adc_clk),
    .rst_n         (adc_rst_sync_n),
    .scan_en       (scan_en),
    .flush_request (flush_request),
    .start         (start_a),
    .lane_select   (lane_select),
    .lane_flush    (bist_flush_adc),
    .flush_ack     (flush_ack_a),
    .done          (done_a),
    .passed        (passed_a),
    .bist_en       (bist_a_en),
    .bist_men      (bist_a_men),
    .bist_wen      (bist_a_wen),
    .bist_ren      (bist_a_ren),
    .bist_addr     (bist_a_addr),
    .bist_din      (bist_a_din),
    .bist_rdata    (bist_a_dout)
  );

  drtx_bist_engine #(
    .PORT ("B")
  ) u_bist_engine_b (
    .clk           (line_clk),
    .rst_n         (line_rst_sync_n),
    .scan_en       (scan_en),
    .flush_request (flush_request),
    .start         (start_b),
    .lane_select   (lane_select),
    .lane_flush    (bist_flush_line),
    .flush_ack     (flush_ack_b),
    .done          (done_b),
    .passed        (passed_b),
    .bist_en       (bist_b_en),
    .bist_men      (bist_b_men),
    .bist_wen      (bist_b_wen),
    .bist_ren      (bist_b_ren),
    .bist_addr     (bist_b_addr),
    .bist_din      (bist_b_din),
    .bist_rdata    (bist_b_dout)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Scan data inputs are tied low here and joined to the chain ends after placement
  drtx_scan_out u_scan_out_0 (.functional (lane_word[0][0]), .scan_data (1'b0), .test_mode (test_mode), .out (lane0_data[0]));
  drtx_scan_out u_scan_out_1 (.functional (lane_word[0][1]), .scan_data (1'b0), .test_mode (test_mode), .out (lane0_data[1]));
  drtx_scan_out u_scan_out_2 (.functional (lane_word[0][2]), .scan_data (1'b0), .test_mode (test_mode), .out (lane0_data[2]));
  drtx_scan_out u_scan_out_3 (.functional (lane_word[0][3]), .scan_data (1'b0), .test_mode (test_mode), .out (lane0_data[3]));
  drtx_scan_out u_scan_out_4 (.functional (lane_word[0][4]), .scan_data (1'b0), .test_mode (test_mode), .out (lane0_data[4]));
  drtx_scan_out u_scan_out_5 (.functional (lane_word[0][5]), .scan_data (1'b0), .test_mode (test_mode), .out (lane0_data[5]));
  drtx_scan_out u_scan_out_6 (.functional (lane_word[1][0]), .scan_data (1'b0), .test_mode (test_mode), .out (lane1_data[0]));
  drtx_scan_out u_scan_out_7 (.functional (ring_sdo_data),   .scan_data (1'b0), .test_mode (test_mode), .out (ring_sdo));

  assign lane0_data[9:6] = lane_word[0][9:6];
  assign lane1_data[9:1] = lane_word[1][9:1];

endmodule
