// ============================================================================
// drtx_tb.sv  Top-level testbench of drtx_chip
// ============================================================================

module drtx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import drtx_model_pkg::*;
  import drtx_check_pkg::*;

  // ==========================================================================
  // Timing rules
  // ==========================================================================

  // Registers of a domain first load at the third rising edge after its
  // reset pin rises, so ADC word 0 and the first ring shift are taken there.
  localparam int FIRST_ACTIVE_EDGE = 3;

  localparam int  RESET_RING_CYCLES   = 4;
  localparam int  RING_GAP_EDGES      = 4;
  localparam int  RESEND_RING         = 24;
  localparam int  SNAPSHOT_RING       = 16;
  localparam int  BIST_DATA_CYCLES    = 45000;
  localparam int  BIST_RING_CYCLES    = 100;
  localparam int  WINDOW_GROUPS       = 70;
  localparam real EDGE_GUARD_NS       = 0.3;
  localparam real HOLD_LIMIT_NS       = 150000.0;
  localparam real HOLD_GAP_NS         = 1000000.0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        adc_clk    = 1'b0;
  logic [23:0] adc_data   = '0;
  logic        adc_rst_n  = 1'b0;
  logic        line_clk   = 1'b0;
  logic        line_rst_n = 1'b0;
  logic        lane0_hold = 1'b0;
  logic        lane1_hold = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_sel   = 1'b0;
  logic        ring_sdi   = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  wire         lane0_clk;
  wire  [9:0]  lane0_data;
  wire         lane1_clk;
  wire  [9:0]  lane1_data;
  wire         ring_sdo;

  drtx_chip dut (
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_rst_n  (adc_rst_n),
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .lane0_clk  (lane0_clk),
    .lane0_data (lane0_data),
    .lane0_hold (lane0_hold),
    .lane1_clk  (lane1_clk),
    .lane1_data (lane1_data),
    .lane1_hold (lane1_hold),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sel   (ring_sel),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Lane receivers
  // ==========================================================================

  logic        armed        = 1'b0;
  logic [1:0]  gaps_allowed = 2'b00;
  logic [1:0]  steady       = 2'b00;
  int unsigned epoch        = 0;

  drtx_lane_monitor #(.LANE(0)) u_lane0 (
    .lane_clk       (lane0_clk),
    .lane_data      (lane0_data),
    .hold_pin       (lane0_hold),
    .adc_rst_n_pin  (adc_rst_n),
    .line_rst_n_pin (line_rst_n),
    .armed          (armed),
    .gaps_allowed   (gaps_allowed[0]),
    .steady         (steady[0]),
    .epoch          (epoch)
  );

  drtx_lane_monitor #(.LANE(1)) u_lane1 (
    .lane_clk       (lane1_clk),
    .lane_data      (lane1_data),
    .hold_pin       (lane1_hold),
    .adc_rst_n_pin  (adc_rst_n),
    .line_rst_n_pin (line_rst_n),
    .armed          (armed),
    .gaps_allowed   (gaps_allowed[1]),
    .steady         (steady[1]),
    .epoch          (epoch)
  );

  // Receiver results by lane
  function automatic int frames_good(int lane);
    return (lane == 0) ? u_lane0.frames_good : u_lane1.frames_good;
  endfunction

  function automatic int sync_count(int lane);
    return (lane == 0) ? u_lane0.sync_edges.size() : u_lane1.sync_edges.size();
  endfunction

  function automatic int last_sync_edge(int lane);
    return (lane == 0) ? u_lane0.last_sync_edge : u_lane1.last_sync_edge;
  endfunction

  function automatic int fresh_seq(int lane);
    return (lane == 0) ? u_lane0.fresh_seq : u_lane1.fresh_seq;
  endfunction

  function automatic bit fresh_disc(int lane);
    return (lane == 0) ? u_lane0.fresh_disc : u_lane1.fresh_disc;
  endfunction

  function automatic int gap_total(int lane);
    return (lane == 0) ? u_lane0.gap_total : u_lane1.gap_total;
  endfunction

  function automatic int lane_edge(int lane);
    return (lane == 0) ? u_lane0.edge_count : u_lane1.edge_count;
  endfunction

  function automatic realtime last_sync_time(int lane);
    return (lane == 0) ? u_lane0.last_sync_time : u_lane1.last_sync_time;
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name   = "workload";
  int      seed        = 1;
  real     period_ns   = 10.0;
  real     adc_period  = 10.0;
  real     line_period = 10.0;
  real     ring_period = 40.0;
  real     adc_phase   = 0.0;
  real     line_phase  = 3.1;
  real     ring_phase  = 1.7;
  real     adc_period_next  = 10.0;
  real     ring_period_next = 40.0;
  real     watchdog_ns = 500000.0;
  bit      clocks_ready = 1'b0;
  bit      run_done     = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed at absolute times, so that a few ppm of offset do not
  // round away at 1 ps resolution. A new period takes effect at a rising
  // edge, which becomes the phase reference.
  initial begin : adc_clock
    longint half_cycles;
    half_cycles = 0;
    wait (clocks_ready);
    forever begin
      #(adc_phase + half_cycles * adc_period / 2.0 - $realtime);
      adc_clk = ~adc_clk;
      half_cycles++;
      if (adc_clk && adc_period_next != adc_period) begin
        adc_phase   = $realtime;
        adc_period  = adc_period_next;
        half_cycles = 1;
      end
    end
  end

  initial begin : line_clock
    longint half_cycles;
    half_cycles = 0;
    wait (clocks_ready);
    forever begin
      #(line_phase + half_cycles * line_period / 2.0 - $realtime);
      line_clk = ~line_clk;
      half_cycles++;
    end
  end

  initial begin : ring_clock
    longint half_cycles;
    half_cycles = 0;
    wait (clocks_ready);
    forever begin
      #(ring_phase + half_cycles * ring_period / 2.0 - $realtime);
      ring_clk = ~ring_clk;
      half_cycles++;
      if (ring_clk && ring_period_next != ring_period) begin
        ring_phase  = $realtime;
        ring_period = ring_period_next;
        half_cycles = 1;
      end
    end
  end

  // Period change at the next rising edge
  task automatic set_adc_period(real period);
    adc_period_next = period;
    @(posedge adc_clk);
    #(0.001);
  endtask

  task automatic set_ring_period(real period);
    ring_period_next = period;
    @(posedge ring_clk);
    #(0.001);
  endtask

  function automatic bit near_clock_edge(realtime when, real phase, real period);
    real half;
    real position;
    real fraction;
    half     = period / 2.0;
    position = (when - phase) / half;
    fraction = position - $floor(position);
    return (fraction * half < EDGE_GUARD_NS) || ((1.0 - fraction) * half < EDGE_GUARD_NS);
  endfunction

  function automatic bit near_edge(realtime when);
    return near_clock_edge(when, adc_phase, adc_period) ||
           near_clock_edge(when, line_phase, line_period) ||
           near_clock_edge(when, ring_phase, ring_period);
  endfunction

  // Pin changes keep clear of every clock edge
  task automatic wait_quiet(realtime length);
    while (near_edge($realtime) || near_edge($realtime + length))
      #(0.1);
  endtask

  task automatic wait_line_edges(int count);
    repeat (count) @(posedge line_clk);
  endtask

  task automatic wait_ring_edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // ADC stimulus and model
  // ==========================================================================

  typedef enum int {SOURCE_RANDOM, SOURCE_NOISE, SOURCE_GOLDEN, SOURCE_LEVELS} source_t;

  localparam int TONES = 12;

  source_t     adc_source      = SOURCE_RANDOM;
  int          adc_high_edges  = 0;
  longint      noise_sample    = 0;
  real         tone_step  [TONES];
  real         tone_phase [TONES];
  real         tone_level      = 300.0;
  logic [23:0] golden_adc [4096];

  function automatic logic [11:0] noise_value();
    real value;
    value = 0.0;
    for (int tone = 0; tone < TONES; tone++)
      value += tone_level * $cos(tone_step[tone] * noise_sample + tone_phase[tone]);
    noise_sample++;
    if (value > 2047.0)
      value = 2047.0;
    if (value < -2048.0)
      value = -2048.0;
    return 12'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // Tones across 5 to 85 MHz
  function automatic void setup_noise();
    real sample_rate_mhz;
    real frequency_mhz;
    sample_rate_mhz = 2000.0 / adc_period;
    for (int tone = 0; tone < TONES; tone++) begin
      frequency_mhz    = 5.0 + 80.0 * ($urandom_range(0, 9999) / 10000.0);
      tone_step[tone]  = 2.0 * 3.14159265358979 * frequency_mhz / sample_rate_mhz;
      tone_phase[tone] = 2.0 * 3.14159265358979 * ($urandom_range(0, 9999) / 10000.0);
    end
  endfunction

  // Amplitude levels, each held for six blocks so that both lanes see three
  // whole blocks of it. Level 0 aims every Q at a rounding step, where an
  // error of a few units in the filter sum shows as one mantissa LSB.
  localparam int LEVEL_WORDS      = 96;
  localparam int AMPLITUDE_LEVELS = 6;
  localparam int LEVEL_LIMIT [AMPLITUDE_LEVELS] = '{24, 24, 48, 120, 400, 2048};

  function automatic logic [23:0] level_word(int upcoming);
    int level;
    int limit;
    int sample_i;
    int sample_q;
    int value_q;
    level    = (upcoming / LEVEL_WORDS) % AMPLITUDE_LEVELS;
    limit    = LEVEL_LIMIT[level];
    sample_i = $urandom_range(0, 2 * limit - 1) - limit;
    sample_q = $urandom_range(0, 2 * limit - 1) - limit;
    if (level == 0 && upcoming == model_words) begin
      value_q  = rounding_edge_q(limit, 1'($urandom_range(0, 1)));
      sample_q = (upcoming % 2 == 0) ? -value_q : value_q;
    end
    return {12'(sample_q), 12'(sample_i)};
  endfunction

  function automatic logic [23:0] next_adc_word();
    int          upcoming;
    logic [11:0] earlier;
    logic [11:0] later;
    upcoming = adc_high_edges + 1 - FIRST_ACTIVE_EDGE;
    case (adc_source)
      SOURCE_LEVELS:
        return level_word(upcoming < 0 ? 0 : upcoming);
      SOURCE_NOISE: begin
        earlier = noise_value();
        later   = noise_value();
        return {later, earlier};
      end
      SOURCE_GOLDEN:
        return (adc_rst_n && upcoming >= 0 && upcoming < 4096) ? golden_adc[upcoming] : 24'd0;
      default:
        return 24'($urandom);
    endcase
  endfunction

  always @(negedge adc_clk)
    adc_data = next_adc_word();

  always @(posedge adc_clk) begin
    if (adc_rst_n === 1'b1)
      adc_high_edges++;
    else
      adc_high_edges = 0;
    if (adc_high_edges >= FIRST_ACTIVE_EDGE)
      model_push(adc_data, longint'($realtime * 1000.0));
  end

  // Model epoch for the receivers
  always @(posedge adc_clk)
    epoch = model_epoch;

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam realtime LATER = 1.0e15;

  int          discards_expected [2] = '{0, 0};
  realtime     adc_release_time  = 0.0;
  realtime     line_release_time = 0.0;

  task automatic assert_resets(bit adc, bit line, bit ring);
    if (adc) begin
      relax_flag_events(FLAG_OVERFLOW0);
      relax_flag_events(FLAG_OVERFLOW1);
    end
    if (line) begin
      relax_flag_events(FLAG_HOLD0);
      relax_flag_events(FLAG_HOLD1);
      relax_flag_events(FLAG_BUFFER0);
      relax_flag_events(FLAG_BUFFER1);
    end
    if (adc) begin
      adc_rst_n = 1'b0;
      model_reset();
      discards_expected = '{0, 0};
    end
    if (line)
      line_rst_n = 1'b0;
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_reset_registers();
    end
    if (adc || line) begin
      flag_event(FLAG_BUFFER0, $realtime, LATER, 1'b1);
      flag_event(FLAG_BUFFER1, $realtime, LATER, 1'b1);
    end
  endtask

  task automatic release_resets(bit adc, bit line, bit ring);
    if (adc) begin
      adc_rst_n        = 1'b1;
      adc_release_time = $realtime;
    end
    if (line) begin
      line_rst_n        = 1'b1;
      line_release_time = $realtime;
    end
    if (ring)
      ring_rst_n = 1'b1;
    settle_flag_events($realtime + 2000.0);
  endtask

  // Reset pulse of exact length
  task automatic pulse_resets(bit adc, bit line, bit ring, realtime length);
    wait_quiet(length);
    assert_resets(adc, line, ring);
    #(length);
    release_resets(adc, line, ring);
  endtask

  // ==========================================================================
  // Flags
  // ==========================================================================

  // Each flag event waits here until FLAGS reports it, with the earliest time
  // at which FLAGS may show it and the time by which it must. The events
  // share one queue because Verilator 5.046 loses push_back on an element of
  // an array of queues inside a function.
  typedef struct {
    int      index;
    realtime early;
    realtime late;
    bit      must;
  } flag_record_t;

  flag_record_t flag_records [$];
  logic         hold_sampled [2] = '{1'b0, 1'b0};

  function automatic void flag_event(int index, realtime early, realtime late, bit must);
    flag_record_t record;
    record.index = index;
    record.early = early;
    record.late  = late;
    record.must  = must;
    flag_records.push_back(record);
  endfunction

  function automatic void settle_flag_events(realtime late);
    foreach (flag_records[position]) begin
      if (flag_records[position].late == LATER)
        flag_records[position].late = late;
    end
  endfunction

  // Events just before a reset of their domain
  function automatic void relax_flag_events(int index);
    foreach (flag_records[position]) begin
      if (flag_records[position].index == index &&
          flag_records[position].late >= $realtime - 3 * ring_period)
        flag_records[position].must = 1'b0;
    end
  endfunction

  function automatic void clear_flag_events();
    flag_records.delete();
  endfunction

  // Hold events
  always @(posedge line_clk) begin
    logic seen0;
    logic seen1;
    seen0 = lane0_hold && line_rst_n;
    seen1 = lane1_hold && line_rst_n;
    if (seen0 && !hold_sampled[0])
      flag_event(FLAG_HOLD0, $realtime, $realtime + 4 * line_period, 1'b1);
    if (seen1 && !hold_sampled[1])
      flag_event(FLAG_HOLD1, $realtime, $realtime + 4 * line_period, 1'b1);
    hold_sampled[0] = seen0;
    hold_sampled[1] = seen1;
  end

  function automatic void check_flags(logic [15:0] value, realtime executed);
    realtime window;
    int      due;
    int      possible;
    int      single;

    window = SNAPSHOT_RING * ring_period + 10 * line_period;
    if (value[15:7] != 0)
      fail($sformatf("FLAGS unused bits set: 0x%04h", value));
    for (int index = 0; index < 7; index++) begin
      due      = 0;
      possible = 0;
      single   = -1;
      foreach (flag_records[position]) begin
        if (flag_records[position].index == index) begin
          if (flag_records[position].early <= executed) begin
            possible++;
            single = position;
          end
          if (flag_records[position].must && flag_records[position].late + window <= executed)
            due++;
        end
      end
      if (value[index] && possible == 0)
        fail($sformatf("FLAGS bit %0d set with no event (0x%04h)", index, value));
      if (!value[index] && due > 0)
        fail($sformatf("FLAGS bit %0d lost an event (0x%04h)", index, value));

      // Reported events
      if (value[index] && due == 0 && possible == 1) begin
        flag_records.delete(single);
      end else begin
        for (int position = flag_records.size() - 1; position >= 0; position--) begin
          if (flag_records[position].index == index) begin
            if (flag_records[position].late + window <= executed &&
                (value[index] || !flag_records[position].must))
              flag_records.delete(position);
            else if (value[index] && flag_records[position].early <= executed)
              flag_records[position].must = 1'b0;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef enum int {RING_ACCESS, RING_SHIFT} ring_mode_t;

  localparam logic [31:0] FILLER        = ring_command(1'b0, REG_ID, 16'h0000);
  localparam logic [31:0] FILLER_REPLY  = ring_response(1'b0, REG_ID, CHIP_ID);
  localparam logic [31:0] READ_LANE_EN  = ring_command(1'b0, REG_LANE_EN, 16'h0000);
  localparam logic [31:0] LANE_EN_REPLY = ring_response(1'b0, REG_LANE_EN, 16'h0000);
  localparam logic [31:0] READ_FLAGS    = ring_command(1'b0, REG_FLAGS, 16'h0000);

  ring_mode_t  ring_mode      = RING_ACCESS;
  bit          ring_pending   = 1'b0;
  bit          ring_write     = 1'b0;
  logic [6:0]  ring_address   = '0;
  logic [15:0] ring_data      = '0;
  logic [31:0] ring_corrupt   = '0;
  logic [31:0] ring_raw       = '0;
  logic [31:0] ring_reply     = '0;
  realtime     ring_exec_time = 0.0;
  bit          filler_pending = 1'b0;
  event        ring_executed;

  function automatic void ring_reset_registers();
    filler_pending = 1'b0;
    clear_flag_events();
    flag_event(FLAG_RING, $realtime, LATER, 1'b1);
  endfunction

  // One process drives the ring. An access shifts its command in and then a
  // read of ID that brings the response out, so every access costs two
  // shifts. A raw request is one shift.
  initial begin : ring_host
    logic [31:0] command;
    logic [31:0] shifted;
    logic [31:0] response;
    realtime     executed;
    int          shifts;

    forever begin
      wait (ring_pending);
      command  = (ring_mode == RING_SHIFT) ? ring_raw :
                 ring_command(ring_write, ring_address, ring_data) ^ ring_corrupt;
      shifts   = (ring_mode == RING_SHIFT) ? 1 : 2;
      executed = 0.0;
      for (int shift = 0; shift < shifts; shift++) begin

        // Shift, then execute
        for (int index = 31; index >= 0; index--) begin
          @(negedge ring_clk);
          shifted[index] = ring_sdo;
          ring_sel       = 1'b1;
          ring_sdi       = command[index];
        end
        @(negedge ring_clk);
        ring_sel = 1'b0;
        ring_sdi = 1'b0;
        @(posedge ring_clk);
        if (shift == 0) begin
          executed = $realtime;
          -> ring_executed;
        end
        repeat (RING_GAP_EDGES - 1)
          @(posedge ring_clk);

        if (shift == 0 && ring_mode == RING_ACCESS) begin
          if (filler_pending && shifted !== FILLER_REPLY)
            fail($sformatf("ring response to the ID read is 0x%08h", shifted));
          command = FILLER;
        end
        response = shifted;
      end

      if ($isunknown(response))
        fail($sformatf("ring response is unknown: %b", response));
      else if (response[7:0] !== crc8_bits(response[31:8]))
        fail($sformatf("ring response 0x%08h has a bad check", response));
      if (ring_mode == RING_ACCESS) begin
        filler_pending = 1'b1;
        if (response[30:24] !== ring_address)
          fail($sformatf("ring response address 0x%02h, command 0x%02h", response[30:24],
                         ring_address));
        if (ring_address == REG_FLAGS && !ring_write && ring_corrupt == '0 && !response[31])
          check_flags(response[23:8], executed);
      end
      ring_reply     = response;
      ring_exec_time = executed;
      ring_pending   = 1'b0;
    end
  end

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                             input logic [31:0] corrupt, output logic [31:0] response,
                             output realtime executed);
    ring_mode    = RING_ACCESS;
    ring_write   = write;
    ring_address = address;
    ring_data    = data;
    ring_corrupt = corrupt;
    ring_pending = 1'b1;
    wait (!ring_pending);
    response = ring_reply;
    executed = ring_exec_time;
  endtask

  task automatic ring_shift(input logic [31:0] command, output logic [31:0] response);
    ring_mode    = RING_SHIFT;
    ring_raw     = command;
    ring_pending = 1'b1;
    wait (!ring_pending);
    response = ring_reply;
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value,
                          output realtime executed);
    logic [31:0] response;
    ring_access(1'b0, address, 16'h0000, '0, response, executed);
    if (response[31])
      fail($sformatf("read of 0x%02h flagged as a failed check", address));
    value = response[23:8];
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data,
                           input logic [15:0] expected);
    logic [31:0] response;
    realtime     executed;
    ring_access(1'b1, address, data, '0, response, executed);
    if (response[31])
      fail($sformatf("write of 0x%02h flagged as a failed check", address));
    if (response[23:8] !== expected)
      fail($sformatf("write of 0x%04h to 0x%02h returns 0x%04h, expected 0x%04h", data,
                     address, response[23:8], expected));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    realtime     executed;
    reg_read(address, value, executed);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, value, expected));
  endtask

  task automatic read_flags();
    logic [15:0] value;
    realtime     executed;
    reg_read(REG_FLAGS, value, executed);
  endtask

  task automatic configure(int setpoint0, int setpoint1, logic [1:0] lanes);
    reg_write(REG_SETPOINT0, 16'(setpoint0), clamp_setpoint(16'(setpoint0)));
    reg_write(REG_SETPOINT1, 16'(setpoint1), clamp_setpoint(16'(setpoint1)));
    reg_write(REG_LANE_EN, {14'd0, lanes}, {14'd0, lanes});
  endtask

  // Counters against the pins
  task automatic check_counters(int lane);
    logic [15:0] low;
    logic [15:0] high;
    realtime     executed;
    realtime     ignored;
    int          value;
    int          least;
    int          most;
    logic [6:0]  base;

    base = (lane == 0) ? REG_FRAMES0_LO : REG_FRAMES1_LO;
    reg_read(base, low, executed);
    reg_read(base + 7'd1, high, ignored);
    value = int'({high, low});
    if (lane == 0) begin
      least = u_lane0.committed_before(executed - SNAPSHOT_RING * ring_period - 8 * line_period, 0);
      most  = u_lane0.committed_before(executed, 1);
    end else begin
      least = u_lane1.committed_before(executed - SNAPSHOT_RING * ring_period - 8 * line_period, 0);
      most  = u_lane1.committed_before(executed, 1);
    end
    if (value < least || value > most)
      fail($sformatf("FRAMES%0d reads %0d, the lane committed %0d to %0d", lane, value, least,
                     most));

    base = (lane == 0) ? REG_DISCARDS0_LO : REG_DISCARDS1_LO;
    reg_read(base, low, executed);
    reg_read(base + 7'd1, high, ignored);
    value = int'({high, low});
    if (value != discards_expected[lane])
      fail($sformatf("DISCARDS%0d reads %0d, expected %0d", lane, value,
                     discards_expected[lane]));
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic wait_good_frames(int lane, int count, realtime timeout);
    int      target;
    realtime deadline;
    target   = frames_good(lane) + count;
    deadline = $realtime + timeout;
    while (frames_good(lane) < target && $realtime < deadline)
      @(posedge line_clk);
    if (frames_good(lane) < target)
      fail($sformatf("lane %0d sent %0d of %0d frames in %0.0f ns", lane,
                     count - (target - frames_good(lane)), count, timeout));
  endtask

  // Next SYNC of a lane
  task automatic wait_sync(int lane, output int start, input realtime timeout);
    int      count;
    realtime deadline;
    count    = sync_count(lane);
    deadline = $realtime + timeout;
    while (sync_count(lane) == count && $realtime < deadline)
      @(negedge line_clk);
    if (sync_count(lane) == count)
      fail($sformatf("lane %0d sent no SYNC in %0.0f ns", lane, timeout));
    start = last_sync_edge(lane);
  endtask

  task automatic wait_fresh(int lane, realtime timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while (fresh_seq(lane) < 0 && $realtime < deadline)
      @(posedge line_clk);
    if (fresh_seq(lane) < 0)
      fail($sformatf("lane %0d sent no frame in %0.0f ns", lane, timeout));
    else if (!fresh_disc(lane))
      fail($sformatf("lane %0d frame %0d after a flush lacks the discontinuity flag", lane,
                     fresh_seq(lane)));
  endtask

  // Idle lane
  task automatic expect_silence(int lane, realtime length);
    int count;
    count = sync_count(lane);
    #(length);
    if (sync_count(lane) != count)
      fail($sformatf("lane %0d sent %0d frames while it should be idle", lane,
                     sync_count(lane) - count));
  endtask

  task automatic set_hold(int lane, logic value);
    if (lane == 0)
      lane0_hold = value;
    else
      lane1_hold = value;
  endtask

  // Hold over a run of edges
  task automatic hold_edges(int lane, int start, int width);
    while (lane_edge(lane) < start - 1)
      @(negedge line_clk);
    set_hold(lane, 1'b1);
    while (lane_edge(lane) < start + width - 1)
      @(negedge line_clk);
    set_hold(lane, 1'b0);
  endtask

  // Hold from a word of the next frame
  task automatic hold_at_word(int lane, int word, realtime length, realtime timeout);
    int      start;
    realtime started;
    realtime finish;
    wait_sync(lane, start, timeout);
    while (lane_edge(lane) < start + word - 1)
      @(negedge line_clk);
    set_hold(lane, 1'b1);
    started = $realtime;
    finish  = started + length;
    while ($realtime + line_period <= finish)
      @(negedge line_clk);
    set_hold(lane, 1'b0);
    $display("lane %0d held for %0.3f us from frame word %0d", lane, ($realtime - started) / 1000.0,
             word);
  endtask

  function automatic realtime group_time();
    return 256.0 * adc_period;
  endfunction

  // First group starting after a time
  function automatic int group_after(realtime when);
    int seq;
    seq = 0;
    while (group_start_ps(seq) >= 0 && group_start_ps(seq) < longint'(when * 1000.0))
      seq++;
    return seq;
  endfunction

  // The group boundary trails the group's first ADC word by a pipeline
  // latency that the specification leaves open, so any latency up to half a
  // group is accepted for the first group after a line reset.
  localparam int BOUNDARY_LATENCY = 128;

  task automatic check_restart_group(int lane);
    int earliest;
    int latest;
    earliest = group_after(line_release_time - (BOUNDARY_LATENCY + 19) * adc_period);
    latest   = group_after(line_release_time + adc_period);
    if (fresh_seq(lane) < earliest || fresh_seq(lane) > latest)
      fail($sformatf("lane %0d restarts at group %0d after a line reset, expected %0d to %0d",
                     lane, fresh_seq(lane), earliest, latest));
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // Resets low from time 0
  task automatic power_up(realtime length);
    assert_resets(1'b1, 1'b1, 1'b1);
    #(1.0);
    armed = 1'b1;
    #(ring_phase + length - $realtime);
    wait_quiet(0.0);
    release_resets(1'b1, 1'b1, 1'b1);

    // Power-up buffer flags are optional
    foreach (flag_records[position]) begin
      if (flag_records[position].index != FLAG_RING)
        flag_records[position].must = 1'b0;
    end

    wait_ring_edges(FIRST_ACTIVE_EDGE + 1);
    expect_register(REG_ID, CHIP_ID);
    read_flags();
  endtask

  // Traffic on both lanes
  task automatic start_traffic(int setpoint0, int setpoint1);
    configure(setpoint0, setpoint1, 2'b11);
    wait_good_frames(0, 3, 20 * group_time());
    wait_good_frames(1, 3, 20 * group_time());
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // A full turn of the write pointer (4096 words) and a few groups more
  localparam int WRAP_GROUPS = 4096 / STORED_WORDS + 3;

  function automatic int lane_groups(int lane);
    if (lane == 0)
      return u_lane0.good_seq[u_lane0.good_seq.size() - 1] - u_lane0.good_seq[0] + 1;
    return u_lane1.good_seq[u_lane1.good_seq.size() - 1] - u_lane1.good_seq[0] + 1;
  endfunction

  task automatic run_workload();
    int      start0;
    int      start1;
    realtime open0;
    realtime open1;
    realtime length;
    int      count0;
    int      count1;
    real     payload_mbps;
    string   figure;
    string   full;

    adc_source = SOURCE_LEVELS;
    power_up(RESET_RING_CYCLES * ring_period);
    start_traffic(66, 66);
    read_flags();

    // Window per lane
    length = WINDOW_GROUPS * group_time();
    wait_sync(0, start0, 4 * group_time());
    open0 = u_lane0.last_sync_time - 0.5 * group_time();
    wait_sync(1, start1, 4 * group_time());
    open1 = u_lane1.last_sync_time - 0.5 * group_time();
    $display("FIGURE workload_start_ns %0.0f", open0);
    #((open0 > open1 ? open0 : open1) + length - $realtime);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    #(FRAME_WORDS * line_period + 10 * line_period);

    // Throughput figure
    count0       = u_lane0.good_frames_between(open0, open0 + length);
    count1       = u_lane1.good_frames_between(open1, open1 + length);
    payload_mbps = 2080.0 * (count0 + count1) / (length / 1000.0);
    figure       = $sformatf("%0.1f", payload_mbps);
    full         = $sformatf("%0.1f", 2.0 * 2080.0 / (group_time() / 1000.0));
    $display("FIGURE payload_mbps %s", figure);
    if (count0 != WINDOW_GROUPS || count1 != WINDOW_GROUPS)
      fail($sformatf("window holds %0d and %0d frames, expected %0d each", count0, count1,
                     WINDOW_GROUPS));
    if (figure != full)
      fail($sformatf("payload is %s Mb/s, expected %s", figure, full));

    check_counters(0);
    check_counters(1);
    read_flags();
    expect_register(REG_STATUS, 16'h0003);

    // The window must take each lane past a full turn of its write pointer
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_groups(lane) < WRAP_GROUPS)
        fail($sformatf("lane %0d sent %0d groups since reset, short of the %0d of a pointer turn",
                       lane, lane_groups(lane), WRAP_GROUPS));
    end
  endtask

  // ==========================================================================
  // Run: virus
  // ==========================================================================

  localparam int VIRUS_GROUPS = 10;

  task automatic run_virus();
    realtime open;
    realtime close;
    int      start;
    int      frames [2];
    int      groups;
    int      previous;
    int      first  [2];
    int      last   [2];
    real     write_pct;
    real     read_pct;

    adc_source = SOURCE_NOISE;
    power_up(RESET_RING_CYCLES * ring_period);
    start_traffic(66, 66);
    steady = 2'b11;

    // Buffers filled by a hold
    wait_sync(0, start, 4 * group_time());
    wait_quiet(0.0);
    lane0_hold = 1'b1;
    lane1_hold = 1'b1;
    #(5 * group_time());
    wait_quiet(0.0);
    lane0_hold = 1'b0;
    lane1_hold = 1'b0;
    wait_good_frames(0, 3, 4 * group_time());
    wait_good_frames(1, 3, 4 * group_time());

    open = $realtime;
    $display("FIGURE virus_start_ns %0.0f", open);
    #(VIRUS_GROUPS * group_time());
    close = $realtime;
    $display("FIGURE virus_end_ns %0.0f", close);

    // Back-to-back frames
    for (int lane = 0; lane < 2; lane++) begin
      frames[lane] = 0;
      previous     = -1;
      first[lane]  = -1;
      last[lane]   = -1;
      for (int index = 0; index < sync_count(lane); index++) begin
        realtime when;
        int      edge_number;
        when        = (lane == 0) ? u_lane0.sync_times[index] : u_lane1.sync_times[index];
        edge_number = (lane == 0) ? u_lane0.sync_edges[index] : u_lane1.sync_edges[index];
        if (when >= open && when < close) begin
          if (previous >= 0 && edge_number - previous != SYNC_SPACING)
            fail($sformatf("lane %0d frames %0d words apart in the virus window", lane,
                           edge_number - previous));
          frames[lane]++;
          previous = edge_number;
          if (first[lane] < 0)
            first[lane] = edge_number;
          last[lane] = edge_number;
        end
      end
    end

    // Groups written in the window
    groups = group_after(close) - group_after(open);
    check_counters(0);
    check_counters(1);

    // Access rates per port
    write_pct = 100.0 * groups * STORED_WORDS / (VIRUS_GROUPS * 256.0);
    read_pct  = 100.0 * STORED_WORDS * (frames[0] + frames[1] - 2) /
                (last[0] - first[0] + last[1] - first[1]);
    $display("FIGURE virus_sram_write_pct %0.1f", write_pct);
    $display("FIGURE virus_sram_read_pct %0.1f", read_pct);
    if (frames[0] < 10 || frames[1] < 10)
      fail($sformatf("virus window holds only %0d and %0d frames", frames[0], frames[1]));
  endtask

  // ==========================================================================
  // Run: resets alone in traffic
  // ==========================================================================

  task automatic run_reset();
    logic [15:0] value;
    logic [31:0] response;
    realtime     executed;
    int          start;
    int          last_lane1;

    power_up(RESET_RING_CYCLES * ring_period);
    start_traffic(70, 80);
    read_flags();

    // ------------------------------------------------------------------------
    // ADC reset mid-frame
    // ------------------------------------------------------------------------
    wait_sync(0, start, 4 * group_time());
    wait_line_edges(100);
    wait_quiet(0.0);
    assert_resets(1'b1, 1'b0, 1'b0);
    reg_read(REG_STATUS, value, executed);
    if (value !== 16'h0006)
      fail($sformatf("STATUS during the ADC reset is 0x%04h, expected 0x0006", value));
    wait_quiet(0.0);
    release_resets(1'b1, 1'b0, 1'b0);
    reg_read(REG_STATUS, value, executed);
    if (value !== 16'h0003)
      fail($sformatf("STATUS %0.0f ns after the ADC reset is 0x%04h, expected 0x0003",
                     executed - adc_release_time, value));
    wait_fresh(0, 6 * group_time());
    wait_fresh(1, 6 * group_time());
    if (fresh_seq(0) != 0 || fresh_seq(1) != 0)
      fail($sformatf("first groups after the ADC reset are %0d and %0d, expected 0",
                     fresh_seq(0), fresh_seq(1)));
    wait_good_frames(0, 3, 6 * group_time());
    wait_good_frames(1, 3, 6 * group_time());
    read_flags();
    check_counters(0);
    check_counters(1);

    // ------------------------------------------------------------------------
    // Line reset mid-frame, lane 0 held
    // ------------------------------------------------------------------------
    wait_sync(1, start, 4 * group_time());
    wait_line_edges(150);
    last_lane1 = u_lane1.last_seq;
    wait_quiet(0.0);
    lane0_hold = 1'b1;
    #(2 * line_period);
    wait_quiet(0.0);
    assert_resets(1'b0, 1'b1, 1'b0);
    reg_read(REG_STATUS, value, executed);
    if (value !== 16'h0009)
      fail($sformatf("STATUS during the line reset is 0x%04h, expected 0x0009", value));
    wait_quiet(0.0);
    release_resets(1'b0, 1'b1, 1'b0);
    wait_fresh(1, 6 * group_time());
    if (fresh_seq(1) <= last_lane1)
      fail($sformatf("lane 1 restarts at group %0d after %0d", fresh_seq(1), last_lane1));
    check_restart_group(1);
    expect_silence(0, 2 * group_time());
    wait_quiet(0.0);
    lane0_hold = 1'b0;
    wait_fresh(0, 4 * group_time());
    wait_good_frames(0, 2, 6 * group_time());
    reg_read(REG_STATUS, value, executed);
    if (value !== 16'h0003)
      fail($sformatf("STATUS after the line reset is 0x%04h, expected 0x0003", value));
    read_flags();
    check_counters(0);
    check_counters(1);

    // ------------------------------------------------------------------------
    // Ring reset in traffic
    // ------------------------------------------------------------------------
    wait_sync(0, start, 4 * group_time());
    wait_line_edges(60);
    fork
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_RING_CYCLES * ring_period);
      begin
        #(RESET_RING_CYCLES * ring_period / 2.0);
        if (ring_sdo !== 1'b0)
          fail("ring_sdo is not 0 during the ring reset");
      end
    join
    wait_ring_edges(FIRST_ACTIVE_EDGE - 1);
    ring_shift(FILLER, response);
    if (response !== 32'h0)
      fail($sformatf("segment after the ring reset shifts out 0x%08h", response));
    ring_shift(READ_LANE_EN, response);
    if (response !== FILLER_REPLY)
      fail($sformatf("first command after the ring reset returns 0x%08h", response));
    ring_shift(FILLER, response);
    if (response !== LANE_EN_REPLY)
      fail($sformatf("LANE_EN after the ring reset returns 0x%08h", response));
    filler_pending = 1'b1;
    expect_register(REG_SETPOINT0, SETPOINT_RESET);
    expect_register(REG_SETPOINT1, SETPOINT_RESET);
    expect_register(REG_BIST_STATUS, 16'h0000);
    read_flags();
    read_flags();

    // Lanes drain and stop
    #(3 * group_time());
    expect_silence(0, 3 * group_time());
    expect_silence(1, 3 * group_time());
    expect_register(REG_STATUS, 16'h0003);
    check_counters(0);
    check_counters(1);

    gaps_allowed = 2'b11;
    configure(66, 66, 2'b11);
    wait_good_frames(0, 2, 6 * group_time());
    wait_good_frames(1, 2, 6 * group_time());
    gaps_allowed = 2'b00;
    read_flags();

    adc_reset_before_sync();
    adc_then_line_reset();
    adc_reset_with_disable();
  endtask

  // Next SYNC of a lane in steady traffic, from two frames one group apart.
  // After a resend the lane needs up to eight groups to catch up.
  localparam int STEADY_TRIES = 16;

  task automatic predict_sync(int lane, output int predicted);
    int first;
    int second;
    int tries;
    wait_sync(lane, second, 4 * group_time());
    tries = 0;
    do begin
      first = second;
      wait_sync(lane, second, 4 * group_time());
      tries++;
    end while ((second - first < GROUP_WORDS - 2 || second - first > GROUP_WORDS + 2) &&
               tries < STEADY_TRIES);
    if (tries == STEADY_TRIES)
      fail($sformatf("lane %0d frames are not one group apart", lane));
    predicted = 2 * second - first;
  endtask

  // ADC reset in each of the three edges before a frame start
  task automatic adc_reset_before_sync();
    int predicted;
    for (int lead = 1; lead <= 3; lead++) begin
      predict_sync(lead % 2, predicted);
      while (lane_edge(lead % 2) < predicted - lead - 1)
        @(negedge line_clk);
      wait_quiet(0.0);
      assert_resets(1'b1, 1'b0, 1'b0);
      #(RESET_RING_CYCLES * ring_period);
      wait_quiet(0.0);
      release_resets(1'b1, 1'b0, 1'b0);
      wait_fresh(0, 6 * group_time());
      wait_fresh(1, 6 * group_time());
      if (fresh_seq(0) != 0 || fresh_seq(1) != 0)
        fail($sformatf("first groups after the ADC reset are %0d and %0d, expected 0",
                       fresh_seq(0), fresh_seq(1)));
      wait_good_frames(0, 2, 4 * group_time());
    end
    check_counters(0);
    check_counters(1);
    read_flags();
  endtask

  // ADC reset, then a line reset after a gap in ring_clk cycles
  localparam int RESET_GAPS = 5;
  localparam int RESET_GAP_CYCLES [RESET_GAPS] = '{0, 1, 2, 5, 12};

  task automatic adc_then_line_reset();
    realtime length;
    int      start;
    length = RESET_RING_CYCLES * ring_period;
    for (int index = 0; index < RESET_GAPS; index++) begin
      wait_sync(index % 2, start, 4 * group_time());
      wait_line_edges($urandom_range(1, 200));
      pulse_resets(1'b1, 1'b0, 1'b0, length);
      wait_ring_edges(RESET_GAP_CYCLES[index]);
      pulse_resets(1'b0, 1'b1, 1'b0, length);
      wait_fresh(0, 8 * group_time());
      wait_fresh(1, 8 * group_time());
      check_restart_group(0);
      check_restart_group(1);
      wait_good_frames(0, 2, 4 * group_time());
      wait_good_frames(1, 2, 4 * group_time());
    end
    check_counters(0);
    check_counters(1);
    read_flags();
  endtask

  // Lane 1 disabled during an ADC reset, with ring_clk at 8 MHz so that the
  // ADC domain's first group boundary falls before the configuration is
  // sent again. The two passes differ by one transfer, so that the ring side
  // of the handshake enters the reset in both of its states.
  localparam real SLOW_RING_PERIOD = 125.0;

  task automatic adc_reset_with_disable();
    real nominal;
    nominal = ring_period;
    set_ring_period(SLOW_RING_PERIOD);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        reg_write(REG_SETPOINT1, 16'd66, 16'd66);
      wait_quiet(0.0);
      assert_resets(1'b1, 1'b0, 1'b0);
      reg_write(REG_LANE_EN, 16'h0001, 16'h0001);
      wait_quiet(0.0);
      release_resets(1'b1, 1'b0, 1'b0);
      fork
        expect_silence(1, 6 * group_time());
        wait_fresh(0, 6 * group_time());
      join
      expect_register(REG_STATUS, 16'h0003);
      reg_write(REG_LANE_EN, 16'h0003, 16'h0003);
      wait_fresh(1, 6 * group_time());
      wait_good_frames(1, 2, 4 * group_time());
    end
    set_ring_period(nominal);
    check_counters(0);
    check_counters(1);
    read_flags();
  endtask

  // ==========================================================================
  // Run: resets at their minimum length
  // ==========================================================================

  localparam int GROUP_POINTS = 16;

  task automatic recover_after_resets(bit adc, bit ring);
    if (ring)
      configure(66, 66, 2'b11);
    wait_fresh(0, 8 * group_time());
    wait_fresh(1, 8 * group_time());
    if (adc && !ring && (fresh_seq(0) != 0 || fresh_seq(1) != 0))
      fail($sformatf("first groups after the ADC reset are %0d and %0d, expected 0",
                     fresh_seq(0), fresh_seq(1)));
    wait_good_frames(0, 1, 4 * group_time());
    read_flags();
  endtask

  task automatic run_reset_min();
    realtime length;
    int      start;
    int      combination;
    bit      adc;
    bit      line;
    bit      ring;
    logic [31:0] response;
    logic [1:0]  lanes;

    length = RESET_RING_CYCLES * ring_period;

    power_up(length);
    start_traffic(66, 66);
    read_flags();

    // Every combination of resets
    gaps_allowed = 2'b11;
    for (combination = 1; combination < 8; combination++) begin
      adc  = combination[0];
      line = combination[1];
      ring = combination[2];
      wait_sync(combination % 2, start, 4 * group_time());
      wait_line_edges($urandom_range(1, 230));
      pulse_resets(adc, line, ring, length);
      if (ring) begin
        wait_ring_edges(FIRST_ACTIVE_EDGE - 1);
        ring_shift(FILLER, response);
        if (response !== 32'h0)
          fail($sformatf("segment after the ring reset shifts out 0x%08h", response));
        filler_pending = 1'b1;
      end
      if (adc || line)
        recover_after_resets(adc, ring);
      else begin
        configure(66, 66, 2'b11);
        wait_good_frames(0, 2, 6 * group_time());
        read_flags();
      end
    end

    // Line reset across a group
    for (int point = 0; point < GROUP_POINTS; point++) begin
      wait_sync(0, start, 4 * group_time());
      #((point * 256.0 / GROUP_POINTS + $urandom_range(0, 15)) * adc_period);
      pulse_resets(1'b0, 1'b1, 1'b0, length);
      wait_fresh(0, 6 * group_time());
      wait_fresh(1, 6 * group_time());
      check_restart_group(0);
      check_restart_group(1);
    end
    check_counters(0);
    check_counters(1);
    read_flags();

    // Reset in each cycle of a transfer. Lane 1 is switched on and off so
    // that a lost value shows on its pins.
    for (int target = 0; target < 2; target++) begin
      for (int cycle = 0; cycle <= RESEND_RING / 2 + 1; cycle++) begin
        lanes = (cycle % 2 == 0) ? 2'b01 : 2'b11;
        fork
          reg_write(REG_LANE_EN, {14'd0, lanes}, {14'd0, lanes});
          begin
            @(ring_executed);
            wait_ring_edges(cycle);
            pulse_resets(target == 0, target == 1, 1'b0, length);
          end
        join
        expect_register(REG_STATUS, 16'h0003);
        if (lanes[1]) begin
          wait_fresh(1, 5 * group_time());
        end else begin
          expect_silence(1, 3 * group_time());
        end
        wait_fresh(0, 5 * group_time());
      end
    end
    expect_register(REG_LANE_EN, {14'd0, lanes});
    gaps_allowed = 2'b00;
    read_flags();
  endtask

  // ==========================================================================
  // Run: protection switch holds of 150 us
  // ==========================================================================

  // Group phases covered: at a set point of 88 the frame start sits at a
  // fixed point of the group, so the hold's group phase follows from the
  // frame word at which it rises. The first pair rises at the last word of
  // a lane 0 frame and at word 100 of a lane 1 frame; the second pair, one
  // gap later, at word 2 of a lane 0 frame (wait_sync returns one edge
  // after the SYNC, so word 0 asked here lands on word 2) and at word 215
  // of a lane 1 frame. The other frame parts are held in +test=hold_phase.
  task automatic run_hold();
    realtime released [2];
    int      repeats  [2];

    power_up(RESET_RING_CYCLES * ring_period);
    start_traffic(SETPOINT_MAX, SETPOINT_MAX);
    #(6 * group_time());
    read_flags();
    steady = 2'b11;

    repeats[0] = u_lane0.frames_repeated;
    repeats[1] = u_lane1.frames_repeated;
    fork
      begin
        hold_at_word(0, FRAME_WORDS - 1, HOLD_LIMIT_NS, 4 * group_time());
        released[0] = $realtime;
      end
      begin
        hold_at_word(1, 100, HOLD_LIMIT_NS, 4 * group_time());
        released[1] = $realtime;
      end
    join
    check_hold_outcome(repeats[0], repeats[1]);

    repeats[0] = u_lane0.frames_repeated;
    repeats[1] = u_lane1.frames_repeated;
    fork
      begin
        #(released[0] + HOLD_GAP_NS - $realtime);
        hold_at_word(0, 0, HOLD_LIMIT_NS, 4 * group_time());
      end
      begin
        #(released[1] + HOLD_GAP_NS - $realtime);
        hold_at_word(1, FRAME_WORDS - 2, HOLD_LIMIT_NS, 4 * group_time());
      end
    join
    check_hold_outcome(repeats[0], repeats[1]);
  endtask

  // Resend and no discards
  task automatic check_hold_outcome(int repeats0, int repeats1);
    wait_good_frames(0, 2, 4 * group_time());
    wait_good_frames(1, 2, 4 * group_time());
    if (u_lane0.frames_repeated == repeats0)
      fail("lane 0 resent no frame after the hold");
    if (u_lane1.frames_repeated == repeats1)
      fail("lane 1 resent no frame after the hold");
    check_counters(0);
    check_counters(1);
    read_flags();
  endtask

  // ==========================================================================
  // Run: 150 us holds at chosen phases
  // ==========================================================================

  // A hold point gives the line edge at which the hold is first seen: wN at
  // word N of a frame (217 to 220 is the commit wait), pN at N edges before
  // a predicted SYNC, gN at N adc_clk cycles after the first ADC word of a
  // group. Points come as comma lists in +hold0= and +hold1=.
  localparam int  PHASE_HOLDS  = 8;
  localparam int  DRAIN_GROUPS = 4;
  localparam byte POINT_WORD   = "w";
  localparam byte POINT_BEFORE = "p";
  localparam byte POINT_GROUP  = "g";

  byte     hold_kind    [2][PHASE_HOLDS];
  int      hold_offset  [2][PHASE_HOLDS];
  int      hold_total   [2] = '{0, 0};
  int      hold_seen    [2];
  int      hold_ended   [2];
  realtime hold_start   [2];
  realtime hold_release [2] = '{0.0, 0.0};

  function automatic void parse_hold_points(int lane, string text);
    int    first;
    string item;
    string digits;
    byte   kind;

    if (text.len() == 0)
      return;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index < text.len() && text.getc(index) != ",")
        continue;
      item  = text.substr(first, index - 1);
      first = index + 1;
      if (item.len() < 2) begin
        fail($sformatf("hold point '%s' of lane %0d is not understood", item, lane));
        continue;
      end
      kind   = item.getc(0);
      digits = item.substr(1, item.len() - 1);
      for (int position = 0; position < digits.len(); position++) begin
        if (digits.getc(position) < "0" || digits.getc(position) > "9")
          kind = "?";
      end
      if (!(kind inside {POINT_WORD, POINT_BEFORE, POINT_GROUP}) ||
          hold_total[lane] == PHASE_HOLDS) begin
        fail($sformatf("hold point '%s' of lane %0d is not understood", item, lane));
        continue;
      end
      hold_kind[lane][hold_total[lane]]   = kind;
      hold_offset[lane][hold_total[lane]] = digits.atoi();
      hold_total[lane]++;
    end
  endfunction

  // One hold of the longest specified length
  task automatic phase_hold(int lane, byte kind, int offset);
    int start;
    int predicted;

    case (kind)
      POINT_WORD: begin
        // The first words come too soon after wait_sync returns, so their
        // frame start is predicted. Later words use the frame in flight if
        // the word is still ahead.
        if (offset < 3) begin
          predict_sync(lane, start);
        end else begin
          start = last_sync_edge(lane);
          if (start < 0 || lane_edge(lane) >= start + offset - 1)
            wait_sync(lane, start, 4 * group_time());
        end
        while (lane_edge(lane) < start + offset - 1)
          @(negedge line_clk);
        if (lane_edge(lane) != start + offset - 1)
          fail($sformatf("lane %0d hold missed word %0d", lane, offset));
      end
      POINT_BEFORE: begin
        predict_sync(lane, predicted);
        while (lane_edge(lane) < predicted - offset - 1)
          @(negedge line_clk);
        if (lane_edge(lane) != predicted - offset - 1)
          fail($sformatf("lane %0d hold missed %0d edges before the SYNC", lane, offset));
      end
      default: begin
        do
          @(negedge adc_clk);
        while (model_words % GROUP_WORDS != (offset + 1) % GROUP_WORDS);
        wait_quiet(0.0);
      end
    endcase

    hold_seen[lane]  = lane_edge(lane) + 1;
    hold_start[lane] = $realtime;
    set_hold(lane, 1'b1);
    while ($realtime + line_period <= hold_start[lane] + HOLD_LIMIT_NS)
      @(negedge line_clk);
    set_hold(lane, 1'b0);
    hold_ended[lane]   = lane_edge(lane);
    hold_release[lane] = $realtime;
  endtask

  // Frame word at which a hold was first seen. A SYNC launched while the
  // hold was already high gives a negative word.
  function automatic int held_word(int lane, int seen, int ended);
    int preceding;
    int following;
    int count;
    preceding = -1;
    following = -1;
    count     = sync_count(lane);
    for (int index = 0; index < count; index++) begin
      int sync_edge;
      sync_edge = (lane == 0) ? u_lane0.sync_edges[index] : u_lane1.sync_edges[index];
      if (sync_edge <= seen)
        preceding = sync_edge;
      else if (following < 0)
        following = sync_edge;
    end
    if (following >= 0 && following <= ended)
      return seen - following;
    return (preceding < 0) ? SLOTS : seen - preceding;
  endfunction

  // Time from a release to the first frame that waits for its fill
  function automatic realtime drain_time(int lane, realtime released);
    int      count;
    int      spacing;
    realtime when;
    count = sync_count(lane);
    for (int index = 1; index < count; index++) begin
      when    = (lane == 0) ? u_lane0.sync_times[index - 1] : u_lane1.sync_times[index - 1];
      spacing = (lane == 0) ? u_lane0.sync_edges[index] - u_lane0.sync_edges[index - 1] :
                              u_lane1.sync_edges[index] - u_lane1.sync_edges[index - 1];
      if (when > released && spacing > SYNC_SPACING)
        return when - released;
    end
    return -1.0;
  endfunction

  function automatic int last_good_seq(int lane);
    if (lane == 0)
      return (u_lane0.good_seq.size() == 0) ? -1 :
             u_lane0.good_seq[u_lane0.good_seq.size() - 1];
    return (u_lane1.good_seq.size() == 0) ? -1 : u_lane1.good_seq[u_lane1.good_seq.size() - 1];
  endfunction

  // Resend against the frame word: 217 and 218 may go either way, and a
  // frame whose SYNC left during the hold is always resent
  task automatic check_phase_hold(int lane, int round, int repeats, realtime gap);
    byte     kind;
    int      word;
    int      resent;
    int      group;
    realtime phase;

    word   = held_word(lane, hold_seen[lane], hold_ended[lane]);
    resent = ((lane == 0) ? u_lane0.frames_repeated : u_lane1.frames_repeated) - repeats;
    group  = group_after(hold_start[lane]) - 1;
    phase  = (hold_start[lane] - group_start_ps(group) / 1000.0) / adc_period;
    kind   = hold_kind[lane][round];
    $display("lane %0d hold %0d: word %0d, %0.1f cycles into group %0d, gap %0.3f us, %0d resent",
             lane, round, word, phase, group, gap / 1000.0, resent);
    if (kind == POINT_WORD && word != hold_offset[lane][round])
      fail($sformatf("lane %0d hold %0d fell on word %0d", lane, round, word));
    if (word <= FRAME_WORDS - 1 && resent == 0)
      fail($sformatf("lane %0d resent no frame after a hold at word %0d", lane, word));
    if (word > FRAME_WORDS + 1 && resent != 0)
      fail($sformatf("lane %0d resent a frame after a hold at word %0d", lane, word));
  endtask

  // Every group held in the buffer arrives, in order and whole, and the
  // lane returns to frames that wait for their fill
  task automatic wait_drained(int lane);
    realtime deadline;
    realtime drained;
    deadline = $realtime + 1.5 * HOLD_GAP_NS;
    drained  = drain_time(lane, hold_release[lane]);
    while (drained < 0.0 && $realtime < deadline) begin
      #(group_time());
      drained = drain_time(lane, hold_release[lane]);
    end
    if (drained < 0.0) begin
      fail($sformatf("lane %0d frames still back to back %0.0f us after its last hold", lane,
                     ($realtime - hold_release[lane]) / 1000.0));
    end else begin
      $display("FIGURE drain_us_lane%0d %0.1f", lane, drained / 1000.0);
      wait_good_frames(lane, DRAIN_GROUPS, 2 * DRAIN_GROUPS * group_time());
      if (last_good_seq(lane) < group_after(hold_release[lane]))
        fail($sformatf("lane %0d is at group %0d after draining, groups up to %0d were held",
                       lane, last_good_seq(lane), group_after(hold_release[lane]) - 1));
    end
  endtask

  task automatic run_hold_phase();
    string   points [2];
    int      setpoint;
    real     adc_ppm;
    real     gap_ns;
    int      rounds;
    int      repeats  [2];
    realtime previous [2];

    points   = '{"", ""};
    setpoint = SETPOINT_MAX;
    adc_ppm  = 0.0;
    gap_ns   = HOLD_GAP_NS;
    void'($value$plusargs("hold0=%s", points[0]));
    void'($value$plusargs("hold1=%s", points[1]));
    void'($value$plusargs("setpoint=%d", setpoint));
    void'($value$plusargs("adc_ppm=%f", adc_ppm));
    void'($value$plusargs("hold_gap_ns=%f", gap_ns));
    parse_hold_points(0, points[0]);
    parse_hold_points(1, points[1]);
    if (hold_total[0] == 0 && hold_total[1] == 0)
      fail("no hold points given");

    // ADC clock offset from the first edge
    set_adc_period(period_ns * (1.0 + adc_ppm * 1.0e-6));
    $display("holds at set point %0d, adc_clk %0.6f ns, line_clk %0.6f ns, gap %0.1f us",
             setpoint, adc_period, line_period, gap_ns / 1000.0);

    power_up(RESET_RING_CYCLES * ring_period);
    start_traffic(setpoint, setpoint);
    #(6 * group_time());
    read_flags();
    steady = 2'b11;

    rounds = (hold_total[0] > hold_total[1]) ? hold_total[0] : hold_total[1];
    for (int round = 0; round < rounds; round++) begin
      repeats[0]  = u_lane0.frames_repeated;
      repeats[1]  = u_lane1.frames_repeated;
      previous[0] = hold_release[0];
      previous[1] = hold_release[1];
      fork
        if (round < hold_total[0]) begin
          if (round > 0)
            #(previous[0] + gap_ns - $realtime);
          phase_hold(0, hold_kind[0][round], hold_offset[0][round]);
        end
        if (round < hold_total[1]) begin
          if (round > 0)
            #(previous[1] + gap_ns - $realtime);
          phase_hold(1, hold_kind[1][round], hold_offset[1][round]);
        end
      join
      wait_good_frames(0, 2, 4 * group_time());
      wait_good_frames(1, 2, 4 * group_time());
      for (int lane = 0; lane < 2; lane++) begin
        if (round < hold_total[lane])
          check_phase_hold(lane, round, repeats[lane],
                           (round > 0) ? hold_start[lane] - previous[lane] : 0.0);
      end
      check_counters(0);
      check_counters(1);
      read_flags();
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (hold_total[lane] > 0)
        wait_drained(lane);
    end
    check_counters(0);
    check_counters(1);
    read_flags();
  endtask

  // ==========================================================================
  // Run: short holds and a discarding hold
  // ==========================================================================

  // Short hold positions in a frame
  localparam int HOLD_POINTS = 18;
  localparam int HOLD_WORDS [HOLD_POINTS] = '{0, 1, 3, 4, 5, 60, 150, 208, 211, 212, 213, 214,
                                              215, 216, 217, 218, 219, 224};

  task automatic short_holds(int lane);
    int start;
    for (int point = 0; point < HOLD_POINTS; point++) begin
      wait_sync(lane, start, 4 * group_time());
      hold_edges(lane, start + HOLD_WORDS[point], $urandom_range(1, 3));
    end
    wait_good_frames(lane, 2, 4 * group_time());
  endtask

  // Holds rising one to four edges before a predicted frame start
  task automatic holds_before_sync(int lane);
    int predicted;
    for (int lead = 1; lead <= 4; lead++) begin
      predict_sync(lane, predicted);
      hold_edges(lane, predicted - lead, $urandom_range(1, 3));
    end
    wait_good_frames(lane, 2, 4 * group_time());
  endtask

  // Lane 1 is held past a full buffer. Holds in the last words of its frames
  // follow while the buffer is still full, and each shifts the resent
  // frame's commit against the group starts. Together they discard 32 to 63
  // groups, so that DISCARDS1 shows bit 5 set.
  localparam real LONG_HOLD_NS   = 200000.0;
  localparam real FLAG_READ_NS   = 20000.0;
  localparam int  DRAIN_HOLDS    = 16;
  localparam int  LEAST_DISCARDS = 32;

  task automatic run_hold_short();
    int          gaps_before;
    int          missing_before;
    int          last_discard;
    int          start;
    logic [15:0] value;
    realtime     executed;
    realtime     held;

    power_up(RESET_RING_CYCLES * ring_period);
    start_traffic(SETPOINT_MIN, SETPOINT_MAX);
    #(4 * group_time());
    read_flags();
    steady = 2'b11;

    // Short holds on lane 1
    short_holds(1);
    check_counters(1);
    read_flags();

    // Discarding hold on lane 1, with FLAGS read twice while it stays high
    gaps_allowed[1] = 1'b1;
    gaps_before     = gap_total(1);
    missing_before  = u_lane1.missing_seq.size();
    fork
      begin
        wait_sync(1, start, 4 * group_time());
        wait_line_edges(FRAME_WORDS + 4);
        wait_quiet(0.0);
        lane1_hold = 1'b1;
        held       = $realtime;
        #(FLAG_READ_NS);
        read_flags();
        #(FLAG_READ_NS);
        read_flags();
        #(held + LONG_HOLD_NS - $realtime);
        wait_quiet(0.0);
        lane1_hold = 1'b0;
      end
      begin
        holds_before_sync(0);
        short_holds(0);
      end
    join

    // Holds while the buffer is full
    for (int index = 0; index < DRAIN_HOLDS; index++) begin
      wait_sync(1, start, 4 * group_time());
      hold_edges(1, start + $urandom_range(200, 216), $urandom_range(1, 40));
    end
    last_discard = model_words / GROUP_WORDS + 2;

    // Gaps reach the pins after the backlog
    begin
      realtime deadline;
      deadline = $realtime + 300000.0;
      while (u_lane1.last_seq <= last_discard && $realtime < deadline)
        @(posedge line_clk);
      wait_line_edges(8);
    end
    discards_expected[1] = gap_total(1) - gaps_before;
    if (discards_expected[1] < LEAST_DISCARDS || discards_expected[1] >= 2 * LEAST_DISCARDS)
      fail($sformatf("lane 1 shows %0d gaps after a %0.0f us hold, expected %0d to %0d",
                     discards_expected[1], LONG_HOLD_NS / 1000.0, LEAST_DISCARDS,
                     2 * LEAST_DISCARDS - 1));

    // Overflow events
    for (int index = missing_before; index < u_lane1.missing_seq.size(); index++) begin
      realtime started;
      started = group_start_ps(u_lane1.missing_seq[index]) / 1000.0;
      flag_event(FLAG_OVERFLOW1, started, started + 64 * adc_period, 1'b1);
    end
    wait_good_frames(1, 2, 4 * group_time());
    check_counters(0);
    check_counters(1);
    read_flags();
    read_flags();

    // Discards cleared by ADC reset
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_RING_CYCLES * ring_period);
    wait_fresh(0, 6 * group_time());
    wait_fresh(1, 6 * group_time());
    reg_read(REG_DISCARDS1_LO, value, executed);
    if (value !== 16'h0000)
      fail($sformatf("DISCARDS1 after an ADC reset reads %0d", value));
    gaps_allowed[1] = 1'b0;
    read_flags();
  endtask

  // ==========================================================================
  // Run: registers and collisions
  // ==========================================================================

  localparam int         UNMAPPED = 6;
  localparam logic [6:0] UNMAPPED_ADDRESSES [UNMAPPED] = '{7'h08, 7'h0F, 7'h18, 7'h20, 7'h41,
                                                          7'h7F};

  localparam int SETPOINT_TRIES = 8;
  localparam int SETPOINT_WRITES [SETPOINT_TRIES] = '{0, 65, 66, 67, 80, 88, 89, 127};

  task automatic run_registers();
    logic [15:0] value;
    logic [31:0] response;
    realtime     executed;
    int          start;

    power_up(RESET_RING_CYCLES * ring_period);

    // Reset values
    expect_register(REG_LANE_EN, 16'h0000);
    expect_register(REG_SETPOINT0, SETPOINT_RESET);
    expect_register(REG_SETPOINT1, SETPOINT_RESET);
    expect_register(REG_BIST_CTRL, 16'h0000);
    expect_register(REG_BIST_STATUS, 16'h0000);
    read_flags();
    expect_register(REG_STATUS, 16'h0003);
    for (int address = 'h10; address <= 'h17; address++)
      expect_register(7'(address), 16'h0000);
    foreach (UNMAPPED_ADDRESSES[index])
      expect_register(UNMAPPED_ADDRESSES[index], 16'h0000);

    // Writable bits and clamping
    reg_write(REG_LANE_EN, 16'hFFFF, 16'h0003);
    expect_register(REG_LANE_EN, 16'h0003);
    reg_write(REG_LANE_EN, 16'h0000, 16'h0000);
    for (int index = 0; index < SETPOINT_TRIES; index++) begin
      reg_write(REG_SETPOINT0, 16'(SETPOINT_WRITES[index]),
                clamp_setpoint(16'(SETPOINT_WRITES[index])));
      reg_write(REG_SETPOINT1, 16'(SETPOINT_WRITES[SETPOINT_TRIES - 1 - index]),
                clamp_setpoint(16'(SETPOINT_WRITES[SETPOINT_TRIES - 1 - index])));
      expect_register(REG_SETPOINT0, clamp_setpoint(16'(SETPOINT_WRITES[index])));
      expect_register(REG_SETPOINT1,
                      clamp_setpoint(16'(SETPOINT_WRITES[SETPOINT_TRIES - 1 - index])));
    end

    // Read-only, write-only and unmapped addresses ignore writes
    reg_write(REG_ID, 16'h1234, CHIP_ID);
    reg_write(REG_BIST_STATUS, 16'h00FF, 16'h0000);
    reg_write(REG_STATUS, 16'h0000, 16'h0003);
    reg_write(REG_FRAMES0_HI, 16'h0005, 16'h0000);
    reg_write(REG_DISCARDS1_HI, 16'h0005, 16'h0000);
    reg_write(REG_BIST_CTRL, 16'h0000, 16'h0000);
    foreach (UNMAPPED_ADDRESSES[index]) begin
      reg_write(UNMAPPED_ADDRESSES[index], 16'hBEEF, 16'h0000);
      expect_register(UNMAPPED_ADDRESSES[index], 16'h0000);
    end
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_BIST_STATUS, 16'h0000);

    // Bad check
    ring_access(1'b1, REG_LANE_EN, 16'h0003, 32'h0000_0001, response, executed);
    if (response[31:8] !== {1'b1, REG_LANE_EN, 16'h0000})
      fail($sformatf("bad-check write returns 0x%08h", response));
    expect_register(REG_LANE_EN, 16'h0000);

    // Counters in traffic
    gaps_allowed = 2'b11;
    configure(66, 66, 2'b11);
    wait_good_frames(0, 4, 20 * group_time());
    wait_good_frames(1, 4, 20 * group_time());
    gaps_allowed = 2'b00;
    check_counters(0);
    check_counters(1);
    expect_register(REG_FRAMES1_HI, 16'h0000);
    read_flags();
    setpoint_phases();

    // Bad-check FLAGS read
    wait_sync(0, start, 4 * group_time());
    hold_edges(0, start + 20, 1);
    #(SNAPSHOT_RING * ring_period + 20 * line_period);
    ring_access(1'b0, REG_FLAGS, 16'h0000, 32'h0000_0080, response, executed);
    if (response[31:8] !== {1'b1, REG_FLAGS, 16'h0000})
      fail($sformatf("bad-check read of FLAGS returns 0x%08h", response));
    read_flags();

    flag_read_sweep();
    transfer_during_reset();
    check_counters(0);
    check_counters(1);
    read_flags();
  endtask

  // Frame start against the set point. A frame needs the last word of its
  // group at 66 words and 21 payload words of the next group at 88. Lane 0
  // receives nothing while lane 1's last block streams, so its 67th word
  // (the next tag) comes well after its 66th.
  localparam int PHASE_POINTS = 4;
  localparam int PHASE_SETPOINTS [PHASE_POINTS] = '{66, 67, 87, 88};
  localparam int LAST_WORD_SAMPLE [2] = '{239, 255};
  localparam int WORD_21_SAMPLE   [2] = '{329, 345};
  localparam int NEXT_TAG_GAP     = 8;

  function automatic real frame_phase(int lane);
    int      seq;
    realtime started;
    if (lane == 0) begin
      seq     = u_lane0.good_seq[u_lane0.good_seq.size() - 1];
      started = u_lane0.good_sync_time[u_lane0.good_sync_time.size() - 1];
    end else begin
      seq     = u_lane1.good_seq[u_lane1.good_seq.size() - 1];
      started = u_lane1.good_sync_time[u_lane1.good_sync_time.size() - 1];
    end
    return (started - group_start_ps(seq) / 1000.0) / adc_period;
  endfunction

  task automatic setpoint_phases();
    real phase [2][PHASE_POINTS];

    for (int index = 0; index < PHASE_POINTS; index++) begin
      reg_write(REG_SETPOINT0, 16'(PHASE_SETPOINTS[index]), 16'(PHASE_SETPOINTS[index]));
      reg_write(REG_SETPOINT1, 16'(PHASE_SETPOINTS[index]), 16'(PHASE_SETPOINTS[index]));
      wait_good_frames(0, 3, 8 * group_time());
      wait_good_frames(1, 3, 8 * group_time());
      phase[0][index] = frame_phase(0);
      phase[1][index] = frame_phase(1);
      $display("set point %0d: frames start %0.1f and %0.1f adc_clk periods into their groups",
               PHASE_SETPOINTS[index], phase[0][index], phase[1][index]);
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (phase[lane][0] <= LAST_WORD_SAMPLE[lane])
        fail($sformatf("lane %0d starts a frame at set point 66 before its group is written",
                       lane));
      if (phase[lane][3] <= WORD_21_SAMPLE[lane])
        fail($sformatf("lane %0d starts a frame at set point 88 before 88 words are written",
                       lane));
      if (phase[lane][1] <= phase[lane][0] || phase[lane][3] <= phase[lane][2])
        fail($sformatf("lane %0d frame start does not follow one more word of set point", lane));
    end
    if (phase[0][1] < phase[0][0] + NEXT_TAG_GAP)
      fail("lane 0 starts at set point 67 as early as at 66");
  endtask

  // Flag event around a FLAGS read
  task automatic flag_read_sweep();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] ignored;
    realtime     first_exec;
    realtime     second_exec;

    read_flags();
    for (int offset = -20; offset <= 4; offset++) begin
      @(negedge ring_clk);
      fork
        begin
          ring_shift(READ_FLAGS, ignored);
          first_exec = ring_exec_time;
          ring_shift(READ_FLAGS, first);
          second_exec = ring_exec_time;
          ring_shift(FILLER, second);
        end
        begin
          // The first read executes 33.5 ring periods after this edge
          #((33.5 + offset) * ring_period + $urandom_range(0, 30) * 1.0);
          @(negedge line_clk);
          set_hold(0, 1'b1);
          @(negedge line_clk);
          set_hold(0, 1'b0);
        end
      join
      if (filler_pending && ignored !== FILLER_REPLY)
        fail($sformatf("ring response to the ID read is 0x%08h", ignored));
      filler_pending = 1'b1;
      if (first[31] || second[31])
        fail("FLAGS read flagged as a failed check");
      check_flags(first[23:8], first_exec);
      check_flags(second[23:8], second_exec);
    end
  endtask

  // Writes during a line reset
  task automatic transfer_during_reset();
    wait_quiet(0.0);
    assert_resets(1'b0, 1'b1, 1'b0);
    reg_write(REG_LANE_EN, 16'h0001, 16'h0001);
    reg_write(REG_SETPOINT1, 16'd88, 16'd88);
    reg_write(REG_LANE_EN, 16'h0002, 16'h0002);
    wait_quiet(0.0);
    release_resets(1'b0, 1'b1, 1'b0);
    gaps_allowed = 2'b11;
    wait_fresh(1, 6 * group_time());
    expect_silence(0, 2 * group_time());
    expect_register(REG_STATUS, 16'h0003);
    configure(66, 66, 2'b11);
    wait_good_frames(0, 2, 6 * group_time());
    gaps_allowed = 2'b00;
  endtask

  // ==========================================================================
  // Run: BIST
  // ==========================================================================

  localparam int  MARCH_CYCLES    = 20480;
  localparam real SLOW_ADC_PERIOD = 4000.0;

  localparam logic [31:0] READ_BIST_STATUS = ring_command(1'b0, REG_BIST_STATUS, 16'h0000);

  // Data clock edges since the accepted request. Engine A's march takes at
  // least MARCH_CYCLES adc_clk cycles and engine B's, which follows it, at
  // least MARCH_CYCLES line_clk cycles, so busy may not clear before
  // bist_shortest.
  bit      bist_counting     = 1'b0;
  int      bist_adc_edges    = 0;
  int      bist_line_edges   = 0;
  int      bist_engine_edges = 0;
  realtime bist_shortest     = LATER;
  realtime bist_longest      = LATER;

  always @(posedge adc_clk) begin
    if (bist_counting)
      bist_adc_edges++;
  end

  always @(posedge line_clk) begin
    if (bist_counting) begin
      bist_line_edges++;
      if (bist_adc_edges >= MARCH_CYCLES)
        bist_engine_edges++;
      if (bist_engine_edges == MARCH_CYCLES)
        bist_shortest = $realtime;
      if (bist_adc_edges >= BIST_DATA_CYCLES && bist_line_edges >= BIST_DATA_CYCLES &&
          bist_longest == LATER)
        bist_longest = $realtime + BIST_RING_CYCLES * ring_period;
    end
  end

  task automatic bist_request(output realtime executed);
    logic [31:0] response;
    ring_access(1'b1, REG_BIST_CTRL, 16'h0001, '0, response, executed);
    if (response[31])
      fail("BIST request flagged as a failed check");
  endtask

  // Status against the run length. Done and pass are set only as busy
  // clears.
  function automatic void check_bist_status(logic [15:0] status, realtime requested,
                                            realtime executed);
    if (status[BIST_BUSY]) begin
      if (status[BIST_DONE] || status[BIST_PASS])
        fail($sformatf("BIST_STATUS 0x%04h shows done or pass while busy", status));
      if (executed > bist_longest)
        fail($sformatf("BIST still busy %0.0f ns after its request", executed - requested));
    end else if (executed < bist_shortest) begin
      fail($sformatf("BIST ended %0.0f ns after its request, before its shortest run",
                     executed - requested));
    end
  endfunction

  // Polls every 20 us until 40 us before the shortest end, then back to back
  // until busy clears. Back-to-back reads alternate between two spacings so
  // that they fall on both parities of ring_clk. With slow_adc, adc_clk runs
  // at 250 kHz from the end of engine A's share until busy clears, which
  // stretches the final flush handshake over several reads.
  task automatic bist_wait_done(input realtime started, input bit slow_adc,
                                output logic [15:0] status, output realtime busy_until);
    realtime     executed;
    realtime     previous;
    realtime     close;
    logic [31:0] response;
    int          polls;

    close      = started + MARCH_CYCLES * (period_ns + line_period) - 40000.0;
    status     = 16'h0001;
    busy_until = started;
    while (status[BIST_BUSY] && $realtime < close) begin
      #(20000.0);
      reg_read(REG_BIST_STATUS, status, executed);
      check_bist_status(status, started, executed);
      if (status[BIST_BUSY])
        busy_until = executed;
      if (slow_adc && bist_adc_edges >= MARCH_CYCLES + 1024 && adc_period_next != SLOW_ADC_PERIOD)
        adc_period_next = SLOW_ADC_PERIOD;
    end

    polls = 0;
    ring_shift(READ_BIST_STATUS, response);
    previous = ring_exec_time;
    while (status[BIST_BUSY] && $realtime < bist_longest + 40000.0) begin
      if (polls % 2 == 1)
        @(posedge ring_clk);
      ring_shift(READ_BIST_STATUS, response);
      status = response[23:8];
      if (response[31] || response[30:24] !== REG_BIST_STATUS)
        fail($sformatf("ring response 0x%08h to a BIST_STATUS read", response));
      check_bist_status(status, started, previous);
      if (status[BIST_BUSY])
        busy_until = previous;
      previous = ring_exec_time;
      polls++;
    end
    ring_shift(FILLER, response);
    filler_pending = 1'b1;
    if (status[BIST_BUSY])
      fail($sformatf("BIST still busy %0.0f ns after its request", $realtime - started));
    if (adc_period_next != period_ns)
      set_adc_period(period_ns);
    bist_counting = 1'b0;
    $display("%0d back-to-back BIST_STATUS reads at the end of the run", polls);
  endtask

  // ==========================================================================
  // Power window
  // ==========================================================================

  localparam int LANE_MARCH_CYCLES   = MARCH_CYCLES / 2;
  localparam int POWER_WINDOW_CYCLES = 2560;
  localparam real POWER_WINDOW_NS    = 20000.0;

  // Engine A's march of lane 0 is the first march of a run. Only the flush
  // and start handshakes come before it, and the bench bounds them by the
  // specification's allowance of BIST_RING_CYCLES ring_clk periods. The
  // march takes LANE_MARCH_CYCLES adc_clk cycles, so it cannot end sooner
  // than that after the request. The window opens when the allowance has
  // run out and closes POWER_WINDOW_CYCLES adc_clk periods later.
  function automatic realtime march_window_open(realtime requested);
    return requested + BIST_RING_CYCLES * ring_period;
  endfunction

  function automatic void report_march_window(realtime requested);
    realtime open;
    realtime close;
    open  = march_window_open(requested);
    close = open + POWER_WINDOW_CYCLES * adc_period;
    if (close > requested + LANE_MARCH_CYCLES * adc_period)
      fail($sformatf("power window ends %0.0f ns after the request, after the march may end",
                     close - requested));
    if (close - open < POWER_WINDOW_NS)
      fail($sformatf("power window is %0.0f ns long, shorter than %0.0f ns", close - open,
                     POWER_WINDOW_NS));
    $display("FIGURE bist_march_start_ns %0d", longint'($ceil(open)));
    $display("FIGURE bist_march_end_ns %0d", longint'($floor(close)));
  endfunction

  task automatic run_bist();
    string       fault;
    int          fault_lane;
    logic [15:0] status;
    logic [15:0] expected;
    logic [1:0]  lanes;
    realtime     requested;
    realtime     executed;
    realtime     busy_until;

    fault      = "";
    fault_lane = -1;
    void'($value$plusargs("sram_fault=%s", fault));
    void'($value$plusargs("sram_lane=%d", fault_lane));
    lanes = (fault_lane < 0) ? 2'b11 : 2'(1 << fault_lane);
    power_up(RESET_RING_CYCLES * ring_period);

    if (fault == "") begin
      // Refused while lanes run
      start_traffic(66, 66);
      bist_request(requested);
      expect_register(REG_BIST_STATUS, 16'(1 << BIST_REFUSED));
      wait_good_frames(0, 3, 6 * group_time());
      wait_good_frames(1, 3, 6 * group_time());
      read_flags();

      // Lanes off
      reg_write(REG_LANE_EN, 16'h0000, 16'h0000);
      #(4 * group_time());
      expect_silence(0, 2 * group_time());
    end

    // Accepted run
    fork
      begin
        @(ring_executed);
        bist_adc_edges    = 0;
        bist_line_edges   = 0;
        bist_engine_edges = 0;
        bist_shortest     = LATER;
        bist_longest      = LATER;
        bist_counting     = 1'b1;
      end
      bist_request(requested);
    join
    u_lane0.flush_now();
    u_lane1.flush_now();
    flag_event(FLAG_BUFFER0, requested, requested + 2000.0, 1'b1);
    flag_event(FLAG_BUFFER1, requested, requested + 2000.0, 1'b1);
    reg_read(REG_BIST_STATUS, status, executed);
    if (status !== 16'(1 << BIST_BUSY))
      fail($sformatf("BIST_STATUS after the request is 0x%04h, expected busy alone", status));
    if (fault == "")
      report_march_window(requested);

    // A port fault fails its engine on each lane that has it
    expected = 16'((1 << BIST_DONE) | (1 << BIST_PASS));
    if (fault == "A")
      expected = 16'((1 << BIST_DONE) | (lanes[0] << BIST_FAIL_A0) | (lanes[1] << BIST_FAIL_A1));
    if (fault == "B" || fault == "B_descending" || fault == "B_coupling")
      expected = 16'((1 << BIST_DONE) | (lanes[0] << BIST_FAIL_B0) | (lanes[1] << BIST_FAIL_B1));

    if (fault == "") begin
      // Requests during the run
      bist_request(executed);
      reg_read(REG_BIST_STATUS, status, executed);
      if (status !== 16'((1 << BIST_BUSY) | (1 << BIST_REFUSED)))
        fail($sformatf("BIST_STATUS after a request during a run is 0x%04h", status));
      gaps_allowed = 2'b11;
      reg_write(REG_LANE_EN, 16'h0003, 16'h0003);
      expected = expected | 16'(1 << BIST_REFUSED);
    end

    bist_wait_done(requested, fault == "", status, busy_until);
    $display("BIST_STATUS 0x%04h, busy until %0.1f us after the request", status,
             (busy_until - requested) / 1000.0);
    if (status !== expected)
      fail($sformatf("BIST_STATUS at the end is 0x%04h, expected 0x%04h", status, expected));

    if (fault == "") begin
      foreach (u_lane0.sync_times[index]) begin
        if (u_lane0.sync_times[index] > requested && u_lane0.sync_times[index] < busy_until)
          fail("lane 0 sent a frame during the BIST run");
      end
      foreach (u_lane1.sync_times[index]) begin
        if (u_lane1.sync_times[index] > requested && u_lane1.sync_times[index] < busy_until)
          fail("lane 1 sent a frame during the BIST run");
      end
      wait_fresh(0, 6 * group_time());
      wait_fresh(1, 6 * group_time());
      wait_good_frames(0, 3, 6 * group_time());
      wait_good_frames(1, 3, 6 * group_time());
      gaps_allowed = 2'b00;
      check_counters(0);
      check_counters(1);
    end
    read_flags();
  endtask

  // ==========================================================================
  // Run: data-path reset during BIST
  // ==========================================================================

  localparam realtime BIST_POLL_NS = 10000.0;

  // Accepted request, with the edge count restarted at its execution
  task automatic bist_accept(output realtime requested);
    logic [15:0] status;
    realtime     executed;
    fork
      begin
        @(ring_executed);
        bist_adc_edges    = 0;
        bist_line_edges   = 0;
        bist_engine_edges = 0;
        bist_shortest     = LATER;
        bist_longest      = LATER;
        bist_counting     = 1'b1;
      end
      bist_request(requested);
    join
    u_lane0.flush_now();
    u_lane1.flush_now();
    flag_event(FLAG_BUFFER0, requested, requested + 2000.0, 1'b1);
    flag_event(FLAG_BUFFER1, requested, requested + 2000.0, 1'b1);
    reg_read(REG_BIST_STATUS, status, executed);
    if (status !== 16'(1 << BIST_BUSY))
      fail($sformatf("BIST_STATUS after the request is 0x%04h, expected busy alone", status));
  endtask

  // +reset_side=adc resets the ADC domain in the middle of the power window,
  // inside engine A's march of lane 0. +reset_side=line resets the line
  // domain inside engine B's march of lane 1, which starts within the
  // handshake allowance after MARCH_CYCLES adc_clk and LANE_MARCH_CYCLES
  // line_clk cycles and cannot end before MARCH_CYCLES of each.
  task automatic run_bist_reset();
    string       side;
    bit          adc;
    logic [15:0] status;
    realtime     requested;
    realtime     executed;
    realtime     strike;
    realtime     deadline;
    realtime     busy_until;
    int          syncs [2];

    side = "adc";
    void'($value$plusargs("reset_side=%s", side));
    if (side != "adc" && side != "line") begin
      fail($sformatf("unknown reset side %s", side));
      return;
    end
    adc = (side == "adc");
    power_up(RESET_RING_CYCLES * ring_period);
    syncs = '{sync_count(0), sync_count(1)};

    // Disturbed run
    bist_accept(requested);
    if (adc)
      strike = march_window_open(requested) + POWER_WINDOW_CYCLES / 2 * adc_period;
    else
      strike = requested + MARCH_CYCLES * adc_period +
               (MARCH_CYCLES - LANE_MARCH_CYCLES / 2) * line_period +
               BIST_RING_CYCLES * ring_period;
    #(strike - $realtime);
    pulse_resets(adc, !adc, 1'b0, RESET_RING_CYCLES * ring_period);
    reg_read(REG_STATUS, status, executed);
    if (status !== 16'h0003)
      fail($sformatf("STATUS %0.0f ns after the %s reset is 0x%04h, expected 0x0003",
                     executed - (adc ? adc_release_time : line_release_time), side, status));

    // Busy clears within the run's bound, with done set
    deadline = requested + BIST_DATA_CYCLES * (adc_period + line_period) +
               BIST_RING_CYCLES * ring_period;
    status   = 16'(1 << BIST_BUSY);
    executed = requested;
    while (status[BIST_BUSY] && executed <= deadline) begin
      #(BIST_POLL_NS);
      reg_read(REG_BIST_STATUS, status, executed);
    end
    bist_counting = 1'b0;
    if (status[BIST_BUSY])
      fail($sformatf("BIST still busy %0.0f ns after a request that a %s reset disturbed",
                     executed - requested, side));
    else if (!status[BIST_DONE] || status[BIST_REFUSED])
      fail($sformatf("BIST_STATUS 0x%04h after the disturbed run, expected done", status));
    $display("%s reset %0.1f us after the request, BIST_STATUS 0x%04h %0.1f us after it", side,
             (strike - requested) / 1000.0, status, (executed - requested) / 1000.0);

    // Run requested again
    bist_accept(requested);
    bist_wait_done(requested, 1'b0, status, busy_until);
    if (status !== 16'((1 << BIST_DONE) | (1 << BIST_PASS)))
      fail($sformatf("BIST_STATUS of the repeated run is 0x%04h, expected 0x0006", status));
    for (int lane = 0; lane < 2; lane++) begin
      if (sync_count(lane) != syncs[lane])
        fail($sformatf("lane %0d sent %0d frames with both lanes disabled", lane,
                       sync_count(lane) - syncs[lane]));
    end

    // Traffic after the lanes are enabled
    gaps_allowed = 2'b11;
    reg_write(REG_LANE_EN, 16'h0003, 16'h0003);
    wait_fresh(0, 6 * group_time());
    wait_fresh(1, 6 * group_time());
    wait_good_frames(0, 3, 6 * group_time());
    wait_good_frames(1, 3, 6 * group_time());
    gaps_allowed = 2'b00;
    read_flags();
    check_counters(0);
    check_counters(1);
  endtask

  // ==========================================================================
  // Run: golden vectors
  // ==========================================================================

  localparam int GOLDEN_GROUPS = 16;

  logic [31:0] golden_lane0 [GOLDEN_GROUPS * PAYLOAD_WORDS];
  logic [31:0] golden_lane1 [GOLDEN_GROUPS * PAYLOAD_WORDS];

  function automatic logic [31:0] golden_word(int lane, int index);
    return (lane == 0) ? golden_lane0[index] : golden_lane1[index];
  endfunction

  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_golden();
    int          mismatches;
    logic [31:0] received;
    int          lanes_missing;

    if (!file_present("tests/cases/golden_adc.hex") ||
        !file_present("tests/cases/golden_lane0.hex") ||
        !file_present("tests/cases/golden_lane1.hex")) begin
      fail("golden vectors missing from tests/cases");
      return;
    end
    $readmemh("tests/cases/golden_adc.hex", golden_adc);
    $readmemh("tests/cases/golden_lane0.hex", golden_lane0);
    $readmemh("tests/cases/golden_lane1.hex", golden_lane1);

    power_up(RESET_RING_CYCLES * ring_period);
    configure(66, 66, 2'b11);
    adc_source = SOURCE_GOLDEN;
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_RING_CYCLES * ring_period);

    // Model against golden vectors
    while (model_words < GOLDEN_GROUPS * GROUP_WORDS)
      @(posedge adc_clk);
    mismatches = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < GOLDEN_GROUPS * PAYLOAD_WORDS; index++) begin
        received = payload_word(index / PAYLOAD_WORDS, lane, index % PAYLOAD_WORDS);
        if (received !== golden_word(lane, index)) begin
          if (mismatches < 4)
            fail($sformatf("model lane %0d group %0d word %0d is %08h, golden %08h", lane,
                           index / PAYLOAD_WORDS, index % PAYLOAD_WORDS, received,
                           golden_word(lane, index)));
          mismatches++;
        end
      end
    end

    // Frames against golden vectors
    while (!(u_lane0.captured[GOLDEN_GROUPS - 1] && u_lane1.captured[GOLDEN_GROUPS - 1]) &&
           $realtime < adc_release_time + (GOLDEN_GROUPS + 8) * group_time())
      @(posedge line_clk);
    lanes_missing = 0;
    mismatches    = 0;
    for (int seq = 0; seq < GOLDEN_GROUPS; seq++) begin
      if (!u_lane0.captured[seq] || !u_lane1.captured[seq]) begin
        lanes_missing++;
        fail($sformatf("no frame with sequence %0d on %s", seq,
                       u_lane0.captured[seq] ? "lane 1" : "lane 0"));
        continue;
      end
      for (int index = 0; index < PAYLOAD_WORDS; index++) begin
        if (u_lane0.captured_payload[seq][index] !== golden_lane0[seq * PAYLOAD_WORDS + index] ||
            u_lane1.captured_payload[seq][index] !== golden_lane1[seq * PAYLOAD_WORDS + index])
          mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d payload words of groups 0 to %0d differ from the golden vectors",
                     mismatches, GOLDEN_GROUPS - 1));
    else if (lanes_missing == 0)
      $display("golden groups 0 to %0d match on both lanes", GOLDEN_GROUPS - 1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    if (error_count == 0 && run_done) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin : main
    real line_ppm;
    real ring_ppm;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    line_ppm    = 0.0;
    ring_ppm    = 0.0;
    watchdog_ns = 400000.0;
    case (test_name)
      "virus":      watchdog_ns = 400000.0;
      "reset":      watchdog_ns = 900000.0;
      "reset_min": begin
        line_ppm    = ($urandom_range(0, 1) ? 1.0 : -1.0) * $urandom_range(100, 300);
        ring_ppm    = ($urandom_range(0, 1) ? 1.0 : -1.0) * $urandom_range(100, 300);
        watchdog_ns = 2000000.0;
      end
      "hold":       watchdog_ns = 2000000.0;
      "hold_phase": watchdog_ns = 12000000.0;
      "hold_short": begin
        line_ppm    = 200.0;
        watchdog_ns = 1500000.0;
      end
      "registers":  watchdog_ns = 1200000.0;
      "bist_reset": begin line_ppm = -100.0; watchdog_ns = 2000000.0; end
      "bist": begin
        line_ppm    = 100.0;
        watchdog_ns = 1500000.0;
      end
      default: ;
    endcase

    void'($value$plusargs("line_ppm=%f", line_ppm));
    adc_period       = period_ns;
    line_period      = period_ns * (1.0 + line_ppm * 1.0e-6);
    ring_period      = 4.0 * period_ns * (1.0 + ring_ppm * 1.0e-6);
    adc_period_next  = adc_period;
    ring_period_next = ring_period;
    adc_phase   = 0.0;
    line_phase  = period_ns * ($urandom_range(5, 95) / 100.0);
    ring_phase  = period_ns * ($urandom_range(5, 395) / 100.0);
    watchdog_ns = watchdog_ns * period_ns / 10.0;
    setup_noise();
    clocks_ready = 1'b1;

    if (!checksums_ok())
      fail("CRC-32/BZIP2 or CRC-8/SMBUS misses its check value");

    $display("run %s seed %0d, periods %0.4f %0.4f %0.4f ns", test_name, seed, adc_period,
             line_period, ring_period);
    case (test_name)
      "workload":   run_workload();
      "virus":      run_virus();
      "reset":      run_reset();
      "reset_min":  run_reset_min();
      "hold":       run_hold();
      "hold_short": run_hold_short();
      "hold_phase": run_hold_phase();
      "registers":  run_registers();
      "bist":       run_bist();
      "bist_reset": run_bist_reset();
      "golden":     run_golden();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    run_done = 1'b1;
    finish_run();
  end

  // Watchdog and early end
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  initial begin
    wait (clocks_ready);
    while (error_count == 0)
      @(posedge ring_clk);
    #(5000.0);
    finish_run();
  end

endmodule
