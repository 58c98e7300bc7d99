// ============================================================================
// drtx_event_counter.sv  Wide event counter with gated clock
// ============================================================================

module drtx_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int CHUNKS = WIDTH / 8;

  if (WIDTH % 8 != 0 || WIDTH < 16) begin : width_check
    $error("WIDTH must be a multiple of 8, at least 16");
  end

  // ==========================================================================
  // Chunk carries
  // ==========================================================================

  // A chunk that is all ones is flagged one cycle later. Increments never
  // come in consecutive cycles, so the flags are settled when needed and
  // the carry crosses a chunk without rippling.
  logic [CHUNKS-2:0] chunk_full;
  logic [CHUNKS-1:0] chunk_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_full <= '0;
    end else begin
      for (int chunk = 0; chunk < CHUNKS - 1; chunk++) begin
        chunk_full[chunk] <= &count[8*chunk +: 8];
      end
    end
  end

  assign chunk_carry[0] = 1'b1;

  for (genvar chunk = 1; chunk < CHUNKS; chunk++) begin : carries
    assign chunk_carry[chunk] = &chunk_full[chunk-1:0];
  end

  // ==========================================================================
  // Count
  // ==========================================================================

  logic gated_clk;

  drtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (increment),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        count[8*chunk +: 8] <= count[8*chunk +: 8] + {7'd0, chunk_carry[chunk]};
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic increment_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_seen <= 1'b0;
    end else begin
      increment_seen <= increment;
    end
  end

  increment_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    increment_seen |-> !increment
  );

endmodule
