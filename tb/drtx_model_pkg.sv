// ============================================================================
// drtx_model_pkg.sv  Reference model of payload, frames and ring
// ============================================================================

package drtx_model_pkg;

  import drtx_coef_pkg::q_coef;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int TAPS          = 79;
  localparam int I_DELAY       = (TAPS - 3) / 4;
  localparam int Q_TERMS       = (TAPS + 1) / 2;
  localparam int Q_DISTINCT    = (TAPS + 1) / 4;
  localparam int BLOCK_SAMPLES = 16;
  localparam int BLOCK_NIBBLES = 65;
  localparam int GROUP_BLOCKS  = 16;
  localparam int GROUP_WORDS   = 256;
  localparam int PAYLOAD_WORDS = 65;
  localparam int STORED_WORDS  = 66;
  localparam int FRAME_WORDS   = 217;
  localparam int SYNC_SPACING  = 221;
  localparam int SLOTS         = 256;

  // Last ADC word of each lane's share of a group
  localparam int LAST_SAMPLE [2] = '{239, 255};

  localparam logic [9:0]  SYNC_WORD    = 10'b0101111100;
  localparam logic [9:0]  IDLE_WORD    = 10'b1010000011;
  localparam logic [6:0]  HEADER_MARK  = 7'b1010000;
  localparam logic [31:0] CRC32_POLY   = 32'h04C11DB7;
  localparam logic [7:0]  CRC8_POLY    = 8'h07;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_LANE_EN      = 7'h01;
  localparam logic [6:0] REG_SETPOINT0    = 7'h02;
  localparam logic [6:0] REG_SETPOINT1    = 7'h03;
  localparam logic [6:0] REG_BIST_CTRL    = 7'h04;
  localparam logic [6:0] REG_BIST_STATUS  = 7'h05;
  localparam logic [6:0] REG_FLAGS        = 7'h06;
  localparam logic [6:0] REG_STATUS       = 7'h07;
  localparam logic [6:0] REG_FRAMES0_LO   = 7'h10;
  localparam logic [6:0] REG_FRAMES0_HI   = 7'h11;
  localparam logic [6:0] REG_FRAMES1_LO   = 7'h12;
  localparam logic [6:0] REG_FRAMES1_HI   = 7'h13;
  localparam logic [6:0] REG_DISCARDS0_LO = 7'h14;
  localparam logic [6:0] REG_DISCARDS0_HI = 7'h15;
  localparam logic [6:0] REG_DISCARDS1_LO = 7'h16;
  localparam logic [6:0] REG_DISCARDS1_HI = 7'h17;

  localparam logic [15:0] CHIP_ID        = 16'hD7C1;
  localparam logic [15:0] SETPOINT_RESET = 16'h0042;
  localparam int          SETPOINT_MIN   = 66;
  localparam int          SETPOINT_MAX   = 88;

  localparam int FLAG_OVERFLOW0 = 0;
  localparam int FLAG_HOLD0     = 1;
  localparam int FLAG_BUFFER0   = 2;
  localparam int FLAG_OVERFLOW1 = 3;
  localparam int FLAG_HOLD1     = 4;
  localparam int FLAG_BUFFER1   = 5;
  localparam int FLAG_RING      = 6;

  localparam int BIST_BUSY    = 0;
  localparam int BIST_DONE    = 1;
  localparam int BIST_PASS    = 2;
  localparam int BIST_REFUSED = 3;
  localparam int BIST_FAIL_A0 = 4;
  localparam int BIST_FAIL_A1 = 5;
  localparam int BIST_FAIL_B0 = 6;
  localparam int BIST_FAIL_B1 = 7;

  // ==========================================================================
  // Checksums
  // ==========================================================================

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [9:0] word);
    logic feedback;
    for (int index = 9; index >= 0; index--) begin
      feedback = crc[31] ^ word[index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC32_POLY;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;
    for (int index = 7; index >= 0; index--) begin
      feedback = crc[31] ^ data[index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC32_POLY;
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_bits(logic [23:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 23; index >= 0; index--) begin
      feedback = crc[7] ^ bits[index];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC8_POLY;
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic feedback;
    for (int index = 7; index >= 0; index--) begin
      feedback = crc[7] ^ data[index];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC8_POLY;
    end
    return crc;
  endfunction

  // Check values over ASCII 123456789
  function automatic bit checksums_ok();
    logic [31:0] crc32;
    logic [7:0]  crc8;
    crc32 = 32'hFFFFFFFF;
    crc8  = 8'h00;
    for (int index = 0; index < 9; index++) begin
      crc32 = crc32_byte(crc32, 8'h31 + 8'(index));
      crc8  = crc8_byte(crc8, 8'h31 + 8'(index));
    end
    return (~crc32 == 32'hFC891918) && (crc8 == 8'hF4);
  endfunction

  // ==========================================================================
  // Ring commands
  // ==========================================================================

  function automatic logic [31:0] ring_command(bit write, logic [6:0] address, logic [15:0] data);
    logic [23:0] body;
    body = {write, address, data};
    return {body, crc8_bits(body)};
  endfunction

  function automatic logic [31:0] ring_response(bit failed, logic [6:0] address, logic [15:0] data);
    logic [23:0] body;
    body = {failed, address, data};
    return {body, crc8_bits(body)};
  endfunction

  function automatic logic [15:0] clamp_setpoint(logic [15:0] value);
    if (value[6:0] < 7'(SETPOINT_MIN))
      return 16'(SETPOINT_MIN);
    if (value[6:0] > 7'(SETPOINT_MAX))
      return 16'(SETPOINT_MAX);
    return {9'd0, value[6:0]};
  endfunction

  // ==========================================================================
  // Decimator and compressor state
  // ==========================================================================

  int unsigned model_epoch = 0;
  int          model_words = 0;
  longint      group_first [$];
  longint      group_last0 [$];
  longint      group_last1 [$];
  int          q_history [Q_TERMS];
  int          i_history [I_DELAY + 1];
  int          block_i   [BLOCK_SAMPLES];
  int          block_q   [BLOCK_SAMPLES];

  // Expected payload by sequence number
  logic [31:0] slot_payload [SLOTS][2][PAYLOAD_WORDS];
  int          slot_seq     [SLOTS] = '{default: -1};
  int unsigned slot_epoch   [SLOTS] = '{default: 0};

  function automatic int q_tap(int index);
    if (index < Q_DISTINCT)
      return q_coef(TAPS, index);
    return q_coef(TAPS, Q_TERMS - 1 - index);
  endfunction

  function automatic void model_reset();
    model_epoch++;
    model_words = 0;
    group_first.delete();
    group_last0.delete();
    group_last1.delete();
    foreach (q_history[index])
      q_history[index] = 0;
    foreach (i_history[index])
      i_history[index] = 0;
  endfunction

  function automatic int block_exponent(int largest);
    for (int exponent = 0; exponent <= 8; exponent++) begin
      if (largest < (1 << (7 + exponent)))
        return exponent;
    end
    return 8;
  endfunction

  function automatic logic [7:0] mantissa(int value, int exponent);
    int rounded;
    rounded = value;
    if (exponent > 0)
      rounded = (value + (1 << (exponent - 1))) >>> exponent;
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return 8'(rounded);
  endfunction

  function automatic void put_nibble(int slot, int lane, int position, logic [3:0] nibble);
    int word;
    int shift;
    word  = position / 8;
    shift = 28 - 4 * (position % 8);
    slot_payload[slot][lane][word] = slot_payload[slot][lane][word] | (32'(nibble) << shift);
  endfunction

  function automatic void finish_block(int block);
    int         group;
    int         slot;
    int         lane;
    int         position;
    int         largest;
    int         exponent;
    logic [7:0] value_i;
    logic [7:0] value_q;

    group = block / GROUP_BLOCKS;
    slot  = group % SLOTS;
    lane  = block % 2;

    // New group
    if (block % GROUP_BLOCKS == 0) begin
      slot_seq[slot]   = -1;
      slot_epoch[slot] = model_epoch;
      for (int index = 0; index < PAYLOAD_WORDS; index++) begin
        slot_payload[slot][0][index] = '0;
        slot_payload[slot][1][index] = '0;
      end
    end

    // Block exponent
    largest = 0;
    for (int sample = 0; sample < BLOCK_SAMPLES; sample++) begin
      if (block_i[sample] > largest)
        largest = block_i[sample];
      if (-block_i[sample] > largest)
        largest = -block_i[sample];
      if (block_q[sample] > largest)
        largest = block_q[sample];
      if (-block_q[sample] > largest)
        largest = -block_q[sample];
    end
    exponent = block_exponent(largest);

    // Nibbles of one block
    position = ((block % GROUP_BLOCKS) / 2) * BLOCK_NIBBLES;
    put_nibble(slot, lane, position, 4'(exponent));
    for (int sample = 0; sample < BLOCK_SAMPLES; sample++) begin
      value_i = mantissa(block_i[sample], exponent);
      value_q = mantissa(block_q[sample], exponent);
      put_nibble(slot, lane, position + 1 + 4 * sample, value_i[7:4]);
      put_nibble(slot, lane, position + 2 + 4 * sample, value_i[3:0]);
      put_nibble(slot, lane, position + 3 + 4 * sample, value_q[7:4]);
      put_nibble(slot, lane, position + 4 + 4 * sample, value_q[3:0]);
    end

    if (block % GROUP_BLOCKS == GROUP_BLOCKS - 1)
      slot_seq[slot] = group;
  endfunction

  // ADC words in order from p = 0
  function automatic void model_push(logic [23:0] word, longint sampled_ps);
    int     parity;
    int     sample_i;
    int     sample_q;
    longint sum;
    int     output_i;
    int     output_q;

    if (model_words % GROUP_WORDS == 0)
      group_first.push_back(sampled_ps);
    if (model_words % GROUP_WORDS == LAST_SAMPLE[0])
      group_last0.push_back(sampled_ps);
    if (model_words % GROUP_WORDS == LAST_SAMPLE[1])
      group_last1.push_back(sampled_ps);
    parity   = model_words % 2;
    sample_i = int'($signed(word[11:0]));
    sample_q = int'($signed(word[23:12]));
    if (parity == 1)
      sample_i = -sample_i;
    if (parity == 0)
      sample_q = -sample_q;

    // Delay lines
    for (int index = Q_TERMS - 1; index > 0; index--)
      q_history[index] = q_history[index - 1];
    q_history[0] = sample_q;
    for (int index = I_DELAY; index > 0; index--)
      i_history[index] = i_history[index - 1];
    i_history[0] = sample_i;

    // Outputs m = p
    output_i = 4 * i_history[I_DELAY];
    sum = 0;
    for (int index = 0; index < Q_TERMS; index++)
      sum += longint'(q_tap(index)) * longint'(q_history[index]);
    output_q = int'((sum + 4096) >>> 13);

    block_i[model_words % BLOCK_SAMPLES] = output_i;
    block_q[model_words % BLOCK_SAMPLES] = output_q;
    if (model_words % BLOCK_SAMPLES == BLOCK_SAMPLES - 1)
      finish_block(model_words / BLOCK_SAMPLES);
    model_words++;
  endfunction

  // ==========================================================================
  // Lookup
  // ==========================================================================

  function automatic bit group_ready(int unsigned epoch, int seq);
    int slot;
    slot = seq % SLOTS;
    return (seq >= 0) && (slot_seq[slot] == seq) && (slot_epoch[slot] == epoch);
  endfunction

  function automatic logic [31:0] payload_word(int seq, int lane, int index);
    return slot_payload[seq % SLOTS][lane][index];
  endfunction

  // Group start in ps, or -1
  function automatic longint group_start_ps(int seq);
    if (seq < 0 || seq >= group_first.size())
      return -1;
    return group_first[seq];
  endfunction

  // Time of the last ADC word of a lane's group in ps, or -1
  function automatic longint group_end_ps(int seq, int lane);
    if (lane == 0)
      return (seq >= 0 && seq < group_last0.size()) ? group_last0[seq] : -1;
    return (seq >= 0 && seq < group_last1.size()) ? group_last1[seq] : -1;
  endfunction

  // ==========================================================================
  // Rounding edge
  // ==========================================================================

  // Value of q for the next word that brings S within a few units of a
  // rounding step of Q, from below or from above, with abs(q) up to limit.
  // A carry error in the low bits of S then changes Q by one.
  function automatic int rounding_edge_q(int limit, bit from_below);
    longint rest;
    longint total;
    int     phase;
    int     distance;
    int     best;
    int     best_distance;
    rest = 0;
    for (int index = 1; index < Q_TERMS; index++)
      rest += longint'(q_tap(index)) * longint'(q_history[index - 1]);
    best          = 0;
    best_distance = 8192;
    for (int value = -limit; value <= limit; value++) begin
      total    = rest + longint'(q_tap(0)) * value + 4096;
      phase    = int'(((total % 8192) + 8192) % 8192);
      distance = from_below ? 8191 - phase : phase;
      if (distance < best_distance) begin
        best          = value;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Frame words
  // ==========================================================================

  function automatic logic [39:0] header_bits(bit repeat_flag, logic [31:0] tag);
    return {HEADER_MARK, repeat_flag, tag};
  endfunction

  // Frame word by index
  function automatic logic [9:0] frame_word(int index, logic [39:0] header, int seq, int lane,
                                            logic [31:0] crc);
    int          bit_offset;
    int          word;
    int          shift;
    logic [63:0] pair;
    logic [39:0] check;

    if (index == 0)
      return SYNC_WORD;
    if (index <= 4)
      return header[39 - 10 * (index - 1) -: 10];
    if (index <= 212) begin
      bit_offset = 10 * (index - 5);
      word       = bit_offset / 32;
      shift      = bit_offset % 32;
      pair       = {payload_word(seq, lane, word), 32'h0};
      if (word + 1 < PAYLOAD_WORDS)
        pair[31:0] = payload_word(seq, lane, word + 1);
      return pair[63 - shift -: 10];
    end
    check = {~crc, 8'h00};
    return check[39 - 10 * (index - 213) -: 10];
  endfunction

endpackage
