// Codeword table unit with ingress, four table banks, clear, sweeps and recount slices.
module wp_table_unit (
  input  logic [3:0]            clk_g,          // core clock, one per scan group
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  test_en,

  // FAIL-RECORD PORT
  input  logic                  fr_valid,
  input  logic [31:0]           fr_data,
  output logic                  fr_ready,
  input  logic                  accept_en,

  // CLEAR AND EVENTS
  input  logic                  clear_start,
  output logic                  clear_done,
  output logic                  ev_start,
  output logic                  ev_end,
  output logic                  ev_fail,
  output logic                  ev_bad,
  output logic                  ev_overflow,
  output logic                  ev_repeat,

  // SWEEPS AND SPARES
  input  logic                  sweep_start,
  input  logic                  sweep_recount,
  input  logic [7:0]            sweep_start_group,
  output logic                  sweep_done,
  input  logic                  spare_commit,
  input  logic                  spare_is_col,
  input  logic [11:0]           spare_addr,
  input  logic                  spares_clear,

  // UPDATE BUNDLE
  output logic                  upd_valid,
  output logic [3:0]            upd_row_en,
  output logic [3:0][11:0]      upd_row_addr,
  output logic [3:0][1:0]       upd_row_dm,
  output logic [3:0][1:0]       upd_row_ds,
  output logic [3:0]            upd_row_mark,
  output logic [3:0][1:0]       upd_col_en,
  output logic [3:0][1:0][11:0] upd_col_addr,
  output logic [3:0][1:0][1:0]  upd_col_dm,
  output logic [3:0][1:0][1:0]  upd_col_ds,
  input  logic                  upd_hold,

  // BIST
  input  logic [19:0]           bist_bus,
  output logic [3:0]            bist_fail
);

  // INGRESS
  logic        clearing;
  logic        read_valid;
  logic [9:0]  read_set;
  logic        rmw_valid;
  logic [15:0] rmw_tag;
  logic [7:0]  rmw_position;
  logic [9:0]  rmw_set;
  logic        bypass_next;

  // Kept on group 0, the root that fr_rclk is forwarded from.
  wp_ingress u_ingress (
    .clk          (clk_g[0]),
    .rst_n        (rst_n),
    .fr_valid     (fr_valid),
    .fr_data      (fr_data),
    .fr_ready     (fr_ready),
    .accept_en    (accept_en),
    .clearing     (clearing),
    .ev_start     (ev_start),
    .ev_end       (ev_end),
    .ev_fail      (ev_fail),
    .ev_bad       (ev_bad),
    .read_valid   (read_valid),
    .read_set     (read_set),
    .rmw_valid    (rmw_valid),
    .rmw_tag      (rmw_tag),
    .rmw_position (rmw_position),
    .rmw_set      (rmw_set),
    .bypass_next  (bypass_next)
  );

  // UPDATE STAGE
  logic [3:0][63:0] bank_data;
  logic [3:0][63:0] bank_held;
  logic [3:0][43:0] read_word;
  logic [3:0][43:0] held_word;
  logic [3:0]       write_en;
  logic [43:0]      write_word;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_word[w] = bank_data[w][63:20];
      held_word[w] = bank_held[w][63:20];
    end
  end

  wp_table_update u_update (
    .clk          (clk_g[0]),
    .rst_n        (rst_n),
    .rmw_valid    (rmw_valid),
    .rmw_tag      (rmw_tag),
    .rmw_position (rmw_position),
    .bypass_next  (bypass_next),
    .read_word    (read_word),
    .held_word    (held_word),
    .write_en     (write_en),
    .write_word   (write_word),
    .ev_repeat    (ev_repeat),
    .ev_overflow  (ev_overflow)
  );

  // CLEAR AND SWEEP SEQUENCER
  logic       issue_write;
  logic       issue_read;
  logic [9:0] issue_set;
  logic       entry_valid;
  logic       recount;

  wp_table_sweep u_sweep (
    .clk           (clk_g[0]),
    .rst_n         (rst_n),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .clearing      (clearing),
    .sweep_start   (sweep_start),
    .sweep_recount (sweep_recount),
    .spare_is_col  (spare_is_col),
    .spare_addr    (spare_addr),
    .start_group   (sweep_start_group),
    .sweep_done    (sweep_done),
    .upd_hold      (upd_hold),
    .issue_write   (issue_write),
    .issue_read    (issue_read),
    .issue_set     (issue_set),
    .entry_valid   (entry_valid),
    .recount       (recount)
  );

  // BANK PORTS
  // The port registers and the update result sit in each bank's wrapper, so
  // the update stage ends at the banks and edge 6 is still the write. Ingress
  // reads and writes fall on opposite edge parities, and clears and sweeps
  // never overlap ingress, so the sources never compete.
  logic [9:0]      port_addr;
  logic            port_read;
  logic [3:0]      port_write;
  logic [3:0]      port_men;
  logic [63:0]     port_din;

  always_comb begin
    if (issue_write) begin
      port_addr = issue_set;
    end else if (read_valid) begin
      port_addr = read_set;
    end else if (rmw_valid) begin
      port_addr = rmw_set;
    end else begin
      port_addr = issue_set;
    end
    port_read  = !issue_write && (read_valid || (!rmw_valid && issue_read));
    port_write = {4{issue_write}} | write_en;
    port_men   = {4{port_read}} | port_write;
    port_din   = issue_write ? 64'd0 : {write_word, 20'd0};
  end

  // TABLE BANKS, ONE WAY EACH
  // Bank k, its port registers and its recount slice are on scan group k, so
  // the four groups share the table unit equally.
  wp_sram #(
    .WORDS  (1024),
    .BITS   (64),
    .NUMBER (0)
  ) u_bank0 (
    .clk       (clk_g[0]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (port_men[0]),
    .wen       (port_write[0]),
    .ren       (port_read),
    .addr      (port_addr),
    .din       (port_din),
    .din_held  (bank_held[0]),
    .dout      (bank_data[0]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  wp_sram #(
    .WORDS  (1024),
    .BITS   (64),
    .NUMBER (1)
  ) u_bank1 (
    .clk       (clk_g[1]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (port_men[1]),
    .wen       (port_write[1]),
    .ren       (port_read),
    .addr      (port_addr),
    .din       (port_din),
    .din_held  (bank_held[1]),
    .dout      (bank_data[1]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  wp_sram #(
    .WORDS  (1024),
    .BITS   (64),
    .NUMBER (2)
  ) u_bank2 (
    .clk       (clk_g[2]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (port_men[2]),
    .wen       (port_write[2]),
    .ren       (port_read),
    .addr      (port_addr),
    .din       (port_din),
    .din_held  (bank_held[2]),
    .dout      (bank_data[2]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[2])
  );

  wp_sram #(
    .WORDS  (1024),
    .BITS   (64),
    .NUMBER (3)
  ) u_bank3 (
    .clk       (clk_g[3]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (port_men[3]),
    .wen       (port_write[3]),
    .ren       (port_read),
    .addr      (port_addr),
    .din       (port_din),
    .din_held  (bank_held[3]),
    .dout      (bank_data[3]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[3])
  );

  // RECOUNT SLICES, ONE AT EACH BANK
  logic [3:0] active;

  wp_recount_slice u_slice0 (
    .clk          (clk_g[0]),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .spare_commit (spare_commit),
    .spare_is_col (spare_is_col),
    .spare_addr   (spare_addr),
    .spares_clear (spares_clear),
    .recount      (recount),
    .entry_valid  (entry_valid),
    .entry        (bank_data[0][63:28]),
    .row_en       (upd_row_en[0]),
    .row_addr     (upd_row_addr[0]),
    .row_dm       (upd_row_dm[0]),
    .row_ds       (upd_row_ds[0]),
    .row_mark     (upd_row_mark[0]),
    .col_en       (upd_col_en[0]),
    .col_addr     (upd_col_addr[0]),
    .col_dm       (upd_col_dm[0]),
    .col_ds       (upd_col_ds[0]),
    .active       (active[0])
  );

  wp_recount_slice u_slice1 (
    .clk          (clk_g[1]),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .spare_commit (spare_commit),
    .spare_is_col (spare_is_col),
    .spare_addr   (spare_addr),
    .spares_clear (spares_clear),
    .recount      (recount),
    .entry_valid  (entry_valid),
    .entry        (bank_data[1][63:28]),
    .row_en       (upd_row_en[1]),
    .row_addr     (upd_row_addr[1]),
    .row_dm       (upd_row_dm[1]),
    .row_ds       (upd_row_ds[1]),
    .row_mark     (upd_row_mark[1]),
    .col_en       (upd_col_en[1]),
    .col_addr     (upd_col_addr[1]),
    .col_dm       (upd_col_dm[1]),
    .col_ds       (upd_col_ds[1]),
    .active       (active[1])
  );

  wp_recount_slice u_slice2 (
    .clk          (clk_g[2]),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .spare_commit (spare_commit),
    .spare_is_col (spare_is_col),
    .spare_addr   (spare_addr),
    .spares_clear (spares_clear),
    .recount      (recount),
    .entry_valid  (entry_valid),
    .entry        (bank_data[2][63:28]),
    .row_en       (upd_row_en[2]),
    .row_addr     (upd_row_addr[2]),
    .row_dm       (upd_row_dm[2]),
    .row_ds       (upd_row_ds[2]),
    .row_mark     (upd_row_mark[2]),
    .col_en       (upd_col_en[2]),
    .col_addr     (upd_col_addr[2]),
    .col_dm       (upd_col_dm[2]),
    .col_ds       (upd_col_ds[2]),
    .active       (active[2])
  );

  wp_recount_slice u_slice3 (
    .clk          (clk_g[3]),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .spare_commit (spare_commit),
    .spare_is_col (spare_is_col),
    .spare_addr   (spare_addr),
    .spares_clear (spares_clear),
    .recount      (recount),
    .entry_valid  (entry_valid),
    .entry        (bank_data[3][63:28]),
    .row_en       (upd_row_en[3]),
    .row_addr     (upd_row_addr[3]),
    .row_dm       (upd_row_dm[3]),
    .row_ds       (upd_row_ds[3]),
    .row_mark     (upd_row_mark[3]),
    .col_en       (upd_col_en[3]),
    .col_addr     (upd_col_addr[3]),
    .col_dm       (upd_col_dm[3]),
    .col_ds       (upd_col_ds[3]),
    .active       (active[3])
  );

  // Each slice registers its own lanes, so the bundle is valid when any is.
  always_comb begin
    upd_valid = |active;
  end

endmodule
