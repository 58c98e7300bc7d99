// ============================================================================
// drtx_regfile_tb.sv  Register file counter halves and high-half latch
// ============================================================================

module drtx_regfile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import drtx_check_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RING_PERIOD = 40.0;
  localparam real SAMPLE_NS   = 1.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int  RESET_EDGES = 4;
  localparam int  GAP_EDGES   = 3;
  localparam int  IDLE_EDGES  = 8;
  localparam int  SHIFT_EDGES = 32;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_ID       = 7'h00;
  localparam logic [6:0]  ADDR_UNMAPPED = 7'h18;
  localparam logic [6:0]  ADDR_LAST     = 7'h7F;
  localparam logic [15:0] CHIP_ID       = 16'hD7C1;

  // FRAMES0, FRAMES1, DISCARDS0, DISCARDS1 from 0x10, low half first
  localparam logic [6:0]  ADDR_COUNTERS = 7'h10;
  localparam int          COUNTERS      = 4;

  string counter_name [COUNTERS] = '{"FRAMES0", "FRAMES1", "DISCARDS0", "DISCARDS1"};

  function automatic logic [6:0] low_address(int counter);
    return ADDR_COUNTERS + 7'(2 * counter);
  endfunction

  function automatic logic [6:0] high_address(int counter);
    return ADDR_COUNTERS + 7'(2 * counter + 1);
  endfunction

  // ==========================================================================
  // Clock and unit
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(RING_PERIOD / 2.0) clk = ~clk;

  logic             execute         = 1'b0;
  logic             command_ok      = 1'b0;
  logic             command_write   = 1'b0;
  logic [6:0]       command_address = '0;
  logic [15:0]      command_data    = '0;
  logic [15:0]      response_data;
  logic [1:0]       lane_en;
  logic [6:0]       setpoint0;
  logic [6:0]       setpoint1;
  logic             config_written;
  logic             bist_request;
  logic [31:0]      count_value [COUNTERS] = '{default: '0};
  logic [1:0][31:0] frames_count;
  logic [1:0][31:0] discard_count;

  assign frames_count  = {count_value[1], count_value[0]};
  assign discard_count = {count_value[3], count_value[2]};

  drtx_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .execute         (execute),
    .command_ok      (command_ok),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .response_data   (response_data),
    .lane_en         (lane_en),
    .setpoint0       (setpoint0),
    .setpoint1       (setpoint1),
    .config_written  (config_written),
    .bist_request    (bist_request),
    .bist_status     (8'h00),
    .status          (4'h0),
    .frames_count    (frames_count),
    .discard_count   (discard_count),
    .flag_events     (6'h00)
  );

  // ==========================================================================
  // Expected latch contents
  // ==========================================================================

  logic [15:0] latched [COUNTERS] = '{default: '0};
  int          checks = 0;
  bit          run_done = 1'b0;

  function automatic int counter_at(logic [6:0] address);
    for (int counter = 0; counter < COUNTERS; counter++)
      if (address == low_address(counter) || address == high_address(counter))
        return counter;
    return -1;
  endfunction

  function automatic void expect_value(string what, logic [15:0] value, logic [15:0] expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s returns 0x%04h, expected 0x%04h", what, value, expected));
  endfunction

  // ==========================================================================
  // Ring commands
  // ==========================================================================

  // Commands are driven as the ring presents them. The segment holds the
  // command through the execute edge and the next one, where the response
  // is taken, and then holds the response, which reads as a valid read of
  // the same address (bit 31 is the failed-check flag).
  task automatic access(input bit write, input bit ok, input logic [6:0] address,
                        input logic [15:0] data, output logic [15:0] response);
    int counter;

    @(negedge clk);
    execute         = 1'b1;
    command_ok      = ok;
    command_write   = write;
    command_address = address;
    command_data    = data;
    counter         = counter_at(address);
    if (ok && !write && counter >= 0 && address == low_address(counter))
      latched[counter] = count_value[counter][31:16];

    @(negedge clk);
    execute = 1'b0;
    #(SAMPLE_NS);
    response = response_data;

    @(negedge clk);
    command_write = ~ok;
    command_ok    = 1'b1;
    command_data  = ok ? response : 16'h0000;
    repeat (GAP_EDGES - 1) @(negedge clk);
  endtask

  // Read with the value of the register map
  task automatic read_check(logic [6:0] address, string what);
    logic [15:0] response;
    logic [15:0] expected;
    int          counter;

    counter = counter_at(address);
    if (address == ADDR_ID)
      expected = CHIP_ID;
    else if (counter < 0)
      expected = 16'h0000;
    else if (address == low_address(counter))
      expected = count_value[counter][15:0];
    else
      expected = latched[counter];
    access(1'b0, 1'b1, address, 16'h0000, response);
    expect_value(what, response, expected);
  endtask

  task automatic idle(int edges);
    repeat (edges) @(negedge clk);
  endtask

  // Execute low while the segment shifts, the low half of a counter showing
  // as a read every fourth edge. The pattern comes from a fixed xorshift, so
  // every run is the same.
  logic [31:0] noise = 32'h1D87_2A5B;

  task automatic shift_traffic(int counter);
    for (int edge_index = 0; edge_index < SHIFT_EDGES; edge_index++) begin
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      @(negedge clk);
      command_ok      = noise[0];
      command_write   = noise[1];
      command_address = noise[8:2];
      command_data    = noise[31:16];
      if (edge_index % 4 == 0) begin
        command_ok      = 1'b1;
        command_write   = 1'b0;
        command_address = low_address(counter);
      end
    end
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst_n   = 1'b0;
    execute = 1'b0;
    latched = '{default: '0};
    idle(RESET_EDGES);
    rst_n = 1'b1;
    idle(2);
  endtask

  // ==========================================================================
  // High-half latch
  // ==========================================================================

  // A low-half read latches the high half, the count then carries into its
  // high half, and none of the traffic that follows may take the new high
  // half into the latch before the next low-half read.
  task automatic latch_hold(int counter);
    string       name;
    logic [15:0] response;
    logic [31:0] first;
    logic [31:0] second;

    name   = counter_name[counter];
    first  = {16'h2A00 + 16'(counter), 16'hFFFE - 16'(counter)};
    second = {first[31:16] + 16'h0001, 16'h0003 + 16'(counter)};

    for (int other = 0; other < COUNTERS; other++)
      if (other != counter)
        count_value[other] = {16'h5100 + 16'(other), 16'h0700 + 16'(other)};
    count_value[counter] = first;
    idle(2);

    read_check(low_address(counter), $sformatf("%s_LO read", name));

    @(negedge clk);
    count_value[counter] = second;
    for (int other = 0; other < COUNTERS; other++)
      if (other != counter)
        count_value[other] += 32'h0001_0001;

    // Idle with the read of the low half left in the segment
    @(negedge clk);
    command_ok      = 1'b1;
    command_write   = 1'b0;
    command_address = low_address(counter);
    idle(IDLE_EDGES);
    @(negedge clk);
    command_write = 1'b1;
    idle(IDLE_EDGES);

    // Write to the low half, which is read-only
    access(1'b1, 1'b1, low_address(counter), 16'hA5A5, response);
    expect_value($sformatf("%s_LO write", name), response, second[15:0]);

    // Commands whose check failed
    access(1'b0, 1'b0, low_address(counter), 16'h0000, response);
    access(1'b1, 1'b0, low_address(counter), 16'h5A5A, response);

    // Other registers
    read_check(ADDR_ID, "ID read");
    for (int other = 0; other < COUNTERS; other++) begin
      if (other != counter) begin
        read_check(high_address(other), $sformatf("%s_HI read", counter_name[other]));
        read_check(low_address(other), $sformatf("%s_LO read", counter_name[other]));
        read_check(high_address(other), $sformatf("%s_HI read", counter_name[other]));
      end
    end
    read_check(ADDR_UNMAPPED, "unmapped read");
    read_check(ADDR_LAST, "unmapped read");
    shift_traffic(counter);

    // Latched half, then a fresh pair
    access(1'b0, 1'b1, high_address(counter), 16'h0000, response);
    checks++;
    if (response === second[31:16])
      fail($sformatf("%s_HI read returns the new high half 0x%04h, latched 0x%04h", name,
                     response, first[31:16]));
    else if (response !== first[31:16])
      fail($sformatf("%s_HI read returns 0x%04h, latched 0x%04h", name, response,
                     first[31:16]));

    read_check(low_address(counter), $sformatf("%s_LO read", name));
    access(1'b0, 1'b1, high_address(counter), 16'h0000, response);
    expect_value($sformatf("%s_HI read after a fresh low-half read", name), response,
                 second[31:16]);
  endtask

  // ==========================================================================
  // Snapshot step around a low-half read
  // ==========================================================================

  // The count carries at a negative edge a number of edges after the one
  // that drives the read command, -1 being the edge before it. The pair read
  // must be either the count before the carry or the one after it.
  task automatic step_around_read(int counter, int delay);
    string       name;
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] held_count;
    logic [31:0] next_count;

    name       = counter_name[counter];
    held_count = {16'h3C00 + 16'(counter), 16'hFFFF};
    next_count = held_count + 32'd1;
    count_value[counter] = held_count;
    idle(2);

    fork
      begin
        idle(delay + 1);
        count_value[counter] = next_count;
      end
    join_none
    access(1'b0, 1'b1, low_address(counter), 16'h0000, low);
    idle(2);
    access(1'b0, 1'b1, high_address(counter), 16'h0000, high);

    checks++;
    if ({high, low} !== held_count && {high, low} !== next_count)
      fail($sformatf("%s pair with the carry at edge %0d is 0x%04h_%04h, held 0x%08h and 0x%08h",
                     name, delay, high, low, held_count, next_count));
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  task automatic reset_clears_latch();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count_value[counter] = {16'h6E00 + 16'(counter), 16'h0100};
      read_check(low_address(counter), $sformatf("%s_LO read", counter_name[counter]));
    end
    reset_unit();
    for (int counter = 0; counter < COUNTERS; counter++)
      read_check(high_address(counter), $sformatf("%s_HI read after reset", counter_name[counter]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    $display("%0d checks, %0d failed", checks, error_count);
    if (error_count == 0 && run_done && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  initial begin : main
    for (int counter = 0; counter < COUNTERS; counter++)
      count_value[counter] = {16'h4400 + 16'(counter), 16'h0044};
    reset_unit();

    // High halves read their reset value before any low-half read
    for (int counter = 0; counter < COUNTERS; counter++)
      read_check(high_address(counter), $sformatf("%s_HI read after reset", counter_name[counter]));

    for (int counter = 0; counter < COUNTERS; counter++) begin
      $display("%s: latch held through idle, write, failed-check and other traffic",
               counter_name[counter]);
      latch_hold(counter);
    end

    for (int counter = 0; counter < COUNTERS; counter++)
      for (int delay = -1; delay <= 2; delay++)
        step_around_read(counter, delay);

    reset_clears_latch();

    run_done = 1'b1;
    finish_run();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", $realtime));
    finish_run();
  end

endmodule
