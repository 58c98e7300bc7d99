// ============================================================================
// drtx_crc32.sv  CRC-32/BZIP2 over ten bits per cycle
// ============================================================================

module drtx_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [9:0]  data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  logic [31:0] remainder;
  logic [31:0] remainder_next;

  // Ten serial steps, most significant data bit first
  always_comb begin
    remainder_next = remainder;
    for (int i = 9; i >= 0; i--) begin
      if (remainder_next[31] ^ data[i]) begin
        remainder_next = {remainder_next[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        remainder_next = {remainder_next[30:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '1;
    end else if (clear) begin
      remainder <= '1;
    end else if (enable) begin
      remainder <= remainder_next;
    end
  end

  assign crc = ~remainder;

endmodule
