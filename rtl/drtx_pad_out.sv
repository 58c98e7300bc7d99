// ============================================================================
// drtx_pad_out.sv  Output pad wrapper, 30 mA
// ============================================================================

module drtx_pad_out (
  input  logic c2p,
  output wire  pad
);

  // Supply pins are left to the layout's global connection
  sg13g2_IOPadOut30mA u_cell (
    .pad   (pad),
    .c2p   (c2p)
  );

endmodule
