// ============================================================================
// drtx_gray_to_binary.sv  Gray code to binary converter
// ============================================================================

module drtx_gray_to_binary #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  // Parity of the bits above
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
  end

endmodule
