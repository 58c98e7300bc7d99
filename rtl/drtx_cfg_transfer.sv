// ============================================================================
// drtx_cfg_transfer.sv  Configuration handshake into one data domain
// ============================================================================

module drtx_cfg_transfer #(
  parameter int WIDTH = 16
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] config_word,
  input  logic             config_written,
  output logic             current,
  output logic             dest_in_reset,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_config,
  output logic             dest_valid
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic             dest_active;
  logic             ack_seen;
  logic             request;
  logic             pending;
  logic             busy;
  logic             launch;
  logic [WIDTH-1:0] hold_data;
  logic             ack;

  drtx_sync u_dest_active_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (dest_rst_n),
    .sync_out (dest_active)
  );

  drtx_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  assign busy   = request ^ ack_seen;
  assign launch = (pending | config_written) & ~busy & dest_active;

  // While the destination is in reset its side of the handshake is cleared,
  // so the request is returned to 0 to match it and the word is sent again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else if (!dest_active) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else if (launch) begin
      request <= ~request;
      pending <= 1'b0;
    end else if (config_written) begin
      pending <= 1'b1;
    end
  end

  // Not reset, so a ring reset never changes a word while it is captured
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      hold_data <= config_word;
    end
  end

  assign current       = dest_active & ~pending & ~busy & ~config_written;
  assign dest_in_reset = ~dest_active;

  // ==========================================================================
  // Destination side
  // ==========================================================================

  logic request_seen;

  drtx_sync u_request_sync (
    .clk      (dest_clk),
    .rst_n    (dest_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // The acknowledge toggle is the last request taken
  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      ack         <= 1'b0;
      dest_config <= '0;
      dest_valid  <= 1'b0;
    end else if (request_seen != ack) begin
      ack         <= request_seen;
      dest_config <= hold_data;
      dest_valid  <= 1'b1;
    end
  end

endmodule
