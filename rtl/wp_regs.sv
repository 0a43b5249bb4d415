// Register file in the core domain, with the detector of SPI requests and the read holding register.
module wp_regs (
  input  logic        clk,
  input  logic        chip_rst_n,       // request detector, rst_n alone
  input  logic        core_rst_n,       // registers, rst_n or soft reset

  // SPI requests
  input  logic [6:0]  spi_addr,
  input  logic [15:0] spi_write_data,
  input  logic        spi_write_toggle,
  input  logic        spi_read_toggle,
  input  logic        spi_status_toggle,
  output logic [15:0] spi_read_data,
  output logic [3:0]  spi_status,       // ready, region open, analysis running, BIST running

  // Control
  output logic        soft_request,
  output logic        bist_start,
  output logic        fault_enable,
  output logic [3:0]  fault_number,

  // Register sources
  input  logic [15:0] status,
  input  logic [15:0] stat_verdict,
  input  logic [15:0] stat_spares,
  input  logic [15:0] stat_records,
  input  logic [15:0] stat_bad_records,
  input  logic [15:0] stat_overflows,
  input  logic [15:0] stat_repeats,
  input  logic [15:0] stat_steps,
  input  logic [15:0] stat_last_step,
  input  logic [15:0] stat_max_step,
  input  logic [12:0] stat_whole_step,
  input  logic [9:0]  bist_fail,
  input  logic        bist_ended
);

  // REGISTER ADDRESSES
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_STATUS      = 7'h01;
  localparam logic [6:0] ADDR_CONTROL     = 7'h02;
  localparam logic [6:0] ADDR_BIST_FAULT  = 7'h03;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;
  localparam logic [6:0] ADDR_VERDICT     = 7'h05;
  localparam logic [6:0] ADDR_SPARES      = 7'h06;
  localparam logic [6:0] ADDR_RECORDS     = 7'h07;
  localparam logic [6:0] ADDR_BAD_RECORDS = 7'h08;
  localparam logic [6:0] ADDR_OVERFLOWS   = 7'h09;
  localparam logic [6:0] ADDR_REPEATS     = 7'h0A;
  localparam logic [6:0] ADDR_STEPS       = 7'h0B;
  localparam logic [6:0] ADDR_LAST_STEP   = 7'h0C;
  localparam logic [6:0] ADDR_MAX_STEP    = 7'h0D;
  localparam logic [6:0] ADDR_SCRATCH     = 7'h0E;
  localparam logic [6:0] ADDR_WHOLE_STEP  = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'h5752;

  // REQUEST DETECTOR
  // Kept out of the soft reset, so a soft reset never replays an old request.
  logic write_sync;
  logic read_sync;
  logic status_sync;
  logic write_seen;
  logic read_seen;
  logic status_seen;
  logic write_strobe;
  logic read_strobe;
  logic status_strobe;

  wp_sync u_sync_write (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (spi_write_toggle),
    .q     (write_sync)
  );

  wp_sync u_sync_read (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (spi_read_toggle),
    .q     (read_sync)
  );

  wp_sync u_sync_status (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (spi_status_toggle),
    .q     (status_sync)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      write_seen  <= 1'b0;
      read_seen   <= 1'b0;
      status_seen <= 1'b0;
    end else begin
      write_seen  <= write_sync;
      read_seen   <= read_sync;
      status_seen <= status_sync;
    end
  end

  assign write_strobe  = write_sync ^ write_seen;
  assign read_strobe   = read_sync ^ read_seen;
  assign status_strobe = status_sync ^ status_seen;

  // CONTROL PULSES
  // The address and data registers of the SPI domain hold still from the toggle
  // until the next frame, so they are read here without synchronizers.
  logic control_write;

  assign control_write = write_strobe && spi_addr == ADDR_CONTROL;
  assign soft_request  = control_write && spi_write_data[0];
  assign bist_start    = control_write && spi_write_data[1];

  // WRITABLE REGISTERS
  logic [4:0]  fault;
  logic [15:0] scratch;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fault   <= 5'd0;
      scratch <= 16'd0;
    end else if (write_strobe) begin
      if (spi_addr == ADDR_BIST_FAULT) begin
        fault <= spi_write_data[4:0];
      end
      if (spi_addr == ADDR_SCRATCH) begin
        scratch <= spi_write_data;
      end
    end
  end

  assign fault_number = fault[3:0];
  assign fault_enable = fault[4];

  // READ MULTIPLEXER
  logic [15:0] read_value;

  always_comb begin
    case (spi_addr)
      ADDR_ID:          read_value = CHIP_ID;
      ADDR_STATUS:      read_value = status;
      ADDR_BIST_FAULT:  read_value = {11'd0, fault};
      ADDR_BIST_RESULT: read_value = {bist_ended, 5'd0, bist_fail};
      ADDR_VERDICT:     read_value = stat_verdict;
      ADDR_SPARES:      read_value = stat_spares;
      ADDR_RECORDS:     read_value = stat_records;
      ADDR_BAD_RECORDS: read_value = stat_bad_records;
      ADDR_OVERFLOWS:   read_value = stat_overflows;
      ADDR_REPEATS:     read_value = stat_repeats;
      ADDR_STEPS:       read_value = stat_steps;
      ADDR_LAST_STEP:   read_value = stat_last_step;
      ADDR_MAX_STEP:    read_value = stat_max_step;
      ADDR_SCRATCH:     read_value = scratch;
      ADDR_WHOLE_STEP:  read_value = {3'd0, stat_whole_step};
      default:          read_value = 16'd0;
    endcase
  end

  // HOLDING REGISTERS FOR THE SPI DOMAIN
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_read_data <= 16'd0;
    end else if (read_strobe) begin
      spi_read_data <= read_value;
    end
  end

  // STATUS SNAPSHOT
  // Ready needs one of the idle, region, analysis or BIST states as well as no
  // clear, so the status byte shows ready low in reset and before the clear starts.
  // The four bits are taken in one cycle per frame and then held, so the byte
  // always shows one state. A soft reset leaves the snapshot alone, because it
  // could otherwise clear it while the frame logic loads it.
  logic ready;

  assign ready = (status[0] | status[1] | status[2] | status[4]) & !status[3];

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      spi_status <= 4'd0;
    end else if (status_strobe) begin
      spi_status <= {ready, status[1], status[2], status[4]};
    end
  end

endmodule
