// ============================================================================
// drtx_bist_control.sv  BIST sequencer, start check and results
// ============================================================================

module drtx_bist_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_request,
  input  logic [1:0] lane_en,
  input  logic       adc_current,
  input  logic       line_current,
  output logic [7:0] bist_status,
  output logic       flush_request,
  output logic       lane_select,
  output logic       start_a,
  output logic       start_b,
  input  logic       flush_ack_a,
  input  logic       flush_ack_b,
  input  logic       done_a,
  input  logic       done_b,
  input  logic       passed_a,
  input  logic       passed_b
);

  // ==========================================================================
  // Acknowledge synchronizers
  // ==========================================================================

  logic [1:0] flush_seen;
  logic [1:0] done_seen;

  drtx_sync #(.WIDTH(2)) u_flush_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({flush_ack_b, flush_ack_a}),
    .sync_out (flush_seen)
  );

  drtx_sync #(.WIDTH(2)) u_done_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({done_b, done_a}),
    .sync_out (done_seen)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    RUN,
    RELEASE
  } state_t;

  state_t     state;
  logic [1:0] run_index;
  logic       started;
  logic       done_flag;
  logic       pass_flag;
  logic       refused;
  logic [3:0] fails;

  logic       accept;
  logic       engine_b;
  logic       run_done;
  logic       run_passed;

  assign accept     = bist_request & (state == IDLE) & (lane_en == 2'b00) & adc_current & line_current;
  assign engine_b   = run_index[1];
  assign run_done   = engine_b ? (done_seen[1] == start_b) : (done_seen[0] == start_a);
  assign run_passed = engine_b ? passed_b : passed_a;

  // Runs in order: A on lane 0, A on lane 1, B on lane 0, B on lane 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      run_index     <= 2'd0;
      started       <= 1'b0;
      flush_request <= 1'b0;
      start_a       <= 1'b0;
      start_b       <= 1'b0;
      done_flag     <= 1'b0;
      pass_flag     <= 1'b0;
      refused       <= 1'b0;
      fails         <= 4'h0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state         <= FLUSH;
            flush_request <= 1'b1;
            done_flag     <= 1'b0;
            pass_flag     <= 1'b0;
            refused       <= 1'b0;
            fails         <= 4'h0;
          end
        end

        FLUSH: begin
          if (flush_seen == 2'b11) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (!started) begin
            started <= 1'b1;
            if (engine_b) begin
              start_b <= ~start_b;
            end else begin
              start_a <= ~start_a;
            end
          end else if (run_done) begin
            started          <= 1'b0;
            fails[run_index] <= ~run_passed;
            run_index        <= run_index + 2'd1;
            if (run_index == 2'd3) begin
              state         <= RELEASE;
              flush_request <= 1'b0;
            end
          end
        end

        RELEASE: begin
          if (flush_seen == 2'b00) begin
            state     <= IDLE;
            done_flag <= 1'b1;
            pass_flag <= (fails == 4'h0);
          end
        end
      endcase

      if (bist_request && !accept) begin
        refused <= 1'b1;
      end
    end
  end

  assign lane_select = run_index[0];
  assign bist_status = {fails, refused, pass_flag, done_flag, state != IDLE};

endmodule
