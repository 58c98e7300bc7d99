// ============================================================================
// drtx_lane_buffer.sv  Lane SRAMs, pointers and flush handshake
// ============================================================================

module drtx_lane_buffer (
  // Write side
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

  // Read side
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic         bist_flush_line,
  output logic         line_flush,
  output logic         buffer_reset_event,
  output logic [12:0]  write_pointer_gray,
  input  logic         read_request,
  input  logic [11:0]  read_address,
  output logic [31:0]  read_data,
  input  logic         commit,
  input  logic         bist_b_en,
  input  logic         bist_b_men,
  input  logic         bist_b_wen,
  input  logic         bist_b_ren,
  input  logic [9:0]   bist_b_addr,
  input  logic [31:0]  bist_b_din,
  output logic [127:0] bist_b_dout,

  input  logic         scan_en
);

  localparam int GROUP_WORDS  = 66;
  localparam int BUFFER_WORDS = 4096;

  logic             adc_ready;
  logic             line_ready;
  logic             line_ready_seen;
  logic             adc_ready_seen;
  logic             write_accept;
  logic [12:0]      write_pointer;
  logic [12:0]      write_gray;
  logic [12:0]      committed_copy;
  logic [12:0]      words_used;
  logic [6:0]       commit_gray_seen;
  logic [6:0]       commit_count_seen;
  logic [6:0]       commits_seen;
  logic [6:0]       commits_applied;
  logic [6:0]       commit_count;
  logic [6:0]       commit_gray;
  logic             line_flush_previous;
  logic [3:0]       a_men;
  logic [9:0]       a_addr;
  logic [31:0]      a_din;
  logic [3:0][31:0] a_dout;
  logic [3:0]       b_men;
  logic [9:0]       b_addr;
  logic [1:0]       b_select;
  logic [3:0]       read_flag;
  logic [1:0]       read_select;
  logic [1:0]       data_select;
  logic [3:0][31:0] b_dout;
  logic [3:0][31:0] capture;

  // ==========================================================================
  // Flush handshake
  // ==========================================================================

  // Each side sends only its own request (reset or BIST flush) across, not
  // the state it is held in, because two held states seen through each
  // other would keep both sides flushed for good. The request crosses
  // inverted, as a ready flag, so that a synchronizer that has just left
  // reset reads as a flush until it has settled.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_ready <= 1'b0;
    end else begin
      adc_ready <= ~bist_flush_adc;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= ~bist_flush_line;
    end
  end

  drtx_sync u_line_ready_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (line_ready),
    .sync_out (line_ready_seen)
  );

  drtx_sync u_adc_ready_sync (
    .clk      (line_clk),
    .rst_n    (line_rst_n),
    .async_in (adc_ready),
    .sync_out (adc_ready_seen)
  );

  assign lane_wr_flush = ~(adc_ready & line_ready_seen);
  assign line_flush    = ~(line_ready & adc_ready_seen);

  // The event is held high through a line reset, so that the status path,
  // which leaves reset at the same edge, still takes it.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_flush_previous <= 1'b1;
      buffer_reset_event  <= 1'b1;
    end else begin
      line_flush_previous <= line_flush;
      buffer_reset_event  <= line_flush & ~line_flush_previous;
    end
  end

  // ==========================================================================
  // Write pointer and port A
  // ==========================================================================

  assign write_accept = lane_wr_en & ~lane_wr_flush;

  // The Gray copy is cleared one cycle after the ready flag, so a torn
  // pointer reaches the read side no earlier than the flush. An ADC reset
  // clears both at once, and the frame builder then relies on seeing the
  // flush before it launches a frame.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (lane_wr_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 13'd1;
      end
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      a_men  <= '0;
      a_addr <= '0;
      a_din  <= '0;
    end else begin
      a_men <= write_accept ? (4'b0001 << write_pointer[11:10]) : 4'b0000;
      if (write_accept) begin
        a_addr <= write_pointer[9:0];
        a_din  <= lane_wr_data;
      end
    end
  end

  drtx_sync #(
    .WIDTH (13)
  ) u_write_sync (
    .clk      (line_clk),
    .rst_n    (line_rst_n),
    .async_in (write_gray),
    .sync_out (write_pointer_gray)
  );

  // ==========================================================================
  // Commit count
  // ==========================================================================

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      commit_count <= '0;
      commit_gray  <= '0;
    end else if (line_flush) begin
      commit_count <= '0;
      commit_gray  <= '0;
    end else begin
      if (commit) begin
        commit_count <= commit_count + 7'd1;
      end
      commit_gray <= commit_count ^ (commit_count >> 1);
    end
  end

  // ==========================================================================
  // Committed pointer copy and room
  // ==========================================================================

  drtx_sync #(
    .WIDTH (7)
  ) u_commit_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (commit_gray),
    .sync_out (commit_gray_seen)
  );

  drtx_gray_to_binary #(
    .WIDTH (7)
  ) u_commit_binary (
    .gray   (commit_gray_seen),
    .binary (commit_count_seen)
  );

  // A commit moves the read side by a whole group, so only the count of
  // commits crosses, and the copy steps by one group per count.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      commits_seen    <= '0;
      commits_applied <= '0;
      committed_copy  <= '0;
    end else if (lane_wr_flush) begin
      commits_seen    <= '0;
      commits_applied <= '0;
      committed_copy  <= '0;
    end else begin
      commits_seen <= commit_count_seen;
      if (commits_seen != commits_applied) begin
        commits_applied <= commits_applied + 7'd1;
        committed_copy  <= committed_copy + 13'(GROUP_WORDS);
      end
    end
  end

  assign words_used = write_pointer - committed_copy;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      lane_room_ok <= 1'b0;
    end else begin
      lane_room_ok <= words_used <= 13'(BUFFER_WORDS - GROUP_WORDS);
    end
  end

  write_within_room: assert property (
    @(posedge adc_clk) disable iff (!adc_rst_n)
    write_accept |-> words_used < 13'(BUFFER_WORDS)
  );

  // ==========================================================================
  // Port B requests
  // ==========================================================================

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      b_men       <= '0;
      b_addr      <= '0;
      b_select    <= '0;
      read_flag   <= '0;
      read_select <= '0;
      data_select <= '0;
    end else begin
      b_men <= (read_request & ~line_flush) ? (4'b0001 << read_address[11:10]) : 4'b0000;
      if (read_request) begin
        b_addr   <= read_address[9:0];
        b_select <= read_address[11:10];
      end
      read_flag <= bist_b_en ? {4{bist_b_men & bist_b_ren}} : b_men;
      if (|b_men) begin
        read_select <= b_select;
      end
      if (|read_flag) begin
        data_select <= read_select;
      end
    end
  end

  // ==========================================================================
  // SRAMs and read capture
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : slot
    logic        capture_clk;
    logic [31:0] captured;

    drtx_sram u_sram (
      .a_clk       (adc_clk),
      .a_rst_n     (adc_rst_n),
      .a_men       (a_men[i]),
      .a_wen       (a_men[i]),
      .a_addr      (a_addr),
      .a_din       (a_din),
      .a_dout      (a_dout[i]),
      .a_bist_en   (bist_a_en),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .b_clk       (line_clk),
      .b_rst_n     (line_rst_n),
      .b_men       (b_men[i]),
      .b_ren       (b_men[i]),
      .b_addr      (b_addr),
      .b_dout      (b_dout[i]),
      .b_bist_en   (bist_b_en),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din)
    );

    // B_DOUT goes straight into this register and the enable gates its
    // clock, because the macro's 7.5 ns clock-to-output at the slow corner
    // leaves no room for an enable multiplexer.
    drtx_clock_gate u_capture_gate (
      .clk       (line_clk),
      .enable    (read_flag[i]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge line_rst_n) begin
      if (!line_rst_n) begin
        captured <= '0;
      end else begin
        captured <= b_dout[i];
      end
    end

    assign capture[i] = captured;
  end

  assign read_data   = capture[data_select];
  assign bist_a_dout = a_dout;
  assign bist_b_dout = capture;

endmodule
