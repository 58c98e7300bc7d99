// ============================================================================
// drtx_lane_monitor.sv  Lane receiver and frame checker
// ============================================================================

module drtx_lane_monitor #(
  parameter int LANE = 0
) (
  input logic        lane_clk,
  input logic [9:0]  lane_data,
  input logic        hold_pin,
  input logic        adc_rst_n_pin,
  input logic        line_rst_n_pin,
  input logic        armed,
  input logic        gaps_allowed,
  input logic        steady,
  input int unsigned epoch
);

  timeunit 1ns;
  timeprecision 1ps;

  import drtx_model_pkg::*;
  import drtx_check_pkg::*;

  localparam int HISTORY    = 1024;
  localparam int LONG_HOLD  = 1024;
  localparam int EPOCH_LAG  = 8;
  localparam int HOLD_CUT   = 4;
  localparam int HOLD_START = 6;
  localparam int RESET_CUT  = 8;

  typedef enum int {
    LINK_FRESH,
    LINK_COMMITTED,
    LINK_UNCOMMITTED,
    LINK_EITHER,
    LINK_CUT_UNKNOWN
  } link_state_t;

  // ==========================================================================
  // Edge history
  // ==========================================================================

  int          edge_count = 0;
  bit          hold_seen       [HISTORY];
  bit          adc_reset_seen  [HISTORY];
  bit          line_reset_seen [HISTORY];
  realtime     edge_time       [HISTORY];
  int unsigned epoch_delay     [EPOCH_LAG];

  // ==========================================================================
  // Receiver and link state
  // ==========================================================================

  logic [9:0]  frame [FRAME_WORDS];
  logic [9:0]  expected [FRAME_WORDS];
  int          frame_index       = 0;
  int          frame_start       = 0;
  int unsigned frame_epoch       = 0;
  int          last_sync_edge    = -1;

  link_state_t link_state    = LINK_FRESH;
  int          link_seq      = -1;
  bit          link_disc     = 1'b0;
  bit          flush_pending = 1'b0;

  int          classify_edge   = -1;
  bit          classify_cut    = 1'b0;
  bit          classify_header = 1'b0;
  int          classify_seq    = 0;
  bit          classify_disc   = 1'b0;
  int          classify_start  = 0;

  int          hold_run        = 0;
  int          hold_run_start  = 0;
  int          release_due     = -1;
  int          reset_edge      = -HISTORY;
  int          flush_edge      = 0;

  // ==========================================================================
  // Results read by the test
  // ==========================================================================

  int          frames_good     = 0;
  int          frames_repeated = 0;
  int          gap_total       = 0;
  int          missing_seq    [$];
  int          fresh_seq       = -1;
  bit          fresh_disc      = 1'b0;
  int          last_seq        = -1;
  realtime     last_sync_time  = 0.0;
  realtime     good_sync_time [$];
  int          good_seq       [$];
  int          sync_edges     [$];
  realtime     sync_times     [$];
  realtime     commit_late    [$];
  realtime     commit_early   [$];
  bit          commit_must    [$];
  logic [31:0] captured_payload [16][PAYLOAD_WORDS];
  bit          captured        [16];

  initial begin
    foreach (hold_seen[index]) begin
      hold_seen[index]       = 1'b0;
      adc_reset_seen[index]  = 1'b0;
      line_reset_seen[index] = 1'b0;
      edge_time[index]       = 0.0;
    end
    foreach (epoch_delay[index])
      epoch_delay[index] = 0;
    foreach (captured[index])
      captured[index] = 1'b0;
  end

  // ==========================================================================
  // Queries
  // ==========================================================================

  function automatic int slot_of(int edge_number);
    return ((edge_number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // First held edge in a range
  function automatic int first_hold(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (index > 0 && index <= edge_count && hold_seen[slot_of(index)])
        return index;
    end
    return -1;
  endfunction

  function automatic int first_reset(int first, int last, bit line_only);
    for (int index = first; index <= last; index++) begin
      if (index > 0 && index <= edge_count) begin
        if (line_reset_seen[slot_of(index)] || (!line_only && adc_reset_seen[slot_of(index)]))
          return index;
      end
    end
    return -1;
  endfunction

  // Committed frames by a time. The upper count also takes frames that may
  // have committed, at their earliest commit.
  function automatic int committed_before(realtime limit, bit upper);
    int count;
    count = 0;
    foreach (commit_late[index]) begin
      if (upper && commit_early[index] <= limit)
        count++;
      if (!upper && commit_must[index] && commit_late[index] <= limit)
        count++;
    end
    return count;
  endfunction

  // Good frames in a window
  function automatic int good_frames_between(realtime from, realtime to);
    int count;
    count = 0;
    foreach (good_sync_time[index]) begin
      if (good_sync_time[index] >= from && good_sync_time[index] < to)
        count++;
    end
    return count;
  endfunction

  // Buffers emptied by BIST
  function automatic void flush_now();
    flush_pending = 1'b1;
    flush_edge    = edge_count;
    fresh_seq     = -1;
    if (frame_index == 0 && classify_edge < 0)
      apply_flush();
  endfunction

  function automatic void apply_flush();
    link_state    = LINK_FRESH;
    link_seq      = -1;
    flush_pending = 1'b0;
    release_due   = -1;
  endfunction

  // ==========================================================================
  // Line clock edges
  // ==========================================================================

  always @(posedge lane_clk) begin
    int slot;

    edge_count++;
    slot = slot_of(edge_count);
    hold_seen[slot]       = (hold_pin === 1'b1);
    adc_reset_seen[slot]  = (adc_rst_n_pin !== 1'b1);
    line_reset_seen[slot] = (line_rst_n_pin !== 1'b1);
    edge_time[slot]       = $realtime;
    for (int index = EPOCH_LAG - 1; index > 0; index--)
      epoch_delay[index] = epoch_delay[index - 1];
    epoch_delay[0] = epoch;

    // Resets
    if (adc_reset_seen[slot] || line_reset_seen[slot]) begin
      reset_edge    = edge_count;
      flush_edge    = edge_count;
      flush_pending = 1'b1;
      fresh_seq     = -1;
      release_due   = -1;
    end
    if (line_reset_seen[slot]) begin
      commit_late.delete();
      commit_early.delete();
      commit_must.delete();
    end

    // Hold runs
    if (hold_seen[slot]) begin
      if (hold_run == 0)
        hold_run_start = edge_count;
      hold_run++;
      release_due = -1;
    end else begin
      if (hold_run >= LONG_HOLD && steady && reset_edge < hold_run_start)
        release_due = (last_sync_edge + SYNC_SPACING > edge_count + HOLD_START) ?
                      last_sync_edge + SYNC_SPACING : edge_count + HOLD_START;
      hold_run = 0;
    end
  end

  // ==========================================================================
  // Line words
  // ==========================================================================

  // A word launched at a rising edge is taken at the falling edge after it
  // and belongs to that rising edge.
  always @(negedge lane_clk) begin
    logic [9:0] word;
    int         slot;

    word = lane_data;
    slot = slot_of(edge_count);
    if (adc_rst_n_pin !== 1'b1)
      adc_reset_seen[slot] = 1'b1;
    if (line_rst_n_pin !== 1'b1)
      line_reset_seen[slot] = 1'b1;

    if (armed)
      take_word(word, edge_count);

    if (classify_edge >= 0 && edge_count >= classify_edge)
      classify();
    if (flush_pending && frame_index == 0 && classify_edge < 0)
      apply_flush();
  end

  function automatic void take_word(logic [9:0] word, int word_edge);
    bit held;

    if ($isunknown(word)) begin
      fail($sformatf("lane %0d word is unknown", LANE));
      return;
    end

    // IDLE during a hold
    held = 1'b1;
    for (int index = word_edge - HOLD_CUT; index <= word_edge; index++) begin
      if (index <= 0 || !hold_seen[slot_of(index)])
        held = 1'b0;
    end
    if (held && word != IDLE_WORD)
      fail($sformatf("lane %0d sends %b during a hold", LANE, word));

    // Start after a long hold
    if (release_due >= 0) begin
      if (word == SYNC_WORD && frame_index == 0)
        release_due = -1;
      else if (word_edge > release_due) begin
        fail($sformatf("lane %0d has no frame %0d edges after a hold was released",
                       LANE, HOLD_START));
        release_due = -1;
      end
    end

    // Receiver
    if (frame_index > 0) begin
      frame[frame_index] = word;
      frame_index++;
      if (frame_index == FRAME_WORDS) begin
        evaluate();
        frame_index = 0;
      end
    end else if (word == SYNC_WORD) begin
      if (last_sync_edge >= 0 && word_edge - last_sync_edge < SYNC_SPACING)
        fail($sformatf("lane %0d SYNC %0d words after the previous one", LANE,
                       word_edge - last_sync_edge));
      last_sync_edge = word_edge;
      last_sync_time = edge_time[slot_of(word_edge)];
      frame[0]       = word;
      frame_index    = 1;
      frame_start    = word_edge;
      frame_epoch    = epoch_delay[EPOCH_LAG - 1];
      sync_edges.push_back(word_edge);
      sync_times.push_back(last_sync_time);
    end else if (word != IDLE_WORD) begin
      fail($sformatf("lane %0d sends %b outside a frame", LANE, word));
    end
  endfunction

  // ==========================================================================
  // Frame checks
  // ==========================================================================

  function automatic bit link_accepts(int seq, bit repeat_flag, bit disc, output string reason);
    bit resend_ok;
    bit fresh_ok;

    resend_ok = (seq == link_seq) && repeat_flag && (disc == link_disc);
    fresh_ok  = (seq > link_seq) && !repeat_flag && (disc == (seq != link_seq + 1));
    reason    = "";
    case (link_state)
      LINK_FRESH: begin
        if (repeat_flag || !disc)
          reason = "first frame after a flush needs discontinuity and no repeat";
      end
      LINK_COMMITTED: begin
        if (!fresh_ok)
          reason = $sformatf("after committed %0d", link_seq);
        else if (!gaps_allowed && seq != link_seq + 1)
          reason = $sformatf("gap after %0d", link_seq);
      end
      LINK_UNCOMMITTED: begin
        if (!resend_ok)
          reason = $sformatf("%0d was not committed and must be resent", link_seq);
      end
      LINK_EITHER: begin
        if (!resend_ok && !fresh_ok)
          reason = $sformatf("neither a resend of %0d nor the next group", link_seq);
      end
      default: begin
        if (!repeat_flag || seq <= link_seq)
          reason = $sformatf("a frame cut in its header must be resent after %0d", link_seq);
      end
    endcase
    return reason == "";
  endfunction

  function automatic void build_expected(logic [39:0] header, int seq);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index <= 212; index++) begin
      expected[index] = frame_word(index, header, seq, LANE, crc);
      if (index >= 1)
        crc = crc32_word(crc, expected[index]);
    end
    for (int index = 213; index < FRAME_WORDS; index++)
      expected[index] = frame_word(index, header, seq, LANE, crc);
  endfunction

  function automatic void evaluate();
    logic [31:0]   crc;
    logic [39:0]   header;
    logic [39:0]   check;
    logic [2079:0] payload;
    bit            crc_ok;
    bit            header_ok;
    bit            header_whole;
    int            seq;
    bit            repeat_flag;
    bit            disc;
    int            hold_edge;
    int            line_edge;
    int            reset_any;
    int            cause;
    int            intact_until;
    int            last_busy;
    int            mismatch;
    string         reason;

    crc = 32'hFFFFFFFF;
    for (int index = 1; index <= 212; index++)
      crc = crc32_word(crc, frame[index]);
    check  = {frame[213], frame[214], frame[215], frame[216]};
    crc_ok = (check == {~crc, 8'h00});

    header      = {frame[1], frame[2], frame[3], frame[4]};
    seq         = int'(header[23:0]);
    repeat_flag = header[32];
    disc        = header[31];
    header_ok   = (header[39:33] == HEADER_MARK) && (header[29:24] == 6'd0) &&
                  (header[30] == 1'(LANE));

    hold_edge = first_hold(frame_start - HOLD_CUT, frame_start + FRAME_WORDS - 1);
    line_edge = first_reset(frame_start, frame_start + FRAME_WORDS - 1, 1'b1);
    reset_any = first_reset(frame_start, frame_start + FRAME_WORDS - 1, 1'b0);

    last_busy = 0;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      if (frame[index] != IDLE_WORD)
        last_busy = index;
    end
    header_whole = header_ok && (last_busy >= 4);

    if (header_whole && group_ready(frame_epoch, seq))
      build_expected(header, seq);

    // ------------------------------------------------------------------------
    // Whole frame
    // ------------------------------------------------------------------------
    if (crc_ok) begin
      frames_good++;
      good_sync_time.push_back(last_sync_time);
      good_seq.push_back(seq);
      if (!header_ok)
        fail($sformatf("lane %0d header %h is malformed", LANE, header));
      if (hold_edge >= frame_start && hold_edge <= frame_start + FRAME_WORDS - 1 - HOLD_CUT)
        fail($sformatf("lane %0d frame %0d not abandoned after a hold at word %0d", LANE, seq,
                       hold_edge - frame_start));
      if (line_edge >= 0 && line_edge <= frame_start + 212)
        fail($sformatf("lane %0d frame %0d ran through a line reset", LANE, seq));
      if (reset_any >= 0 && reset_any + RESET_CUT < frame_start + FRAME_WORDS - 2)
        fail($sformatf("lane %0d frame %0d ran on %0d edges after a reset at word %0d", LANE,
                       seq, frame_start + FRAME_WORDS - 1 - reset_any, reset_any - frame_start));
      if (frame_epoch == model_epoch && group_end_ps(seq, LANE) >= 0 &&
          longint'(last_sync_time * 1000.0) <= group_end_ps(seq, LANE))
        fail($sformatf("lane %0d frame %0d starts before the last ADC word of its group", LANE,
                       seq));
      if (!group_ready(frame_epoch, seq)) begin
        fail($sformatf("lane %0d frame %0d has no group in the model", LANE, seq));
      end else if (header_ok) begin
        mismatch = -1;
        for (int index = 5; index <= 212; index++) begin
          if (frame[index] != expected[index] && mismatch < 0)
            mismatch = index;
        end
        if (mismatch >= 0)
          fail($sformatf("lane %0d frame %0d word %0d is %b, model %b", LANE, seq, mismatch,
                         frame[mismatch], expected[mismatch]));
      end
      if (header_ok && !link_accepts(seq, repeat_flag, disc, reason))
        fail($sformatf("lane %0d frame %0d repeat %0d discontinuity %0d: %s", LANE, seq,
                       repeat_flag, disc, reason));

      // Payload for the golden run
      if (header_ok && seq < 16) begin
        for (int index = 5; index <= 212; index++)
          payload[2079 - 10 * (index - 5) -: 10] = frame[index];
        for (int index = 0; index < PAYLOAD_WORDS; index++)
          captured_payload[seq][index] = payload[2079 - 32 * index -: 32];
        captured[seq] = 1'b1;
      end

    // ------------------------------------------------------------------------
    // Cut frame
    // ------------------------------------------------------------------------
    end else begin

      // Words launched before the hold could act, or before a reset fell,
      // still belong to the frame
      cause        = -1;
      intact_until = -1;
      if (hold_edge >= 0) begin
        cause        = hold_edge;
        intact_until = hold_edge;
      end
      if (reset_any >= 0 && (cause < 0 || reset_any < cause)) begin
        cause        = reset_any;
        intact_until = reset_any - 1;
      end
      if (cause < 0) begin
        if (header_whole && group_ready(frame_epoch, seq)) begin
          mismatch = 0;
          for (int index = FRAME_WORDS - 1; index >= 0; index--) begin
            if (frame[index] != expected[index])
              mismatch = index;
          end
          fail($sformatf("lane %0d frame %0d fails its check, word %0d is %b, model %b", LANE,
                         seq, mismatch, frame[mismatch], expected[mismatch]));
        end else begin
          fail($sformatf("lane %0d frame fails its check, header %h", LANE, header));
        end
      end else begin
        if (hold_edge >= 0 && hold_edge == cause &&
            frame_start + last_busy >= hold_edge + HOLD_CUT)
          fail($sformatf("lane %0d frame still running %0d edges after a hold", LANE,
                         frame_start + last_busy - hold_edge));
        if (header_whole && group_ready(frame_epoch, seq)) begin
          for (int index = 0; index < FRAME_WORDS; index++) begin
            if ((index <= last_busy || frame_start + index <= intact_until) &&
                frame[index] != expected[index]) begin
              fail($sformatf("lane %0d cut frame %0d word %0d is %b, model %b", LANE, seq,
                             index, frame[index], expected[index]));
              break;
            end
          end
          if (!link_accepts(seq, repeat_flag, disc, reason))
            fail($sformatf("lane %0d cut frame %0d repeat %0d discontinuity %0d: %s", LANE,
                           seq, repeat_flag, disc, reason));
        end else if (header_whole && !flush_pending) begin
          fail($sformatf("lane %0d cut frame %0d has no group in the model", LANE, seq));
        end
      end
    end

    last_seq        = header_whole ? seq : -1;
    if (repeat_flag)
      frames_repeated++;
    if (fresh_seq < 0 && header_whole && frame_start > flush_edge) begin
      fresh_seq  = seq;
      fresh_disc = disc;
    end

    classify_edge   = frame_start + FRAME_WORDS + 3;
    classify_cut    = !crc_ok;
    classify_header = header_whole;
    classify_seq    = seq;
    classify_disc   = disc;
    classify_start  = frame_start;
  endfunction

  // ==========================================================================
  // Commit
  // ==========================================================================

  // Taken four edges after the last word, once the holds that decide the
  // commit are known
  function automatic void classify();
    int          must_hold;
    int          may_hold;
    link_state_t state;

    must_hold = first_hold(classify_start, classify_start + FRAME_WORDS - 1);
    may_hold  = first_hold(classify_start - HOLD_CUT, classify_start + FRAME_WORDS + 1);

    if (classify_cut || must_hold >= 0)
      state = LINK_UNCOMMITTED;
    else if (may_hold >= 0)
      state = LINK_EITHER;
    else
      state = LINK_COMMITTED;

    if (state != LINK_UNCOMMITTED) begin
      commit_late.push_back(edge_time[slot_of(classify_start + FRAME_WORDS + 3)]);
      commit_early.push_back(edge_time[slot_of(classify_start + FRAME_WORDS - 1)]);
      commit_must.push_back(state == LINK_COMMITTED);
    end

    if (classify_header) begin
      if ((link_state == LINK_COMMITTED || link_state == LINK_EITHER) &&
          classify_seq > link_seq + 1 && link_seq >= 0) begin
        gap_total += classify_seq - link_seq - 1;
        for (int seq = link_seq + 1; seq < classify_seq; seq++)
          missing_seq.push_back(seq);
      end
      link_seq   = classify_seq;
      link_disc  = classify_disc;
      link_state = state;
    end else if (link_state != LINK_UNCOMMITTED) begin
      link_state = LINK_CUT_UNKNOWN;
    end

    classify_edge = -1;
    if (flush_pending)
      apply_flush();
  endfunction

endmodule
