// ============================================================================
// drtx_bist_engine.sv  March C- engine for one SRAM port
// ============================================================================

module drtx_bist_engine #(
  parameter string PORT = "A"
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush_request,
  input  logic              start,
  input  logic              lane_select,
  output logic              lane_flush,
  output logic              flush_ack,
  output logic              done,
  output logic              passed,
  output logic [1:0]        bist_en,
  output logic [1:0]        bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic [31:0]       bist_din,
  input  logic [1:0][127:0] bist_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [9:0] LAST_STEP    = 10'd1023;

  // ==========================================================================
  // Flush and start
  // ==========================================================================

  logic start_seen;
  logic start_last;
  logic start_pending;
  logic running;
  logic engine_clk;

  drtx_sync u_flush_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (flush_request),
    .sync_out (flush_ack)
  );

  drtx_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start),
    .sync_out (start_seen)
  );

  // The buffers stay empty until the engine stops, even if the ring drops
  // the request early after a ring reset.
  assign lane_flush = flush_ack | running;

  assign start_pending = start_seen ^ start_last;

  drtx_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start_pending | running),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ==========================================================================
  // March sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] settle;
  logic [2:0] element;
  logic [9:0] step;
  logic       second_op;
  logic       lane;
  logic       en_q;
  logic       men_q;
  logic       data_q;

  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_value;
  logic       advance;

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops    = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_read    = (element != 3'd0) & ~second_op;
  assign op_value   = second_op ? element[0] : (element == 3'd2) | (element == 3'd4);
  assign advance    = ~two_ops | second_op;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      running    <= 1'b0;
      start_last <= 1'b0;
      done       <= 1'b0;
      lane       <= 1'b0;
      settle     <= '0;
      element    <= '0;
      step       <= '0;
      second_op  <= 1'b0;
      en_q       <= 1'b0;
      men_q      <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      data_q     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pending) begin
            state      <= ENTER;
            running    <= 1'b1;
            start_last <= start_seen;
            lane       <= lane_select;
            settle     <= '0;
            element    <= '0;
            step       <= '0;
            second_op  <= 1'b0;
          end
        end

        // BIST_EN rises with memory enables low one cycle before and after
        ENTER: begin
          en_q   <= 1'b1;
          settle <= settle + 3'd1;
          if (settle == 3'd1) begin
            state <= MARCH;
          end
        end

        // A descending element walks the inverted step count, so one
        // incrementer serves both directions.
        MARCH: begin
          men_q     <= 1'b1;
          bist_wen  <= ~op_read;
          bist_ren  <= op_read;
          bist_addr <= descending ? ~step : step;
          data_q    <= op_value;
          second_op <= ~advance;

          if (advance) begin
            step <= step + 10'd1;
          end

          if (advance && step == LAST_STEP) begin
            if (element == LAST_ELEMENT) begin
              state  <= DRAIN;
              settle <= '0;
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        // BIST_EN falls between quiet cycles, then the last compare settles
        DRAIN: begin
          men_q    <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          settle   <= settle + 3'd1;
          if (settle == 3'd1) begin
            en_q <= 1'b0;
          end
          if (settle == 3'd4) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= start_last;
          end
        end
      endcase
    end
  end

  assign bist_en[0]  = running & en_q & ~lane;
  assign bist_en[1]  = running & en_q & lane;
  assign bist_men[0] = men_q & ~lane;
  assign bist_men[1] = men_q & lane;
  assign bist_din    = {32{data_q}};

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // Read data of an access issued at edge k is compared at edge k+3. Port A
  // registers its pair compares at k+2. Port B reads the capture registers
  // of the lane, which are loaded at k+2.
  localparam int EXPECT_STAGES = (PORT == "B") ? 3 : 2;

  logic [2:0]               check_pipe;
  logic [EXPECT_STAGES-1:0] expect_pipe;
  logic                     expected;
  logic                     mismatch;

  assign expected = expect_pipe[EXPECT_STAGES-1];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe  <= {check_pipe[1:0], (state == MARCH) & op_read};
      expect_pipe <= {expect_pipe[EXPECT_STAGES-2:0], op_value};
    end
  end

  if (PORT == "A") begin : g_port_a
    logic [1:0][63:0] pair_fail;

    // A_DOUT leaves about 1.5 ns of the cycle at the slow corner, so each
    // pair of bits is compared at its macro and registered before the
    // wide OR.
    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_fail <= '0;
      end else begin
        for (int l = 0; l < 2; l++) begin
          for (int p = 0; p < 64; p++) begin
            pair_fail[l][p] <= |(bist_rdata[l][2*p +: 2] ^ {2{expected}});
          end
        end
      end
    end

    assign mismatch = check_pipe[2] & (|pair_fail[lane]);
  end else begin : g_port_b
    assign mismatch = check_pipe[2] & (|(bist_rdata[lane] ^ {128{expected}}));
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else if (state == IDLE && start_pending) begin
      passed <= 1'b1;
    end else if (mismatch) begin
      passed <= 1'b0;
    end
  end

endmodule
