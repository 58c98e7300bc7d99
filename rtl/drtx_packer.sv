// ============================================================================
// drtx_packer.sv  Lane split, nibble packing and tag words
// ============================================================================

module drtx_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cmp_exp_valid,
  input  logic [3:0]       cmp_exp,
  input  logic             cmp_mant_valid,
  input  logic [7:0]       cmp_mant_i,
  input  logic [7:0]       cmp_mant_q,
  input  logic [3:0]       cmp_block_index,
  input  logic [1:0]       lane_room_ok,
  input  logic [1:0]       lane_wr_flush,
  input  logic [1:0]       cfg_lane_en_adc,
  input  logic             cfg_valid_adc,
  output logic [1:0]       lane_wr_en,
  output logic [1:0][31:0] lane_wr_data,
  output logic [1:0][31:0] discard_count,
  output logic [1:0]       overflow_event
);

  // ==========================================================================
  // Nibble packing
  // ==========================================================================

  // Blocks alternate between the lanes, so one packer serves both. At the
  // end of each block the leftover nibbles of the lane just served are parked
  // and those of the other lane are taken back for the next block.
  logic        block_lane;
  logic [3:0]  position;
  logic        block_end;
  logic [27:0] base;
  logic [2:0]  base_count;
  logic [27:0] parked;
  logic [2:0]  parked_count;
  logic [19:0] incoming;
  logic [3:0]  total_count;
  logic [47:0] combined;
  logic        word_ready;
  logic [27:0] leftover;

  assign block_lane  = cmp_block_index[0];
  assign block_end   = cmp_mant_valid && position == 4'd15;
  assign incoming    = cmp_exp_valid ? {cmp_exp, cmp_mant_i, cmp_mant_q} : {cmp_mant_i, cmp_mant_q, 4'd0};
  assign total_count = {1'b0, base_count} + (cmp_exp_valid ? 4'd5 : 4'd4);
  assign combined    = {base, 20'd0} | ({incoming, 28'd0} >> {base_count, 2'b00});
  assign word_ready  = cmp_mant_valid && total_count[3];
  assign leftover    = word_ready ? {combined[15:0], 12'd0} : combined[47:20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      base       <= '0;
      base_count <= '0;
    end else if (cmp_mant_valid) begin
      position <= position + 4'd1;
      if (block_end) begin
        base       <= parked;
        base_count <= parked_count;
      end else begin
        base       <= leftover;
        base_count <= total_count[2:0];
      end
    end
  end

  // Parked lane
  logic parked_clk;

  drtx_clock_gate u_parked_gate (
    .clk       (clk),
    .enable    (block_end),
    .scan_en   (scan_en),
    .gated_clk (parked_clk)
  );

  always_ff @(posedge parked_clk or negedge rst_n) begin
    if (!rst_n) begin
      parked       <= '0;
      parked_count <= '0;
    end else begin
      parked       <= leftover;
      parked_count <= total_count[2:0];
    end
  end

  // ==========================================================================
  // Group decisions
  // ==========================================================================

  // Both lanes decide when block 16n arrives. Lane 1 writes its tag when its
  // own first block of the group arrives, so at most one word is written per
  // cycle and one data register serves both lanes.
  logic        group_start;
  logic        lane1_start;
  logic [1:0]  lane_active;
  logic [1:0]  store;
  logic [1:0]  discard;
  logic [1:0]  storing;
  logic        lane1_discontinuity;
  logic [23:0] sequence_number;

  assign group_start = cmp_exp_valid && cmp_block_index == 4'd0;
  assign lane1_start = cmp_exp_valid && cmp_block_index == 4'd1;
  assign lane_active = cfg_lane_en_adc & ~lane_wr_flush & {2{cfg_valid_adc}};
  assign store       = {2{group_start}} & lane_active & lane_room_ok;
  assign discard     = {2{group_start}} & lane_active & ~lane_room_ok;

  // At a group start, storing still tells whether the previous group was
  // stored whole. A flush empties the buffer, so it stops the group in
  // progress and marks the next stored group discontinuous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing             <= '0;
      lane1_discontinuity <= 1'b0;
      overflow_event      <= '0;
    end else begin
      if (group_start) begin
        storing             <= store;
        lane1_discontinuity <= !storing[1];
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_wr_flush[lane]) begin
          storing[lane] <= 1'b0;
        end
      end
      overflow_event <= discard;
    end
  end

  // Counts after lane 1 has taken its tag
  drtx_event_counter #(
    .WIDTH (24)
  ) u_sequence (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (lane1_start),
    .count     (sequence_number)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : discards
    drtx_event_counter #(
      .WIDTH (32)
    ) u_discards (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (discard[lane]),
      .count     (discard_count[lane])
    );
  end

  // ==========================================================================
  // Lane writes
  // ==========================================================================

  // Tag or payload word. The tag is loaded at every lane start whether it
  // is written or not, which keeps the decision off the data register.
  logic        tag_start;
  logic        tag_lane;
  logic        tag_discontinuity;
  logic [1:0]  tag_write;
  logic [1:0]  word_write;
  logic [31:0] write_data;

  assign tag_start         = cmp_exp_valid && cmp_block_index[3:1] == 3'd0;
  assign tag_lane          = cmp_block_index[0];
  assign tag_discontinuity = tag_lane ? lane1_discontinuity : !storing[0];
  assign tag_write[0]      = store[0];
  assign tag_write[1]      = lane1_start && storing[1] && !lane_wr_flush[1];
  assign word_write[0]     = word_ready && !block_lane && storing[0] && !lane_wr_flush[0];
  assign word_write[1]     = word_ready && block_lane && storing[1] && !lane_wr_flush[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_wr_en <= '0;
      write_data <= '0;
    end else begin
      lane_wr_en <= tag_write | word_write;
      if (tag_start) begin
        write_data <= {tag_discontinuity, tag_lane, 6'd0, sequence_number};
      end else if (word_ready) begin
        write_data <= combined[47:16];
      end
    end
  end

  assign lane_wr_data[0] = write_data;
  assign lane_wr_data[1] = write_data;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  tag_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
    tag_start |-> !word_ready
  );

  block_aligned : assert property (
    @(posedge clk) disable iff (!rst_n)
    cmp_mant_valid |-> cmp_exp_valid == (position == 4'd0)
  );

endmodule
