// ============================================================================
// drtx_sram.sv  Two-port 1024x32 SRAM wrapper
// ============================================================================

module drtx_sram (
  // Port A
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [9:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,

  // Port B
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_dout,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [9:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  // The functional port A only writes and port B only reads. DLY must be
  // tied high on both ports, and no bit masking is used.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ==========================================================================
  // BIST_EN changes
  // ==========================================================================

  // The macro allows no access in the cycle before or after a change of
  // BIST_EN, and no timing arc checks it. A reset of the domain drops
  // BIST_EN at once and is exempt, because the lane's SRAM contents are
  // not used again before they are written.
  property quiet_around_bist_change(logic bist_en, logic men, logic bist_men);
    (bist_en != $past(bist_en)) |-> !men && !bist_men && !$past(men) && !$past(bist_men);
  endproperty

  a_bist_change_quiet: assert property (
    @(posedge a_clk) disable iff (!a_rst_n)
    quiet_around_bist_change(a_bist_en, a_men, a_bist_men)
  );

  b_bist_change_quiet: assert property (
    @(posedge b_clk) disable iff (!b_rst_n)
    quiet_around_bist_change(b_bist_en, b_men, b_bist_men)
  );

endmodule
