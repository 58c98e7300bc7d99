// ============================================================================
// drtx_frame_builder.sv  Frame sequencing, commit, resend and line word
// ============================================================================

module drtx_frame_builder #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        flush,
  input  logic        cfg_lane_en_line,
  input  logic [6:0]  cfg_setpoint_line,
  input  logic        cfg_valid_line,
  input  logic [12:0] write_pointer_gray,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  output logic        commit,
  output logic [31:0] frames_count,
  output logic [9:0]  lane_word
);

  localparam logic [9:0]  SYNC_WORD     = 10'b0101111100;
  localparam logic [9:0]  IDLE_WORD     = 10'b1010000011;
  localparam logic [3:0]  HEADER_MARK   = 4'b1010;
  localparam logic [6:0]  GROUP_WORDS   = 7'd66;
  localparam logic [7:0]  SYNC_HOLDOFF  = 8'd216;
  localparam logic [2:0]  COMMIT_DELAY  = 3'd4;

  // Positions count line cycles from the edge that requests the tag word.
  // The word loaded into frame_word at position p is frame word p - 2, and
  // the one loaded into lane_word is frame word p - 3.
  localparam logic [7:0]  POS_P0_READ   = 8'd1;
  localparam logic [7:0]  POS_SYNC      = 8'd3;
  localparam logic [7:0]  POS_P0_LOAD   = 8'd4;
  localparam logic [7:0]  POS_LAST_READ = 8'd205;
  localparam logic [7:0]  POS_LAST_FORM = 8'd214;
  localparam logic [7:0]  POS_LAST_DATA = 8'd215;
  localparam logic [7:0]  POS_LAST      = 8'd219;

  // Payload phase is the payload line word index modulo 16, over which five
  // 32-bit words give sixteen line words. Reads are issued three cycles
  // before the window shifts in the word they fetch.
  localparam logic [3:0]  PHASE_START   = 4'd10;
  localparam logic [15:0] READ_PHASES   = 16'h1249;
  localparam logic [15:0] SHIFT_PHASES  = 16'h9248;

  logic [12:0] write_pointer;
  logic [12:0] start_margin;
  logic [6:0]  start_level;
  logic [12:0] start_threshold;
  logic [7:0]  spacing_count;
  logic        spacing_done;
  logic        start_ready;
  logic        abandon;
  logic        launch;
  logic        active;
  logic [7:0]  position;
  logic [3:0]  phase;
  logic        read_slot;
  logic        shift;
  logic [11:0] read_pointer;
  logic [12:0] frame_pointer;
  logic [12:0] frame_pointer_next;
  logic [12:0] committed_pointer;
  logic        commit_pulse;
  logic [2:0]  commit_timer;
  logic        resend;
  logic [31:0] window_high;
  logic [31:0] window_low;
  logic [4:0]  window_offset;
  logic [9:0]  window_slice;
  logic [9:0]  frame_word;
  logic [31:0] crc;
  logic [39:0] check_field;
  logic [9:0]  check_word;

  // ==========================================================================
  // Idle decision
  // ==========================================================================

  drtx_gray_to_binary #(
    .WIDTH (13)
  ) u_write_binary (
    .gray   (write_pointer_gray),
    .binary (write_pointer)
  );

  assign start_level  = cfg_lane_en_line ? cfg_setpoint_line : GROUP_WORDS;
  assign spacing_done = spacing_count == 8'd0;

  // The threshold pointer is the next frame pointer plus the start level,
  // kept in a register so that the decision path holds one subtraction. The
  // fill (at most 4096) less the level (66 to 88) lies between -88 and 4030,
  // so the modulo difference is below 4096 exactly when the fill is reached.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_threshold <= 13'(GROUP_WORDS);
    end else begin
      start_threshold <= frame_pointer_next + 13'(start_level);
    end
  end

  assign start_margin = write_pointer - start_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= cfg_valid_line & ~hold & spacing_done & (start_margin < 13'd4096);
    end
  end

  // The flush is set throughout a line reset and for the first cycles after
  // it, so it also masks the reset.
  idle_decision_latency: assert property (
    @(posedge clk) disable iff (flush || !rst_n)
    start_ready == $past(cfg_valid_line && !hold && spacing_done &&
                         (write_pointer - frame_pointer >= start_threshold - frame_pointer))
  );

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  assign abandon = hold | flush;
  assign launch  = ~active & start_ready & ~abandon;
  assign commit  = (commit_timer == COMMIT_DELAY) & ~abandon;

  always_comb begin
    read_slot = 1'b0;
    shift     = 1'b0;
    if (position == POS_P0_READ) begin
      read_slot = 1'b1;
    end else if (position >= POS_SYNC && position <= POS_LAST_READ) begin
      read_slot = READ_PHASES[phase];
    end
    if (position >= POS_P0_LOAD && position <= POS_LAST_FORM) begin
      shift = SHIFT_PHASES[phase];
    end
  end

  assign read_request = ~abandon & (launch | (active & read_slot));
  assign read_address = active ? read_pointer : frame_pointer[11:0];

  // The next group's frame may be prepared while the last one still waits
  // for its commit. A hold that stops the commit also abandons it.
  always_comb begin
    frame_pointer_next = frame_pointer;
    if (flush) begin
      frame_pointer_next = '0;
    end else if (hold) begin
      frame_pointer_next = committed_pointer;
    end else if (active && position == POS_LAST) begin
      frame_pointer_next = frame_pointer + 13'(GROUP_WORDS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active            <= 1'b0;
      position          <= '0;
      phase             <= '0;
      read_pointer      <= '0;
      committed_pointer <= '0;
      commit_timer      <= '0;
      resend            <= 1'b0;
    end else if (flush) begin
      active            <= 1'b0;
      read_pointer      <= '0;
      committed_pointer <= '0;
      commit_timer      <= '0;
      resend            <= 1'b0;
    end else if (hold) begin
      active       <= 1'b0;
      commit_timer <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_address + 12'd1;
      end

      if (commit_timer != 3'd0) begin
        commit_timer <= commit_timer + 3'd1;
      end
      if (commit) begin
        commit_timer      <= '0;
        committed_pointer <= frame_pointer;
        resend            <= 1'b0;
      end

      if (launch) begin
        active   <= 1'b1;
        position <= 8'd1;
        phase    <= PHASE_START;
      end else if (active) begin
        position <= position + 8'd1;
        phase    <= phase + 4'd1;
        if (position == POS_SYNC) begin
          resend <= 1'b1;
        end
        if (position == POS_LAST) begin
          active       <= 1'b0;
          commit_timer <= 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pointer <= '0;
    end else begin
      frame_pointer <= frame_pointer_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= '0;
    end else if (active && position == POS_SYNC && !abandon) begin
      spacing_count <= SYNC_HOLDOFF;
    end else if (!spacing_done) begin
      spacing_count <= spacing_count - 8'd1;
    end
  end

  // The counter steps one cycle after the commit, off the flush path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pulse <= 1'b0;
      frames_count <= '0;
    end else begin
      commit_pulse <= commit;
      if (commit_pulse) begin
        frames_count <= frames_count + 32'd1;
      end
    end
  end

  tag_lane_matches: assert property (
    @(posedge clk) disable iff (!rst_n)
    (active && position == POS_SYNC && !abandon) |-> read_data[30] == LANE[0]
  );

  // ==========================================================================
  // Word formation
  // ==========================================================================

  assign window_offset = 5'({4'd0, phase} * 8'd10);
  assign window_slice  = 10'({window_high, window_low} >> (6'd54 - 6'(window_offset)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_high <= '0;
      window_low  <= '0;
      frame_word  <= '0;
    end else if (active && !abandon) begin
      if (position == POS_SYNC) begin
        window_high <= read_data;
        frame_word  <= {HEADER_MARK, 3'b000, resend, read_data[31:30]};
      end else begin
        frame_word <= window_slice;
      end
      if (position == POS_P0_LOAD) begin
        window_low <= read_data;
      end
      if (shift) begin
        window_high <= window_low;
        window_low  <= read_data;
      end
    end
  end

  drtx_crc32 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (active && position == POS_SYNC),
    .enable (active && position > POS_SYNC && position <= POS_LAST_DATA),
    .data   (frame_word),
    .crc    (crc)
  );

  assign check_field = {crc, 8'h00};

  always_comb begin
    case (position[1:0])
      2'd0:    check_word = check_field[39:30];
      2'd1:    check_word = check_field[29:20];
      2'd2:    check_word = check_field[19:10];
      default: check_word = check_field[9:0];
    endcase
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word <= IDLE_WORD;
    end else if (abandon || !active || position < POS_SYNC) begin
      lane_word <= IDLE_WORD;
    end else if (position == POS_SYNC) begin
      lane_word <= SYNC_WORD;
    end else if (position <= POS_LAST_DATA) begin
      lane_word <= frame_word;
    end else begin
      lane_word <= check_word;
    end
  end

endmodule
