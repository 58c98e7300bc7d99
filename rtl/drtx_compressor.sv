// ============================================================================
// drtx_compressor.sv  Block floating point over 16 samples
// ============================================================================

module drtx_compressor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] dec_i,
  input  logic [15:0] dec_q,
  input  logic        dec_valid,
  input  logic        dec_first,
  output logic        cmp_exp_valid,
  output logic [3:0]  cmp_exp,
  output logic        cmp_mant_valid,
  output logic [7:0]  cmp_mant_i,
  output logic [7:0]  cmp_mant_q,
  output logic [3:0]  cmp_block_index
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Bit n-7 is set when abs(value) >= 2^n, for n = 7 to 14
  function automatic logic [7:0] magnitude_flags(input logic [15:0] value);
    logic [14:0] folded;
    logic [14:0] low_mask;
    logic [7:0]  flags;
    folded = value[14:0] ^ {15{value[15]}};
    for (int index = 0; index < 8; index++) begin
      low_mask     = (15'd1 << (index + 7)) - 15'd1;
      flags[index] = (|(folded & ~low_mask)) | (value[15] & ((folded & low_mask) == low_mask));
    end
    return flags;
  endfunction

  function automatic logic [3:0] exponent_of(input logic [7:0] flags);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (flags[index]) begin
        exponent = 4'(index + 1);
      end
    end
    return exponent;
  endfunction

  // Nine bits of 2 * value >>> exponent hold every legal result
  function automatic logic [8:0] scaled(input logic [15:0] value, input logic [3:0] exponent);
    case (exponent)
      4'd0:    return {value[7:0], 1'b0};
      4'd1:    return value[8:0];
      4'd2:    return value[9:1];
      4'd3:    return value[10:2];
      4'd4:    return value[11:3];
      4'd5:    return value[12:4];
      4'd6:    return value[13:5];
      4'd7:    return value[14:6];
      default: return value[15:7];
    endcase
  endfunction

  // Round and saturate
  function automatic logic [7:0] rounded(input logic [8:0] value);
    logic saturate;
    saturate = value[8:1] == 8'h7F;
    return value[8:1] + {7'd0, value[0] & ~saturate};
  endfunction

  // ==========================================================================
  // Sample position
  // ==========================================================================

  logic [3:0] position;
  logic       last_sample;

  assign last_sample = dec_valid && position == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (dec_valid) begin
      position <= dec_first ? 4'd1 : position + 4'd1;
    end
  end

  // ==========================================================================
  // Sample store
  // ==========================================================================

  // Entry s holds sample s until the same position of the next block
  // overwrites it, so it is read in the cycle it is written. I is a
  // multiple of 4, so its two low bits are not stored.
  logic [15:0][29:0] entries;

  for (genvar slot = 0; slot < 16; slot++) begin : store
    logic        write;
    logic        gated_clk;
    logic [29:0] sample;

    assign write = dec_valid && position == 4'(slot);

    drtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= {dec_i[15:2], dec_q};
      end
    end

    assign entries[slot] = sample;
  end

  // ==========================================================================
  // Exponent
  // ==========================================================================

  // Flags are registered per sample. In the cycle after the last sample
  // the exponent is taken straight from them for mantissa 0 and held for
  // the other 15.
  logic [7:0] sample_flags;
  logic       flags_first;
  logic       flags_last;
  logic [7:0] block_flags;
  logic [3:0] exponent_now;
  logic [3:0] block_exponent;
  logic [3:0] exponent;
  logic       block_ready;

  assign exponent_now = exponent_of(block_flags | sample_flags);
  assign exponent     = flags_last ? exponent_now : block_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_flags   <= '0;
      flags_first    <= 1'b0;
      flags_last     <= 1'b0;
      block_flags    <= '0;
      block_exponent <= '0;
      block_ready    <= 1'b0;
    end else begin
      sample_flags <= magnitude_flags(dec_i) | magnitude_flags(dec_q);
      flags_first  <= dec_valid && position == 4'd0;
      flags_last   <= last_sample;
      block_flags  <= flags_first ? sample_flags : block_flags | sample_flags;
      if (flags_last) begin
        block_exponent <= exponent_now;
      end
      if (last_sample) begin
        block_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Mantissas
  // ==========================================================================

  // Shift by exponent
  logic [29:0] stored;
  logic        scaled_valid;
  logic [3:0]  scaled_position;
  logic [3:0]  scaled_exponent;
  logic [8:0]  scaled_i;
  logic [8:0]  scaled_q;
  logic [3:0]  mant_position;

  assign stored = entries[position];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid    <= 1'b0;
      scaled_position <= '0;
      scaled_exponent <= '0;
      scaled_i        <= '0;
      scaled_q        <= '0;
    end else begin
      scaled_valid    <= dec_valid && block_ready;
      scaled_position <= position;
      scaled_exponent <= exponent;
      scaled_i        <= scaled({stored[29:16], 2'b00}, exponent);
      scaled_q        <= scaled(stored[15:0], exponent);
    end
  end

  // Output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_mant_valid  <= 1'b0;
      cmp_exp_valid   <= 1'b0;
      cmp_exp         <= '0;
      cmp_mant_i      <= '0;
      cmp_mant_q      <= '0;
      mant_position   <= '0;
      cmp_block_index <= '0;
    end else begin
      cmp_mant_valid <= scaled_valid;
      cmp_exp_valid  <= scaled_valid && scaled_position == 4'd0;
      cmp_exp        <= scaled_exponent;
      cmp_mant_i     <= rounded(scaled_i);
      cmp_mant_q     <= rounded(scaled_q);
      mant_position  <= scaled_position;
      if (cmp_mant_valid && mant_position == 4'd15) begin
        cmp_block_index <= cmp_block_index + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Exponent age and mantissa order
  logic       exponent_due;
  logic [2:0] exponent_age;
  logic       mant_running;
  logic [3:0] mant_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_due  <= 1'b0;
      exponent_age  <= '0;
      mant_running  <= 1'b0;
      mant_expected <= '0;
    end else begin
      if (last_sample) begin
        exponent_due <= 1'b1;
        exponent_age <= 3'd1;
      end else if (cmp_exp_valid) begin
        exponent_due <= 1'b0;
      end else if (exponent_due) begin
        exponent_age <= exponent_age + 3'd1;
      end
      mant_running  <= cmp_mant_valid && mant_position != 4'd15;
      mant_expected <= mant_position + 4'd1;
    end
  end

  exponent_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    exponent_due && !cmp_exp_valid |-> exponent_age < 3'd4
  );

  exponent_expected : assert property (
    @(posedge clk) disable iff (!rst_n)
    cmp_exp_valid |-> exponent_due && cmp_mant_valid && mant_position == 4'd0
  );

  i_aligned : assert property (
    @(posedge clk) disable iff (!rst_n)
    dec_valid |-> dec_i[1:0] == 2'b00
  );

  first_aligned : assert property (
    @(posedge clk) disable iff (!rst_n)
    dec_valid |-> dec_first == (position == 4'd0)
  );

  mantissa_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    mant_running |-> cmp_mant_valid && mant_position == mant_expected
  );

endmodule
