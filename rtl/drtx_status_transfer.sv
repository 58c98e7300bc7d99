// ============================================================================
// drtx_status_transfer.sv  Counter and event snapshots into the ring
// ============================================================================

module drtx_status_transfer #(
  parameter int EVENTS = 2
) (
  input  logic                src_clk,
  input  logic                src_rst_n,
  input  logic [1:0][31:0]    src_count,
  input  logic [EVENTS-1:0]   src_events,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  output logic [1:0][31:0]    count,
  output logic [EVENTS-1:0]   events
);

  // ==========================================================================
  // Source side
  // ==========================================================================

  logic                request;
  logic                request_seen;
  logic                ack;
  logic [EVENTS-1:0]   accumulated;
  logic [1:0][31:0]    snap_count;
  logic [EVENTS-1:0]   snap_events;

  drtx_sync u_request_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Events wait in the accumulator until a request takes them
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      ack         <= 1'b0;
      accumulated <= '0;
      snap_count  <= '0;
      snap_events <= '0;
    end else if (request_seen != ack) begin
      ack         <= request_seen;
      accumulated <= '0;
      snap_count  <= src_count;
      snap_events <= accumulated | src_events;
    end else begin
      accumulated <= accumulated | src_events;
    end
  end

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic ack_seen;
  logic waiting;

  drtx_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // The first request after a ring reset is sent before anything is taken,
  // so a snapshot that was already handed over is never counted twice.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      count   <= '0;
      events  <= '0;
    end else if (!waiting) begin
      request <= ~request;
      waiting <= 1'b1;
      events  <= '0;
    end else if (ack_seen == request) begin
      request <= ~request;
      count   <= snap_count;
      events  <= snap_events;
    end else begin
      events <= '0;
    end
  end

endmodule
