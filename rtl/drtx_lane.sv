// ============================================================================
// drtx_lane.sv  One lane: buffer, frame builder and hold input
// ============================================================================

module drtx_lane #(
  parameter int LANE = 0
) (
  // ADC domain
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         lane_wr_en,
  input  logic [31:0]  lane_wr_data,
  output logic         lane_room_ok,
  output logic         lane_wr_flush,
  input  logic         bist_flush_adc,
  input  logic         bist_a_en,
  input  logic         bist_a_men,
  input  logic         bist_a_wen,
  input  logic         bist_a_ren,
  input  logic [9:0]   bist_a_addr,
  input  logic [31:0]  bist_a_din,
  output logic [127:0] bist_a_dout,

  // Line domain
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic         hold_pin,
  output logic [9:0]   lane_word,
  input  logic         cfg_lane_en_line,
  input  logic [6:0]   cfg_setpoint_line,
  input  logic         cfg_valid_line,
  output logic [31:0]  frames_count,
  output logic         hold_event,
  output logic         buffer_reset_event,
  input  logic         bist_flush_line,
  input  logic         bist_b_en,
  input  logic         bist_b_men,
  input  logic         bist_b_wen,
  input  logic         bist_b_ren,
  input  logic [9:0]   bist_b_addr,
  input  logic [31:0]  bist_b_din,
  output logic [127:0] bist_b_dout,

  input  logic         scan_en
);

  logic        hold;
  logic        hold_previous;
  logic        line_flush;
  logic [12:0] write_pointer_gray;
  logic        read_request;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        commit;

  // ==========================================================================
  // Hold input
  // ==========================================================================

  drtx_sync u_hold_sync (
    .clk      (line_clk),
    .rst_n    (line_rst_n),
    .async_in (hold_pin),
    .sync_out (hold)
  );

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      hold_previous <= 1'b0;
    end else begin
      hold_previous <= hold;
    end
  end

  assign hold_event = hold & ~hold_previous;

  // ==========================================================================
  // Buffer
  // ==========================================================================

  drtx_lane_buffer u_buffer (
    .adc_clk            (adc_clk),
    .adc_rst_n          (adc_rst_n),
    .lane_wr_en         (lane_wr_en),
    .lane_wr_data       (lane_wr_data),
    .lane_room_ok       (lane_room_ok),
    .lane_wr_flush      (lane_wr_flush),
    .bist_flush_adc     (bist_flush_adc),
    .bist_a_en          (bist_a_en),
    .bist_a_men         (bist_a_men),
    .bist_a_wen         (bist_a_wen),
    .bist_a_ren         (bist_a_ren),
    .bist_a_addr        (bist_a_addr),
    .bist_a_din         (bist_a_din),
    .bist_a_dout        (bist_a_dout),
    .line_clk           (line_clk),
    .line_rst_n         (line_rst_n),
    .bist_flush_line    (bist_flush_line),
    .line_flush         (line_flush),
    .buffer_reset_event (buffer_reset_event),
    .write_pointer_gray (write_pointer_gray),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (read_data),
    .commit             (commit),
    .bist_b_en          (bist_b_en),
    .bist_b_men         (bist_b_men),
    .bist_b_wen         (bist_b_wen),
    .bist_b_ren         (bist_b_ren),
    .bist_b_addr        (bist_b_addr),
    .bist_b_din         (bist_b_din),
    .bist_b_dout        (bist_b_dout),
    .scan_en            (scan_en)
  );

  // ==========================================================================
  // Frame builder
  // ==========================================================================

  drtx_frame_builder #(
    .LANE (LANE)
  ) u_builder (
    .clk                (line_clk),
    .rst_n              (line_rst_n),
    .hold               (hold),
    .flush              (line_flush),
    .cfg_lane_en_line   (cfg_lane_en_line),
    .cfg_setpoint_line  (cfg_setpoint_line),
    .cfg_valid_line     (cfg_valid_line),
    .write_pointer_gray (write_pointer_gray),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (read_data),
    .commit             (commit),
    .frames_count       (frames_count),
    .lane_word          (lane_word)
  );

endmodule
