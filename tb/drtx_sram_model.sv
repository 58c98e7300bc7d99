// ============================================================================
// drtx_sram_model.sv  Two-port 1024x32 SRAM macro model
// ============================================================================

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WORDS     = 1024;
  localparam int FAULT_BIT = 13;

  logic [31:0] memory [WORDS];
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] stuck_mask_a;
  logic [31:0] stuck_mask_b;
  logic [31:0] stuck_value_a;
  logic [31:0] stuck_value_b;
  logic [31:0] recovery_mask_b;
  logic [31:0] coupling_mask_b;
  logic [10:0] last_write_b;

  // ==========================================================================
  // Start state and faults
  // ==========================================================================

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Port A's read bit sticks at 1 and port B's at 0, so that each march
  // element with the opposite background sees it. B_descending is a write
  // recovery fault: a 0 written through port B does not replace a 1 when the
  // port's previous write went to the next higher address. Only descending
  // elements trigger it, and only the last element reads it back.
  // B_coupling is an idempotent coupling fault: a port B write that takes a
  // bit from 1 to 0 at address N sets that bit at address N+1. In March C-
  // only the descending r1,w0 element leaves it behind, for the final up(r0)
  // element to read.
  // +sram_lane=N limits a fault to the SRAMs of lane N.
  initial begin
    string fault;
    int    lane;
    bit    chosen;
    for (int index = 0; index < WORDS; index++)
      memory[index] = $urandom;
    read_a          = $urandom;
    read_b          = $urandom;
    stuck_mask_a    = '0;
    stuck_mask_b    = '0;
    stuck_value_a   = '0;
    stuck_value_b   = '0;
    recovery_mask_b = '0;
    coupling_mask_b = '0;
    last_write_b    = '1;
    fault           = "";
    chosen          = 1'b1;
    if ($value$plusargs("sram_lane=%d", lane))
      chosen = path_has($sformatf("%m"), $sformatf("u_lane%0d", lane));
    if (chosen && $value$plusargs("sram_fault=%s", fault)) begin
      if (fault == "A") begin
        stuck_mask_a  = 32'd1 << FAULT_BIT;
        stuck_value_a = 32'd1 << FAULT_BIT;
      end
      if (fault == "B")
        stuck_mask_b = 32'd1 << FAULT_BIT;
      if (fault == "B_descending")
        recovery_mask_b = 32'd1 << FAULT_BIT;
      if (fault == "B_coupling")
        coupling_mask_b = 32'd1 << FAULT_BIT;
    end
  end

  // ==========================================================================
  // Port muxes
  // ==========================================================================

  logic        clk_a;
  logic        men_a;
  logic        wen_a;
  logic        ren_a;
  logic [9:0]  addr_a;
  logic [31:0] din_a;
  logic [31:0] mask_a;
  logic        clk_b;
  logic        men_b;
  logic        wen_b;
  logic        ren_b;
  logic [9:0]  addr_b;
  logic [31:0] din_b;
  logic [31:0] mask_b;

  assign clk_a  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign men_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign wen_a  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign ren_a  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign addr_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din_a  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask_a = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign clk_b  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign men_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign wen_b  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign ren_b  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign addr_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign din_b  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign mask_b = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Read, write and write-through
  always @(posedge clk_a) begin
    logic [31:0] merged;
    merged = (memory[addr_a] & ~mask_a) | (din_a & mask_a);
    if (men_a && wen_a) begin
      memory[addr_a] <= merged;
      if (ren_a)
        read_a <= merged;
    end else if (men_a && ren_a) begin
      read_a <= memory[addr_a];
    end
  end

  always @(posedge clk_b) begin
    logic [31:0] merged;
    logic [31:0] kept;
    logic [31:0] falling;
    merged = (memory[addr_b] & ~mask_b) | (din_b & mask_b);
    if (men_b && wen_b) begin
      if (last_write_b == {1'b0, addr_b} + 11'd1) begin
        kept   = memory[addr_b] & ~merged & recovery_mask_b;
        merged = merged | kept;
      end
      falling = memory[addr_b] & ~merged & coupling_mask_b;
      if (falling != '0 && addr_b != 10'(WORDS - 1))
        memory[addr_b + 10'd1] <= memory[addr_b + 10'd1] | falling;
      memory[addr_b] <= merged;
      last_write_b   <= {1'b0, addr_b};
      if (ren_b)
        read_b <= merged;
    end else if (men_b && ren_b) begin
      read_b <= memory[addr_b];
    end
  end

  assign A_DOUT = (read_a & ~stuck_mask_a) | stuck_value_a;
  assign B_DOUT = (read_b & ~stuck_mask_b) | stuck_value_b;

endmodule
