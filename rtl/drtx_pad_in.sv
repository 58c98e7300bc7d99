// ============================================================================
// drtx_pad_in.sv  Input pad wrapper
// ============================================================================

module drtx_pad_in (
  input  wire  pad,
  output logic p2c
);

  // Supply pins are joined by the layout's global connection
  sg13g2_IOPadIn u_cell (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .p2c   (p2c)
  );

endmodule
