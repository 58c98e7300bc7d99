// ============================================================================
// drtx_decimator.sv  Quarter-rate mixer and half-band decimator
// ============================================================================

module drtx_decimator #(
  parameter int TAPS = 63
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] capture_word,
  input  logic        capture_valid,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q,
  output logic        dec_valid,
  output logic        dec_first
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int PAIRS        = (TAPS + 1) / 4;
  localparam int QTAPS        = 2 * PAIRS;
  localparam int I_DELAY      = PAIRS - 1;
  localparam int SAMPLE_BITS  = 12;
  localparam int DIFF_BITS    = 13;
  localparam int SUM_BITS     = 29;
  localparam int DIGITS       = drtx_coef_pkg::COEF_BITS;
  localparam int MAX_LEVELS   = 10;
  localparam int STAGE_LEVELS = 3;
  localparam int ROUNDING     = 4096;

  if (TAPS < 47 || TAPS > 79 || (TAPS + 1) % 4 != 0) begin : taps_check
    $error("TAPS must be 4k-1 from 47 to 79");
  end

  // ==========================================================================
  // Coefficient digits
  // ==========================================================================

  // Canonical signed digits of abs(q_coef), coded 01 for +1 and 11 for -1
  function automatic logic [2*DIGITS*PAIRS-1:0] digit_table();
    logic [2*DIGITS*PAIRS-1:0] table_bits;
    int value;
    int digit;
    table_bits = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      value = drtx_coef_pkg::q_coef(TAPS, pair);
      if (value < 0) begin
        value = -value;
      end
      for (int position = 0; position < DIGITS; position++) begin
        digit = 0;
        if (value % 2 != 0) begin
          digit = 2 - value % 4;
        end
        value = (value - digit) / 2;
        if (digit == 1) begin
          table_bits[2*(pair*DIGITS+position) +: 2] = 2'b01;
        end else if (digit == -1) begin
          table_bits[2*(pair*DIGITS+position) +: 2] = 2'b11;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [2*DIGITS*PAIRS-1:0] DIGIT_TABLE = digit_table();

  function automatic bit has_digit(input int pair, input int position);
    return DIGIT_TABLE[2*(pair*DIGITS+position)];
  endfunction

  function automatic bit negative_digit(input int pair, input int position);
    return DIGIT_TABLE[2*(pair*DIGITS+position)+1];
  endfunction

  // Signs of g alternate with the pair index, as do the mixer signs with the
  // word index. Every term is then abs(g) times x(m-j) - x(m-QTAPS+1+j), and
  // the sum is negated for every other output.
  function automatic bit signs_alternate();
    int first;
    int value;
    first = drtx_coef_pkg::q_coef(TAPS, 0);
    for (int pair = 0; pair < PAIRS; pair++) begin
      value = drtx_coef_pkg::q_coef(TAPS, pair);
      if ((value > 0) != ((first > 0) == (pair % 2 == 0))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  if (!signs_alternate()) begin : sign_check
    $error("q_coef signs do not alternate");
  end

  localparam bit FIRST_POSITIVE = drtx_coef_pkg::q_coef(TAPS, 0) > 0;

  // ==========================================================================
  // Reduction plan
  // ==========================================================================

  // Term placement
  function automatic bit term_in_column(input int pair, input int position, input int column);
    return has_digit(pair, position) && column >= position && column < position + DIFF_BITS;
  endfunction

  function automatic int input_height(input int column);
    int count;
    count = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (term_in_column(pair, position, column)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int input_slot(input int pair, input int position, input int column);
    int count;
    count = 0;
    for (int other_pair = 0; other_pair <= pair; other_pair++) begin
      for (int other_position = 0; other_position < DIGITS; other_position++) begin
        if ((other_pair < pair || other_position < position) && term_in_column(other_pair, other_position, column)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Sign bits enter inverted, and every negative digit enters as the
  // complement. This is the sum of their corrections.
  function automatic logic [SUM_BITS-1:0] term_constant();
    int modulus;
    int total;
    modulus = 1 << SUM_BITS;
    total = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (has_digit(pair, position)) begin
          total = (total + modulus - (1 << (position + DIFF_BITS - 1))) % modulus;
          if (negative_digit(pair, position)) begin
            total = (total + (1 << position)) % modulus;
          end
        end
      end
    end
    return SUM_BITS'(total);
  endfunction

  localparam logic [SUM_BITS-1:0] TERM_CONSTANT = term_constant();
  localparam logic [SUM_BITS-1:0] ROUND_UP      = TERM_CONSTANT + SUM_BITS'(ROUNDING);
  localparam logic [SUM_BITS-1:0] ROUND_DOWN    = TERM_CONSTANT + ~SUM_BITS'(ROUNDING);

  // Dadda plan, holding the height after each level and the full and half
  // adders at it for every column. Level 0 is the input.
  localparam int FIELD_BITS = 8;
  localparam int PLAN_BITS  = 3 * FIELD_BITS * SUM_BITS * (MAX_LEVELS + 1) + FIELD_BITS;

  function automatic int dadda_target(input int step);
    int target;
    target = 2;
    for (int index = 1; index < step; index++) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  function automatic logic [PLAN_BITS-1:0] reduction_plan();
    logic [PLAN_BITS-1:0] plan;
    int height [SUM_BITS];
    int levels;
    int tallest;
    int target;
    int carries;
    int excess;
    int full;
    int half;
    int base;
    plan = '0;
    tallest = 0;
    for (int column = 0; column < SUM_BITS; column++) begin
      height[column] = input_height(column);
      plan[3*FIELD_BITS*column +: FIELD_BITS] = FIELD_BITS'(height[column]);
      if (height[column] > tallest) begin
        tallest = height[column];
      end
    end
    levels = 0;
    while (dadda_target(levels + 1) < tallest) begin
      levels++;
    end
    for (int level = 1; level <= levels; level++) begin
      target = dadda_target(levels - level + 1);
      carries = 0;
      for (int column = 0; column < SUM_BITS; column++) begin
        excess = height[column] + carries - target;
        full = excess > 0 ? excess / 2 : 0;
        half = excess > 0 ? excess % 2 : 0;
        if (3 * full + 2 * half > height[column]) begin
          levels = MAX_LEVELS + 1;
        end
        height[column] = height[column] - 2 * full - half + carries;
        carries = full + half;
        base = 3 * FIELD_BITS * (level * SUM_BITS + column);
        plan[base +: FIELD_BITS] = FIELD_BITS'(height[column]);
        plan[base + FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(full);
        plan[base + 2 * FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(half);
      end
    end
    plan[PLAN_BITS-FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(levels);
    return plan;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN = reduction_plan();
  localparam int LEVELS = int'(PLAN[PLAN_BITS-FIELD_BITS +: FIELD_BITS]);

  if (LEVELS > MAX_LEVELS) begin : plan_check
    $error("reduction plan does not fit");
  end

  function automatic int plan_field(input int level, input int column, input int field);
    if (column < 0 || column >= SUM_BITS) begin
      return 0;
    end
    return int'(PLAN[3*FIELD_BITS*(level*SUM_BITS+column) + field*FIELD_BITS +: FIELD_BITS]);
  endfunction

  function automatic bit level_registered(input int level);
    return level > 0 && level < LEVELS && level % STAGE_LEVELS == 0;
  endfunction

  function automatic int registered_levels();
    int count;
    count = 1;
    for (int level = 1; level <= LEVELS; level++) begin
      if (level_registered(level)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Latency from the capture register
  localparam int TREE_STAGES = registered_levels();
  localparam int LATENCY     = 6 + TREE_STAGES;
  localparam int I_TAP       = I_DELAY + LATENCY - 3;

  // ==========================================================================
  // Sample delay lines
  // ==========================================================================

  // Word parity and taps
  logic                                   word_odd;
  logic                                   sample_odd;
  logic [QTAPS-1:0][SAMPLE_BITS-1:0]      odd_line;
  logic [I_TAP:0][SAMPLE_BITS-1:0]        even_line;
  logic [SAMPLE_BITS-1:6]                 odd_tail;
  logic [SAMPLE_BITS-1:7]                 even_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_odd   <= 1'b0;
      sample_odd <= 1'b0;
      odd_line   <= '0;
      even_line  <= '0;
      odd_tail   <= '0;
      even_tail  <= '0;
    end else begin
      word_odd   <= word_odd ^ capture_valid;
      sample_odd <= word_odd;
      odd_line   <= {odd_line[QTAPS-2:0], capture_word[23:12]};
      even_line  <= {even_line[I_TAP-1:0], capture_word[11:0]};
      odd_tail   <= odd_line[QTAPS-1][SAMPLE_BITS-1:6];
      even_tail  <= even_line[I_TAP][SAMPLE_BITS-1:7];
    end
  end

  // ==========================================================================
  // Pair subtraction
  // ==========================================================================

  // The upper half is subtracted a cycle later, from the next taps
  logic [PAIRS-1:0][6:0]                  low_sum;
  logic [PAIRS-1:0][6:0]                  high_sum;
  logic [PAIRS-1:0][5:0]                  low_delayed;
  logic [PAIRS-1:0][DIFF_BITS-1:0]        diff;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : subtract
    logic [5:0]             newer;
    logic [5:0]             older;
    logic [SAMPLE_BITS-1:6] newer_next;
    logic [SAMPLE_BITS-1:6] older_next;

    assign newer      = odd_line[pair][5:0];
    assign older      = odd_line[QTAPS-1-pair][5:0];
    assign newer_next = odd_line[pair+1][SAMPLE_BITS-1:6];

    if (pair == 0) begin : tail
      assign older_next = odd_tail;
    end else begin : line
      assign older_next = odd_line[QTAPS-pair][SAMPLE_BITS-1:6];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_sum[pair]     <= '0;
        high_sum[pair]    <= '0;
        low_delayed[pair] <= '0;
      end else begin
        low_sum[pair]     <= {1'b0, newer} + {1'b0, ~older} + 7'd1;
        high_sum[pair]    <= {newer_next[11], newer_next} + ~{older_next[11], older_next} + {6'd0, low_sum[pair][6]};
        low_delayed[pair] <= low_sum[pair][5:0];
      end
    end

    assign diff[pair] = {high_sum[pair], low_delayed[pair]};
  end

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    for (genvar column = 0; column < SUM_BITS; column++) begin : col
      localparam int HEIGHT = plan_field(level, column, 0);

      if (HEIGHT > 0) begin : live
        logic [HEIGHT-1:0] bits;
        logic [HEIGHT-1:0] next_bits;

        // Term bits
        if (level == 0) begin : terms
          for (genvar pair = 0; pair < PAIRS; pair++) begin : pair_terms
            for (genvar position = 0; position < DIGITS; position++) begin : digit_terms
              if (term_in_column(pair, position, column)) begin : term
                localparam int  SLOT   = input_slot(pair, position, column);
                localparam bit  INVERT = negative_digit(pair, position) ^ (column - position == DIFF_BITS - 1);
                assign next_bits[SLOT] = diff[pair][column-position] ^ INVERT;
              end
            end
          end
        end else begin : adders
          localparam int SOURCE     = plan_field(level - 1, column, 0);
          localparam int FULL       = plan_field(level, column, 1);
          localparam int HALF       = plan_field(level, column, 2);
          localparam int PASS       = SOURCE - 3 * FULL - 2 * HALF;
          localparam int FULL_BELOW = plan_field(level, column - 1, 1);
          localparam int HALF_BELOW = plan_field(level, column - 1, 2);

          // Pass, sum and carry bits
          for (genvar index = 0; index < PASS; index++) begin : pass
            assign next_bits[index] = tree[level-1].col[column].live.bits[3*FULL+2*HALF+index];
          end

          for (genvar index = 0; index < FULL; index++) begin : full_sum
            assign next_bits[PASS+index] = tree[level-1].col[column].live.bits[3*index]
                                         ^ tree[level-1].col[column].live.bits[3*index+1]
                                         ^ tree[level-1].col[column].live.bits[3*index+2];
          end

          if (HALF > 0) begin : half_sum
            assign next_bits[PASS+FULL] = tree[level-1].col[column].live.bits[3*FULL]
                                        ^ tree[level-1].col[column].live.bits[3*FULL+1];
          end

          for (genvar index = 0; index < FULL_BELOW; index++) begin : full_carry
            logic [2:0] below;
            assign below = tree[level-1].col[column-1].live.bits[3*index +: 3];
            assign next_bits[PASS+FULL+HALF+index] = (below[0] & below[1]) | (below[0] & below[2]) | (below[1] & below[2]);
          end

          if (HALF_BELOW > 0) begin : half_carry
            assign next_bits[PASS+FULL+HALF+FULL_BELOW] = tree[level-1].col[column-1].live.bits[3*FULL_BELOW]
                                                        & tree[level-1].col[column-1].live.bits[3*FULL_BELOW+1];
          end
        end

        // Stage register
        if (level_registered(level)) begin : stage
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              bits <= '0;
            end else begin
              bits <= next_bits;
            end
          end
        end else begin : wires
          assign bits = next_bits;
        end
      end
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // Odd outputs of an even first coefficient (and the reverse) take the
  // negated sum. Q = -((U + 4095) >>> 13) = ~((U - 4097) >>> 13), so the sign
  // only selects the constant and inverts the result.
  localparam bit FOLD_PARITY   = (TREE_STAGES % 2 == 0) ^ FIRST_POSITIVE;
  localparam bit RESULT_PARITY = (TREE_STAGES % 2 == 1) ^ FIRST_POSITIVE;

  function automatic bit constant_bit(input logic [SUM_BITS-1:0] value, input int column);
    return column >= 0 && value[column];
  endfunction

  logic                negate_fold;
  logic                negate_result;
  logic [SUM_BITS-1:0] folded_sum;
  logic [SUM_BITS-1:0] folded_carry;

  assign negate_fold   = sample_odd ^ FOLD_PARITY;
  assign negate_result = sample_odd ^ RESULT_PARITY;

  // Constant fold. Columns that only ever see a fixed value are tied off
  // rather than stored.
  for (genvar column = 0; column < SUM_BITS; column++) begin : fold
    localparam int HEIGHT       = plan_field(LEVELS, column, 0);
    localparam int HEIGHT_BELOW = plan_field(LEVELS, column - 1, 0);
    localparam bit UP           = constant_bit(ROUND_UP, column);
    localparam bit DOWN         = constant_bit(ROUND_DOWN, column);
    localparam bit UP_BELOW     = constant_bit(ROUND_UP, column - 1);
    localparam bit DOWN_BELOW   = constant_bit(ROUND_DOWN, column - 1);

    if (HEIGHT == 0 && UP == DOWN) begin : sum_tie
      assign folded_sum[column] = UP;
    end else begin : sum_stage
      logic [2:0] inputs;

      assign inputs[0] = negate_fold ? DOWN : UP;

      if (HEIGHT > 0) begin : first
        assign inputs[1] = tree[LEVELS].col[column].live.bits[0];
      end else begin : first_empty
        assign inputs[1] = 1'b0;
      end

      if (HEIGHT > 1) begin : second
        assign inputs[2] = tree[LEVELS].col[column].live.bits[1];
      end else begin : second_empty
        assign inputs[2] = 1'b0;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          folded_sum[column] <= 1'b0;
        end else begin
          folded_sum[column] <= ^inputs;
        end
      end
    end

    if (HEIGHT_BELOW == 0 || (HEIGHT_BELOW == 1 && !UP_BELOW && !DOWN_BELOW)) begin : carry_tie
      assign folded_carry[column] = 1'b0;
    end else begin : carry_stage
      logic [2:0] inputs;

      assign inputs[0] = negate_fold ? DOWN_BELOW : UP_BELOW;
      assign inputs[1] = tree[LEVELS].col[column-1].live.bits[0];

      if (HEIGHT_BELOW > 1) begin : second
        assign inputs[2] = tree[LEVELS].col[column-1].live.bits[1];
      end else begin : second_empty
        assign inputs[2] = 1'b0;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          folded_carry[column] <= 1'b0;
        end else begin
          folded_carry[column] <= (inputs[0] & inputs[1]) | (inputs[0] & inputs[2]) | (inputs[1] & inputs[2]);
        end
      end
    end
  end

  // Only bits [28:13] are kept. The carry runs through the 13 bits below
  // over two stages and through the upper 16 over three.
  logic        carry_7;
  logic [6:0]  middle_low;
  logic [8:0]  middle_high;
  logic [7:0]  top;
  logic        carry_13;
  logic        carry_21;
  logic        carry_high;
  logic [7:0]  result_low;
  logic [7:0]  top_delayed;
  logic [15:0] q_result;

  assign carry_13 = middle_low[6] | (carry_7 & (&middle_low[5:0]));
  assign carry_21 = middle_high[8] | (carry_13 & (&middle_high[7:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_7     <= 1'b0;
      middle_low  <= '0;
      middle_high <= '0;
      top         <= '0;
      result_low  <= '0;
      carry_high  <= 1'b0;
      top_delayed <= '0;
      q_result    <= '0;
    end else begin
      // Carry out of bits [6:0]: a + b > 127 exactly when a > ~b
      carry_7     <= folded_sum[6:0] > ~folded_carry[6:0];
      middle_low  <= {1'b0, folded_sum[12:7]} + {1'b0, folded_carry[12:7]};
      middle_high <= {1'b0, folded_sum[20:13]} + {1'b0, folded_carry[20:13]};
      top         <= folded_sum[28:21] + folded_carry[28:21];
      result_low  <= middle_high[7:0] + {7'd0, carry_13};
      carry_high  <= carry_21;
      top_delayed <= top;
      q_result    <= {top_delayed + {7'd0, carry_high}, result_low} ^ {16{negate_result}};
    end
  end

  // ==========================================================================
  // I path
  // ==========================================================================

  // i(p) is negated for odd p. The negation runs over two stages, the upper
  // bits taken one tap later.
  localparam bit I_PARITY = I_TAP % 2 == 1;

  logic        negate_low;
  logic        negate_high;
  logic [7:0]  i_low;
  logic [5:0]  i_high;
  logic [12:0] i_result;

  assign negate_low = sample_odd ^ I_PARITY;
  assign i_high     = {even_tail[11], even_tail} ^ {6{negate_high}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_high <= 1'b0;
      i_low       <= '0;
      i_result    <= '0;
    end else begin
      negate_high <= negate_low;
      i_low       <= {1'b0, even_line[I_TAP][6:0] ^ {7{negate_low}}} + {7'd0, negate_low};
      i_result    <= {i_high + {5'd0, i_low[7]}, i_low[6:0]};
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Valid and block marker
  logic [LATENCY-2:0] valid_line;
  logic [3:0]         output_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line   <= '0;
      output_count <= '0;
      dec_valid    <= 1'b0;
      dec_first    <= 1'b0;
    end else begin
      valid_line   <= {valid_line[LATENCY-3:0], capture_valid};
      output_count <= output_count + {3'd0, valid_line[LATENCY-2]};
      dec_valid    <= valid_line[LATENCY-2];
      dec_first    <= valid_line[LATENCY-2] && output_count == 4'd0;
    end
  end

  assign dec_i = {i_result[12], i_result, 2'b00};
  assign dec_q = q_result;

endmodule
