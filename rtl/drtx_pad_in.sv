// ============================================================================
// drtx_pad_in.sv  Input pad wrapper
// ============================================================================

module drtx_pad_in (
  input  wire  pad,
  output logic p2c
);

  // Supply pins are left to the layout's global connection
  sg13g2_IOPadIn u_cell (
    .pad   (pad),
    .p2c   (p2c)
  );

endmodule
