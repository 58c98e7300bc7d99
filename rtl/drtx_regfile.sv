// ============================================================================
// drtx_regfile.sv  Ring registers, flags and counter halves
// ============================================================================

module drtx_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             execute,
  input  logic             command_ok,
  input  logic             command_write,
  input  logic [6:0]       command_address,
  input  logic [15:0]      command_data,
  output logic [15:0]      response_data,
  output logic [1:0]       lane_en,
  output logic [6:0]       setpoint0,
  output logic [6:0]       setpoint1,
  output logic             config_written,
  output logic             bist_request,
  input  logic [7:0]       bist_status,
  input  logic [3:0]       status,
  input  logic [1:0][31:0] frames_count,
  input  logic [1:0][31:0] discard_count,
  input  logic [5:0]       flag_events
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_ID           = 7'h00;
  localparam logic [6:0]  ADDR_LANE_EN      = 7'h01;
  localparam logic [6:0]  ADDR_SETPOINT0    = 7'h02;
  localparam logic [6:0]  ADDR_SETPOINT1    = 7'h03;
  localparam logic [6:0]  ADDR_BIST_CTRL    = 7'h04;
  localparam logic [6:0]  ADDR_BIST_STATUS  = 7'h05;
  localparam logic [6:0]  ADDR_FLAGS        = 7'h06;
  localparam logic [6:0]  ADDR_STATUS       = 7'h07;
  localparam logic [6:0]  ADDR_FRAMES0_LO   = 7'h10;
  localparam logic [6:0]  ADDR_FRAMES0_HI   = 7'h11;
  localparam logic [6:0]  ADDR_FRAMES1_LO   = 7'h12;
  localparam logic [6:0]  ADDR_FRAMES1_HI   = 7'h13;
  localparam logic [6:0]  ADDR_DISCARDS0_LO = 7'h14;
  localparam logic [6:0]  ADDR_DISCARDS0_HI = 7'h15;
  localparam logic [6:0]  ADDR_DISCARDS1_LO = 7'h16;
  localparam logic [6:0]  ADDR_DISCARDS1_HI = 7'h17;

  localparam logic [15:0] CHIP_ID           = 16'hD7C1;
  localparam logic [6:0]  SETPOINT_MIN      = 7'd66;
  localparam logic [6:0]  SETPOINT_MAX      = 7'd88;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic        write_now;
  logic        read_now;
  logic [6:0]  setpoint_clamped;
  logic [15:0] written_value;
  logic [15:0] read_value;
  logic        writes_config;

  assign write_now = execute & command_ok & command_write;
  assign read_now  = execute & command_ok & ~command_write;

  // The whole 16-bit field is clamped, so 0x0100 stores 88 and not 66
  always_comb begin
    if (command_data < 16'(SETPOINT_MIN)) begin
      setpoint_clamped = SETPOINT_MIN;
    end else if (command_data > 16'(SETPOINT_MAX)) begin
      setpoint_clamped = SETPOINT_MAX;
    end else begin
      setpoint_clamped = command_data[6:0];
    end
  end

  assign writes_config = (command_address == ADDR_LANE_EN)
                       | (command_address == ADDR_SETPOINT0)
                       | (command_address == ADDR_SETPOINT1);

  assign written_value = (command_address == ADDR_LANE_EN) ? {14'h0000, command_data[1:0]}
                                                           : {9'h000, setpoint_clamped};

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en        <= 2'b00;
      setpoint0      <= SETPOINT_MIN;
      setpoint1      <= SETPOINT_MIN;
      config_written <= 1'b0;
      bist_request   <= 1'b0;
    end else begin
      if (write_now && command_address == ADDR_LANE_EN) begin
        lane_en <= command_data[1:0];
      end

      if (write_now && command_address == ADDR_SETPOINT0) begin
        setpoint0 <= setpoint_clamped;
      end

      if (write_now && command_address == ADDR_SETPOINT1) begin
        setpoint1 <= setpoint_clamped;
      end

      config_written <= write_now & writes_config;
      bist_request   <= write_now & (command_address == ADDR_BIST_CTRL) & command_data[0];
    end
  end

  // ==========================================================================
  // Flags
  // ==========================================================================

  logic [6:0] flags;

  // An event in the cycle of the clearing read is kept for the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 7'h40;
    end else if (read_now && command_address == ADDR_FLAGS) begin
      flags <= {1'b0, flag_events};
    end else begin
      flags <= flags | {1'b0, flag_events};
    end
  end

  // ==========================================================================
  // Counter high halves
  // ==========================================================================

  logic [1:0][15:0] frames_high;
  logic [1:0][15:0] discards_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_high   <= '0;
      discards_high <= '0;
    end else begin
      if (read_now && command_address == ADDR_FRAMES0_LO) begin
        frames_high[0] <= frames_count[0][31:16];
      end

      if (read_now && command_address == ADDR_FRAMES1_LO) begin
        frames_high[1] <= frames_count[1][31:16];
      end

      if (read_now && command_address == ADDR_DISCARDS0_LO) begin
        discards_high[0] <= discard_count[0][31:16];
      end

      if (read_now && command_address == ADDR_DISCARDS1_LO) begin
        discards_high[1] <= discard_count[1][31:16];
      end
    end
  end

  // ==========================================================================
  // Read and response
  // ==========================================================================

  always_comb begin
    case (command_address)
      ADDR_ID:           read_value = CHIP_ID;
      ADDR_LANE_EN:      read_value = {14'h0000, lane_en};
      ADDR_SETPOINT0:    read_value = {9'h000, setpoint0};
      ADDR_SETPOINT1:    read_value = {9'h000, setpoint1};
      ADDR_BIST_STATUS:  read_value = {8'h00, bist_status};
      ADDR_FLAGS:        read_value = {9'h000, flags};
      ADDR_STATUS:       read_value = {12'h000, status};
      ADDR_FRAMES0_LO:   read_value = frames_count[0][15:0];
      ADDR_FRAMES0_HI:   read_value = frames_high[0];
      ADDR_FRAMES1_LO:   read_value = frames_count[1][15:0];
      ADDR_FRAMES1_HI:   read_value = frames_high[1];
      ADDR_DISCARDS0_LO: read_value = discard_count[0][15:0];
      ADDR_DISCARDS0_HI: read_value = discards_high[0];
      ADDR_DISCARDS1_LO: read_value = discard_count[1][15:0];
      ADDR_DISCARDS1_HI: read_value = discards_high[1];
      default:           read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 16'h0000;
    end else if (execute) begin
      response_data <= (write_now & writes_config) ? written_value : read_value;
    end
  end

endmodule
