// ============================================================================
// drtx_counter_tb.sv  Discard counters read through the status transfer
// ============================================================================

module drtx_counter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import drtx_check_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real ADC_PERIOD   = 10.0;
  localparam real RING_PERIOD  = 40.0;
  localparam int  AGE_RING     = 16;
  localparam int  LOW_CARRY    = 65536;
  localparam int  OFFSETS      = 72;
  localparam int  SUB_PHASES   = 8;
  localparam int  AFTER_CARRY  = 64;
  localparam int  WRAP_LEAD    = 48;
  localparam int  WRAP_TRIALS  = 16;
  localparam int  HISTORY      = 256;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic adc_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic adc_rst_n  = 1'b0;
  logic ring_rst_n = 1'b0;
  real  ring_stretch = 0.0;

  initial begin : adc_clock
    #(3.3);
    forever begin
      adc_clk = ~adc_clk;
      #(ADC_PERIOD / 2.0);
    end
  end

  // A stretched high phase moves the ring clock against adc_clk. The
  // Interface Specification allows any clock to run slower for a cycle.
  initial begin : ring_clock
    #(1.7);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [1:0]       increment = 2'b00;
  logic [1:0][31:0] rtl_count;
  logic [1:0][31:0] stub_count;
  logic [1:0][31:0] src_count;
  logic [1:0][31:0] ring_count;
  logic [1:0]       ring_events;
  bit               use_stub = 1'b0;

  drtx_event_counter #(.WIDTH(32)) u_counter0 (
    .clk       (adc_clk),
    .rst_n     (adc_rst_n),
    .scan_en   (1'b0),
    .increment (increment[0]),
    .count     (rtl_count[0])
  );

  drtx_event_counter #(.WIDTH(32)) u_counter1 (
    .clk       (adc_clk),
    .rst_n     (adc_rst_n),
    .scan_en   (1'b0),
    .increment (increment[1]),
    .count     (rtl_count[1])
  );

  assign src_count = use_stub ? stub_count : rtl_count;

  drtx_status_transfer #(.EVENTS(2)) u_transfer (
    .src_clk    (adc_clk),
    .src_rst_n  (adc_rst_n),
    .src_count  (src_count),
    .src_events (2'b00),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .count      (ring_count),
    .events     (ring_events)
  );

  // Tearing stub for the failing demonstration: the high half takes the
  // carry one cycle after the low half wraps
  logic [1:0] stub_carry;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      stub_count <= '0;
      stub_carry <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        stub_carry[lane]        <= increment[lane] && stub_count[lane][15:0] == 16'hFFFF;
        stub_count[lane][15:0]  <= stub_count[lane][15:0] + 16'(increment[lane]);
        stub_count[lane][31:16] <= stub_count[lane][31:16] + 16'(stub_carry[lane]);
      end
    end
  end

  // ==========================================================================
  // Increment history
  // ==========================================================================

  // Events are counted at the adc_clk edge that samples the increment. A
  // deposit sets the count without events.
  longint  event_total [2] = '{0, 0};
  realtime event_time  [2][HISTORY];
  int      age_ring    = AGE_RING;

  always @(posedge adc_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (increment[lane] === 1'b1) begin
        event_time[lane][event_total[lane] % HISTORY] = $realtime;
        event_total[lane]++;
      end
    end
  end

  function automatic longint events_by(int lane, realtime limit);
    longint count;
    count = event_total[lane];
    while (count > 0 && event_total[lane] - count < HISTORY - 1 &&
           event_time[lane][(count - 1) % HISTORY] > limit)
      count--;
    return count;
  endfunction

  function automatic void clear_history(int lane, longint total);
    event_total[lane] = total;
    for (int index = 0; index < HISTORY; index++)
      event_time[lane][index] = -1.0;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Counter output steps by one at most per sample
  logic [1:0][31:0] last_count;
  bit               source_armed = 1'b0;

  always @(negedge adc_clk) begin
    if (source_armed) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rtl_count[lane] != last_count[lane] && rtl_count[lane] != last_count[lane] + 32'd1)
          fail($sformatf("counter %0d steps from 0x%08h to 0x%08h", lane, last_count[lane],
                         rtl_count[lane]));
      end
    end
    last_count = rtl_count;
  end

  // Every ring edge can execute a read of the low half, which latches the
  // high half from the same value (Interface Specification, section 7.3).
  // The read value must be one the counter held no more than AGE_RING ring
  // periods before the edge.
  bit          ring_armed   = 1'b0;
  int          reads        = 0;
  int          before_carry = 0;
  int          after_carry  = 0;
  logic [15:0] latched_high [2];

  always @(negedge ring_clk) begin
    realtime     executed;
    longint      least;
    longint      most;
    logic [15:0] low;
    logic [31:0] value;
    logic [31:0] span;

    executed = $realtime + RING_PERIOD / 2.0;
    if (ring_armed) begin
      if (ring_events !== 2'b00)
        fail($sformatf("events 0x%0h appear with none given", ring_events));
      for (int lane = 0; lane < 2; lane++) begin
        low                = ring_count[lane][15:0];
        latched_high[lane] = ring_count[lane][31:16];
        value              = {latched_high[lane], low};
        most               = events_by(lane, executed);
        least              = events_by(lane, executed - age_ring * RING_PERIOD);
        span               = value - 32'(least);
        if ($isunknown(ring_count[lane]) || longint'(span) > most - least)
          fail($sformatf("read %0d of counter %0d returns 0x%08h, held values 0x%08h to 0x%08h",
                         reads, lane, value, 32'(least), 32'(most)));

        // Reads whose window spans a carry of the low half
        if ((least >> 16) != (most >> 16)) begin
          if (latched_high[lane] == 16'(most >> 16))
            after_carry++;
          else
            before_carry++;
        end
      end
      reads++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic reset_units();
    ring_armed   = 1'b0;
    source_armed = 1'b0;
    @(negedge adc_clk);
    adc_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    increment  = 2'b00;
    clear_history(0, 0);
    clear_history(1, 0);
    repeat (4) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    repeat (4) @(negedge adc_clk);
    source_armed = 1'b1;
    repeat (AGE_RING + 4) @(negedge ring_clk);
    ring_armed = 1'b1;
  endtask

  // Increments on every other cycle, lane 1 starting a number of cycles
  // after lane 0
  task automatic count_through(longint total0, longint total1, int lead);
    longint issued [2];
    int     cycle;
    issued = '{0, 0};
    cycle  = 0;
    while (issued[0] < total0 || issued[1] < total1) begin
      @(negedge adc_clk);
      increment = 2'b00;
      if (cycle % 2 == 0 && issued[0] < total0) begin
        increment[0] = 1'b1;
        issued[0]++;
      end
      if (cycle >= lead && (cycle - lead) % 2 == 0 && issued[1] < total1) begin
        increment[1] = 1'b1;
        issued[1]++;
      end
      cycle++;
    end
    @(negedge adc_clk);
    increment = 2'b00;
  endtask

  // Ring side settles on the final counts
  task automatic expect_settled(longint total0, longint total1);
    repeat (AGE_RING + 1) @(negedge ring_clk);
    if (ring_count[0] !== 32'(total0) || ring_count[1] !== 32'(total1))
      fail($sformatf("counters settle at 0x%08h and 0x%08h, expected 0x%08h and 0x%08h",
                     ring_count[0], ring_count[1], 32'(total0), 32'(total1)));
    if (!use_stub && (rtl_count[0] !== 32'(total0) || rtl_count[1] !== 32'(total1)))
      fail($sformatf("counters hold 0x%08h and 0x%08h, expected 0x%08h and 0x%08h",
                     rtl_count[0], rtl_count[1], 32'(total0), 32'(total1)));
  endtask

  // ==========================================================================
  // Low-half carry
  // ==========================================================================

  // Each trial counts from reset through 0x0000FFFF to 0x00010000 and on.
  // The start moves by one adc_clk cycle per trial, and the ring clock by
  // an eighth of one, so the carry meets every cycle of the snapshot
  // handshake and every ring edge at each sub-cycle phase. Lane 1 carries
  // half the offsets later.
  task automatic low_carry_sweep(int trials);
    longint total;
    total = LOW_CARRY + AFTER_CARRY;
    for (int trial = 0; trial < trials; trial++) begin
      reset_units();
      ring_stretch = ADC_PERIOD / SUB_PHASES * (trial % SUB_PHASES);
      repeat (trial % OFFSETS) @(negedge adc_clk);
      count_through(total, total, OFFSETS / 2 + 1);
      expect_settled(total, total);
    end
  endtask

  // ==========================================================================
  // 32-bit wrap
  // ==========================================================================

  // The counters are deposited just below the wrap: 2^32 events cannot be
  // counted in a run. The deposit is a hierarchical force and release of
  // the count register in each counter, with no increment pending.
  logic [31:0] deposit;

  task automatic wrap_sweep(int trials);
    longint start;
    longint total;
    start   = 64'h1_0000_0000 - WRAP_LEAD;
    total   = WRAP_LEAD + AFTER_CARRY;
    deposit = 32'(start);
    for (int trial = 0; trial < trials; trial++) begin
      reset_units();
      ring_armed   = 1'b0;
      source_armed = 1'b0;
      @(negedge adc_clk);
      force u_counter0.count = deposit;
      force u_counter1.count = deposit;
      force stub_count = {deposit, deposit};
      @(negedge adc_clk);
      release u_counter0.count;
      release u_counter1.count;
      release stub_count;
      clear_history(0, start);
      clear_history(1, start);
      repeat (2) @(negedge adc_clk);
      source_armed = 1'b1;
      repeat (AGE_RING + 2) @(negedge ring_clk);
      ring_armed   = 1'b1;
      ring_stretch = ADC_PERIOD / SUB_PHASES * (trial % SUB_PHASES);
      repeat (trial) @(negedge adc_clk);
      count_through(total, total, 2 * trial + 1);
      expect_settled(start + total, start + total);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int    trials;
    string stub;

    trials = OFFSETS;
    stub   = "";
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("age_ring=%d", age_ring));
    void'($value$plusargs("stub=%s", stub));
    if (stub == "tear")
      use_stub = 1'b1;
    else if (stub != "")
      fail($sformatf("unknown stub %s", stub));
    $display("counter bench: %0d carry trials, %0d wrap trials, age bound %0d ring periods",
             trials, WRAP_TRIALS, age_ring);
    if (use_stub)
      $display("the transfer reads a tearing stub counter");

    low_carry_sweep(trials);
    $display("low-half carry: %0d reads, %0d across a carry, %0d before it and %0d after", reads,
             before_carry + after_carry, before_carry, after_carry);
    reads        = 0;
    before_carry = 0;
    after_carry  = 0;
    wrap_sweep(WRAP_TRIALS);
    $display("32-bit wrap: %0d reads, %0d across the wrap, %0d before it and %0d after", reads,
             before_carry + after_carry, before_carry, after_carry);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
