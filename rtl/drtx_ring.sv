// ============================================================================
// drtx_ring.sv  Ring shift segment, command check and response
// ============================================================================

module drtx_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_sel,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  output logic        execute,
  output logic        command_ok,
  output logic        command_write,
  output logic [6:0]  command_address,
  output logic [15:0] command_data,
  input  logic [15:0] response_data
);

  // ==========================================================================
  // CRC-8/SMBUS over bits 31 down to 8
  // ==========================================================================

  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Segment
  // ==========================================================================

  logic [31:0] segment;
  logic        sel_last;
  logic        respond;
  logic        check_failed;
  logic [31:0] response;
  logic [23:0] response_head;

  // The command executes at the first edge with ring_sel low
  assign execute         = sel_last & ~ring_sel;
  assign command_ok      = crc8(segment[31:8]) == segment[7:0];
  assign command_write   = segment[31];
  assign command_address = segment[30:24];
  assign command_data    = segment[23:8];

  assign response_head = {check_failed, segment[30:24], check_failed ? 16'h0000 : response_data};
  assign response      = {response_head, crc8(response_head)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_last     <= 1'b0;
      respond      <= 1'b0;
      check_failed <= 1'b0;
      segment      <= '0;
    end else begin
      sel_last <= ring_sel;
      respond  <= execute;

      if (execute) begin
        check_failed <= ~command_ok;
      end

      if (ring_sel) begin
        segment <= {segment[30:0], ring_sdi};
      end else if (respond) begin
        segment <= response;
      end
    end
  end

  assign ring_sdo = segment[31];

endmodule
