// ============================================================================
// drtx_adc_capture.sv  ADC input register
// ============================================================================

module drtx_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] adc_data,
  output logic [23:0] capture_word,
  output logic        capture_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word  <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_word  <= adc_data;
      capture_valid <= 1'b1;
    end
  end

endmodule
