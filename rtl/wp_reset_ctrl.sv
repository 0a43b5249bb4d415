// Reset generation for the core domain and the SPI frame logic, bypassed to rst_n in test mode.
module wp_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic soft_request,   // one-cycle pulse from the register file
  output logic chip_rst_n,     // core domain, rst_n alone
  output logic core_rst_n,     // core domain, rst_n or soft reset
  output logic frame_rst_n     // SPI frame logic, released by spi_cs_n falling once armed
);

  logic       release_n;
  logic       arm_rst_n;      // rst_n low with spi_cs_n low
  logic       frame_armed;
  logic       soft_q;
  logic [1:0] soft_count;

  // SYNCHRONIZED RELEASE
  wp_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // FRAME ARMING
  // A chip reset that finds spi_cs_n low clears frame_armed at once, and only
  // spi_cs_n high sets it again, so a release of rst_n inside a frame leaves the
  // rest of that frame in reset. spi_cs_n is sampled here without a synchronizer
  // on purpose. A late or metastable arm can only meet a fall of spi_cs_n, when
  // every frame flip-flop is at its reset value and spi_sclk is low. In test
  // mode spi_cs_n carries scan data and is kept off this flip-flop.
  always_ff @(posedge clk or negedge arm_rst_n) begin
    if (!arm_rst_n) begin
      frame_armed <= 1'b0;
    end else if (spi_cs_n && !test_mode) begin
      frame_armed <= 1'b1;
    end
  end

  // SOFT RESET, FOUR CYCLES
  // Requests that arrive while a soft reset runs are dropped.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      soft_q     <= 1'b0;
      soft_count <= 2'd0;
    end else if (soft_q) begin
      soft_q     <= soft_count != 2'd3;
      soft_count <= soft_count + 2'd1;
    end else begin
      soft_q     <= soft_request;
    end
  end

  // TEST MODE BYPASS
  // In test mode scan data must never reset a flip-flop, so every reset comes
  // straight from rst_n, and the soft reset and spi_cs_n terms are dropped.
  always_comb begin
    if (test_mode) begin
      chip_rst_n  = rst_n;
      core_rst_n  = rst_n;
      arm_rst_n   = rst_n;
      frame_rst_n = rst_n;
    end else begin
      chip_rst_n  = release_n;
      core_rst_n  = release_n & ~soft_q;
      arm_rst_n   = rst_n | spi_cs_n;
      frame_rst_n = frame_armed & ~spi_cs_n;
    end
  end

endmodule
