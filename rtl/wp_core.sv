// Windowpane-RA core with its units, clock and reset control, scan tails and test-mode outputs.
module wp_core (
  input  logic        fr_clk,
  input  logic        fr_valid,
  input  logic [31:0] fr_data,
  output logic        fr_ready,
  output logic        fr_rclk,
  output logic        res_clk,
  output logic        res_valid,
  output logic [15:0] res_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk_a,
  input  logic        scan_clk_b,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_head,      // first scan input of each chain, joined by the scan stitcher
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]  scan_out
);

  // CLOCKS
  logic [3:0] clk_core_g;
  logic       clk_spi_g;

  wp_clock_ctrl u_clocks (
    .core_clk   (fr_clk),
    .spi_clk    (spi_sclk),
    .scan_clk_a (scan_clk_a),
    .scan_clk_b (scan_clk_b),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_core_g (clk_core_g),
    .clk_spi_g  (clk_spi_g)
  );

  // The forwarded clocks leave from the group roots of the registers that
  // launch their ports (ingress on group 0, result port on group 1), so they
  // follow the same multiplexer as the port registers.
  assign fr_rclk = clk_core_g[0];
  assign res_clk = clk_core_g[1];

  // RESETS
  logic chip_rst_n;
  logic core_rst_n;
  logic frame_rst_n;
  logic soft_request;

  wp_reset_ctrl u_resets (
    .clk          (clk_core_g[2]),
    .rst_n        (rst_n),
    .spi_cs_n     (spi_cs_n),
    .test_mode    (test_mode),
    .soft_request (soft_request),
    .chip_rst_n   (chip_rst_n),
    .core_rst_n   (core_rst_n),
    .frame_rst_n  (frame_rst_n)
  );

  // TABLE UNIT AND ANALYSIS
  logic                   accept_en;
  logic                   clear_start;
  logic                   clear_done;
  logic                   ev_start;
  logic                   ev_end;
  logic                   ev_fail;
  logic                   ev_bad;
  logic                   ev_overflow;
  logic                   ev_repeat;
  logic                   sweep_start;
  logic                   sweep_recount;
  logic [7:0]             sweep_start_group;
  logic                   sweep_done;
  logic                   spare_commit;
  logic                   spare_is_col;
  logic [11:0]            spare_addr;
  logic                   spares_clear;
  logic                   upd_valid;
  logic [3:0]             upd_row_en;
  logic [3:0][11:0]       upd_row_addr;
  logic [3:0][1:0]        upd_row_dm;
  logic [3:0][1:0]        upd_row_ds;
  logic [3:0]             upd_row_mark;
  logic [3:0][1:0]        upd_col_en;
  logic [3:0][1:0][11:0]  upd_col_addr;
  logic [3:0][1:0][1:0]   upd_col_dm;
  logic [3:0][1:0][1:0]   upd_col_ds;
  logic                   upd_hold;
  logic [19:0]            bist_bus;
  logic [9:0]             bist_fail;
  logic                   bist_start;
  logic                   bist_go;
  logic                   bist_done;
  logic                   bist_ended;
  logic                   fault_enable;
  logic [3:0]             fault_number;
  logic [15:0]            status;
  logic [15:0]            stat_verdict;
  logic [15:0]            stat_spares;
  logic [15:0]            stat_records;
  logic [15:0]            stat_bad_records;
  logic [15:0]            stat_overflows;
  logic [15:0]            stat_repeats;
  logic [15:0]            stat_steps;
  logic [15:0]            stat_last_step;
  logic [15:0]            stat_max_step;
  logic [12:0]            stat_whole_step;

  wp_table_unit u_table (
    .clk_g         (clk_core_g),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .test_en       (scan_en),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_ready      (fr_ready),
    .accept_en     (accept_en),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .ev_start      (ev_start),
    .ev_end        (ev_end),
    .ev_fail       (ev_fail),
    .ev_bad        (ev_bad),
    .ev_overflow   (ev_overflow),
    .ev_repeat     (ev_repeat),
    .sweep_start   (sweep_start),
    .sweep_recount (sweep_recount),
    .sweep_start_group (sweep_start_group),
    .sweep_done    (sweep_done),
    .spare_commit  (spare_commit),
    .spare_is_col  (spare_is_col),
    .spare_addr    (spare_addr),
    .spares_clear  (spares_clear),
    .upd_valid     (upd_valid),
    .upd_row_en    (upd_row_en),
    .upd_row_addr  (upd_row_addr),
    .upd_row_dm    (upd_row_dm),
    .upd_row_ds    (upd_row_ds),
    .upd_row_mark  (upd_row_mark),
    .upd_col_en    (upd_col_en),
    .upd_col_addr  (upd_col_addr),
    .upd_col_dm    (upd_col_dm),
    .upd_col_ds    (upd_col_ds),
    .upd_hold      (upd_hold),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[3:0])
  );

  wp_analysis u_analysis (
    .clk_g            (clk_core_g),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_en          (scan_en),
    .accept_en        (accept_en),
    .clear_start      (clear_start),
    .sweep_start      (sweep_start),
    .sweep_recount    (sweep_recount),
    .sweep_start_group (sweep_start_group),
    .spare_commit     (spare_commit),
    .spare_is_col     (spare_is_col),
    .spare_addr       (spare_addr),
    .spares_clear     (spares_clear),
    .upd_hold         (upd_hold),
    .clear_done       (clear_done),
    .ev_start         (ev_start),
    .ev_end           (ev_end),
    .ev_fail          (ev_fail),
    .ev_bad           (ev_bad),
    .ev_overflow      (ev_overflow),
    .ev_repeat        (ev_repeat),
    .sweep_done       (sweep_done),
    .upd_valid        (upd_valid),
    .upd_row_en       (upd_row_en),
    .upd_row_addr     (upd_row_addr),
    .upd_row_dm       (upd_row_dm),
    .upd_row_ds       (upd_row_ds),
    .upd_row_mark     (upd_row_mark),
    .upd_col_en       (upd_col_en),
    .upd_col_addr     (upd_col_addr),
    .upd_col_dm       (upd_col_dm),
    .upd_col_ds       (upd_col_ds),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .bist_start       (bist_start),
    .bist_go          (bist_go),
    .bist_done        (bist_done),
    .status           (status),
    .stat_verdict     (stat_verdict),
    .stat_spares      (stat_spares),
    .stat_records     (stat_records),
    .stat_bad_records (stat_bad_records),
    .stat_overflows   (stat_overflows),
    .stat_repeats     (stat_repeats),
    .stat_steps       (stat_steps),
    .stat_last_step   (stat_last_step),
    .stat_max_step    (stat_max_step),
    .stat_whole_step  (stat_whole_step),
    .bist_bus         (bist_bus),
    .bist_fail        (bist_fail[9:4])
  );

  // BIST CONTROLLER
  wp_bist_ctrl u_bist (
    .clk          (clk_core_g[3]),
    .rst_n        (core_rst_n),
    .go           (bist_go),
    .fault_enable (fault_enable),
    .fault_number (fault_number),
    .bist_bus     (bist_bus),
    .done         (bist_done),
    .ended        (bist_ended)
  );

  // SPI AND REGISTERS
  logic [6:0]  spi_addr;
  logic [15:0] spi_write_data;
  logic        spi_write_toggle;
  logic        spi_read_toggle;
  logic        spi_status_toggle;
  logic [15:0] spi_read_data;
  logic [3:0]  spi_status;
  logic        spi_data_out;

  // The request toggles and their address and data registers take rst_n
  // directly, because spi_sclk runs only inside frames. They load only at bits
  // 2, 8 and 24 of a frame that the frame reset has let run, so the release of
  // rst_n never meets a change at their inputs.
  wp_spi u_spi (
    .clk           (clk_spi_g),
    .rst_n         (rst_n),
    .frame_rst_n   (frame_rst_n),
    .mosi          (spi_mosi),
    .miso          (spi_data_out),
    .status        (spi_status),
    .read_data     (spi_read_data),
    .addr          (spi_addr),
    .write_data    (spi_write_data),
    .write_toggle  (spi_write_toggle),
    .read_toggle   (spi_read_toggle),
    .status_toggle (spi_status_toggle)
  );

  wp_regs u_regs (
    .clk               (clk_core_g[2]),
    .chip_rst_n        (chip_rst_n),
    .core_rst_n        (core_rst_n),
    .spi_addr          (spi_addr),
    .spi_write_data    (spi_write_data),
    .spi_write_toggle  (spi_write_toggle),
    .spi_read_toggle   (spi_read_toggle),
    .spi_status_toggle (spi_status_toggle),
    .spi_read_data     (spi_read_data),
    .spi_status        (spi_status),
    .soft_request      (soft_request),
    .bist_start        (bist_start),
    .fault_enable      (fault_enable),
    .fault_number      (fault_number),
    .status            (status),
    .stat_verdict      (stat_verdict),
    .stat_spares       (stat_spares),
    .stat_records      (stat_records),
    .stat_bad_records  (stat_bad_records),
    .stat_overflows    (stat_overflows),
    .stat_repeats      (stat_repeats),
    .stat_steps        (stat_steps),
    .stat_last_step    (stat_last_step),
    .stat_max_step     (stat_max_step),
    .stat_whole_step   (stat_whole_step),
    .bist_fail         (bist_fail),
    .bist_ended        (bist_ended)
  );

  // SCAN TAILS
  // Inputs are tied low here. The scan stitcher moves each one to the last
  // flip-flop of its chain.
  logic [3:0] scan_tail;

  sg13g2_buf_1 u_scan_tail_0 (
    .A (1'b0),
    .X (scan_tail[0])
  );

  sg13g2_buf_1 u_scan_tail_1 (
    .A (1'b0),
    .X (scan_tail[1])
  );

  sg13g2_buf_1 u_scan_tail_2 (
    .A (1'b0),
    .X (scan_tail[2])
  );

  sg13g2_buf_1 u_scan_tail_3 (
    .A (1'b0),
    .X (scan_tail[3])
  );

  // TEST-MODE OUTPUTS
  always_comb begin
    spi_miso = test_mode ? scan_tail[0] : spi_data_out;
    scan_out = {3{test_mode}} & scan_tail[3:1];
  end

endmodule
