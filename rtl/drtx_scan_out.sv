// ============================================================================
// drtx_scan_out.sv  Scan-out multiplexer on a shared output
// ============================================================================

module drtx_scan_out (
  input  logic functional,
  input  logic scan_data,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan_data),
    .S  (test_mode),
    .X  (out)
  );

endmodule
