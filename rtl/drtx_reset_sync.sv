// ============================================================================
// drtx_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module drtx_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan needs the reset under direct pin control. The bypass is a mux cell,
  // because synthesis otherwise merges the pin into the synchronized reset
  // and the raw pin then reaches every register of the domain.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
