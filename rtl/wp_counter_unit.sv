// Line counters: the four counter macros, their update queues and read-modify-write engines.
module wp_counter_unit #(
  parameter int DEPTH = 10
) (
  input  logic                  clk,
  input  logic [3:0]            clk_g,          // queue bank k of each pair on clk_g[k]
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  test_en,

  // UPDATE BUNDLE
  input  logic                  upd_valid,
  input  logic [3:0]            upd_row_en,
  input  logic [3:0][11:0]      upd_row_addr,
  input  logic [3:0][1:0]       upd_row_dm,
  input  logic [3:0][1:0]       upd_row_ds,
  input  logic [3:0]            upd_row_mark,
  input  logic [3:0][1:0]       upd_col_en,
  input  logic [3:0][1:0][11:0] upd_col_addr,
  input  logic [3:0][1:0][1:0]  upd_col_dm,
  input  logic [3:0][1:0][1:0]  upd_col_ds,
  output logic                  upd_hold,
  output logic                  idle,

  // CLEAR
  input  logic                  wipe_en,
  input  logic [9:0]            wipe_addr,
  input  logic                  commit_wipe,
  input  logic                  commit_is_col,
  input  logic [11:0]           commit_line,

  // LIST BUILD
  input  logic                  build_row_scan,
  input  logic                  build_col_scan,
  input  logic                  build_row_read,
  input  logic [9:0]            build_row_word,
  input  logic                  build_col_read,
  input  logic [8:0]            build_col_word,
  output logic [31:0]           row_multi_word,
  output logic [31:0]           row_single_word,
  output logic [63:0]           col_multi_word,
  output logic [63:0]           col_single_word,

  // SECOND BUILD PASS
  input  logic                  order_req,
  input  logic [9:0]            order_word,
  input  logic [3:0]            order_below_must,
  input  logic [3:0]            order_below_other,
  input  logic                  order_ok,
  output logic                  order_take,
  input  logic [4:0]            order_tag_base,
  input  logic [4:0]            cols_left,
  output logic                  order_done,
  output logic [3:0]            order_listed,
  output logic [9:0]            order_done_word,

  // ROW LIST WRITES
  input  logic                  list_track,
  output logic                  list_write,
  output logic [11:0]           list_write_row,
  output logic [4:0]            list_write_tag,
  output logic                  list_write_mark,
  output logic [4:0]            list_write_multi,
  output logic [4:0]            list_write_single,

  // COLUMN READS
  input  logic                  stream_req,
  input  logic [11:0]           stream_line,
  input  logic [8:0]            stream_word,
  output logic                  stream_ready,
  output logic [11:0]           stream_resp_multi,
  output logic [11:0]           stream_resp_single,

  input  logic [19:0]           bist_bus,
  output logic [3:0]            bist_fail
);

  // Bundles keep coming in the cycle of a hold rise and the six cycles after it.
  localparam int SKID       = 7;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  // ENTRIES
  logic [3:0]            row_push;
  logic [3:0][16:0]      row_entry;
  logic [3:0]            col_push;
  logic [3:0][27:0]      col_entry;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [1:0] dm0;
    logic [1:0] ds0;
    logic [1:0] dm1;
    logic [1:0] ds1;
    logic [3:0] codeword;

    assign dm0      = upd_col_en[i][0] ? upd_col_dm[i][0] : 2'b00;
    assign ds0      = upd_col_en[i][0] ? upd_col_ds[i][0] : 2'b00;
    assign dm1      = upd_col_en[i][1] ? upd_col_dm[i][1] : 2'b00;
    assign ds1      = upd_col_en[i][1] ? upd_col_ds[i][1] : 2'b00;
    assign codeword = upd_col_en[i][0] ? upd_col_addr[i][0][11:8] : upd_col_addr[i][1][11:8];

    assign row_push[i]  = upd_valid && upd_row_en[i];
    assign row_entry[i] = {upd_row_addr[i], upd_row_dm[i], upd_row_ds[i], upd_row_mark[i]};
    assign col_push[i]  = upd_valid && (|upd_col_en[i]);
    assign col_entry[i] = {codeword, upd_col_addr[i][0][7:0], dm0, ds0, upd_col_addr[i][1][7:0], dm1, ds1};
  end

  // HOLD
  logic [3:0][LEVEL_BITS-1:0] row_level_next;
  logic [3:0][LEVEL_BITS-1:0] col_level_next;
  logic                       hold_next;

  always_comb begin
    hold_next = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (row_level_next[i] > LEVEL_BITS'(DEPTH - SKID - 1)) begin
        hold_next = 1'b1;
      end
      if (col_level_next[i] > LEVEL_BITS'(DEPTH - SKID - 1)) begin
        hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_hold <= 1'b0;
    end else begin
      upd_hold <= hold_next;
    end
  end

  // ROW PAIR
  logic        row_men_multi;
  logic        row_men_single;
  logic        row_wen;
  logic        row_ren_multi;
  logic        row_ren_single;
  logic [9:0]  row_addr;
  logic [31:0] row_din_multi;
  logic [31:0] row_din_single;
  logic [31:0] row_dout_multi;
  logic [31:0] row_dout_single;
  logic        row_idle;

  wp_count_update #(
    .COLUMN (1'b0),
    .DEPTH  (DEPTH)
  ) u_row_update (
    .clk                (clk),
    .clk_g              (clk_g),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .push               (row_push),
    .push_data          (row_entry),
    .level_next         (row_level_next),
    .wipe_line          (commit_wipe && !commit_is_col),
    .wipe_line_addr     (commit_line),
    .wipe_word          (wipe_en),
    .wipe_word_addr     (wipe_addr),
    .scan_busy          (build_row_scan),
    .scan_read          (build_row_read),
    .scan_addr          (build_row_word),
    .stream_req         (1'b0),
    .stream_line        (12'd0),
    .stream_word        (10'd0),
    .stream_ready       (),
    .stream_resp_mark   (),
    .stream_resp_multi  (),
    .stream_resp_single (),
    .order_req          (order_req),
    .order_word         (order_word),
    .order_below_must   (order_below_must),
    .order_below_other  (order_below_other),
    .order_ok           (order_ok),
    .order_take         (order_take),
    .order_tag_base     (order_tag_base),
    .cols_left          (cols_left),
    .order_done         (order_done),
    .order_listed       (order_listed),
    .order_done_word    (order_done_word),
    .list_track         (list_track),
    .list_write         (list_write),
    .list_write_row     (list_write_row),
    .list_write_tag     (list_write_tag),
    .list_write_mark    (list_write_mark),
    .list_write_multi   (list_write_multi),
    .list_write_single  (list_write_single),
    .idle               (row_idle),
    .mem_men_multi      (row_men_multi),
    .mem_men_single     (row_men_single),
    .mem_wen            (row_wen),
    .mem_ren_multi      (row_ren_multi),
    .mem_ren_single     (row_ren_single),
    .mem_addr           (row_addr),
    .mem_din_multi      (row_din_multi),
    .mem_din_single     (row_din_single),
    .mem_dout_multi     (row_dout_multi),
    .mem_dout_single    (row_dout_single)
  );

  wp_sram #(
    .WORDS        (1024),
    .BITS         (32),
    .NUMBER       (4),
    .DIN_REGISTER (1'b0)
  ) u_row_multi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (row_men_multi),
    .wen       (row_wen),
    .ren       (row_ren_multi),
    .addr      (row_addr),
    .din       (row_din_multi),
    .din_held  (),
    .dout      (row_dout_multi),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  wp_sram #(
    .WORDS        (1024),
    .BITS         (32),
    .NUMBER       (5),
    .DIN_REGISTER (1'b0)
  ) u_row_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (row_men_single),
    .wen       (row_wen),
    .ren       (row_ren_single),
    .addr      (row_addr),
    .din       (row_din_single),
    .din_held  (),
    .dout      (row_dout_single),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  // COLUMN PAIR
  logic        col_men_multi;
  logic        col_men_single;
  logic        col_wen;
  logic        col_ren_multi;
  logic        col_ren_single;
  logic [8:0]  col_addr;
  logic [63:0] col_din_multi;
  logic [63:0] col_din_single;
  logic [63:0] col_dout_multi;
  logic [63:0] col_dout_single;
  logic        col_idle;

  wp_count_update #(
    .COLUMN (1'b1),
    .DEPTH  (DEPTH)
  ) u_col_update (
    .clk                (clk),
    .clk_g              (clk_g),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .push               (col_push),
    .push_data          (col_entry),
    .level_next         (col_level_next),
    .wipe_line          (commit_wipe && commit_is_col),
    .wipe_line_addr     (commit_line),
    .wipe_word          (wipe_en && !wipe_addr[9]),
    .wipe_word_addr     (wipe_addr[8:0]),
    .scan_busy          (build_col_scan),
    .scan_read          (build_col_read),
    .scan_addr          (build_col_word),
    .stream_req         (stream_req),
    .stream_line        (stream_line),
    .stream_word        (stream_word),
    .stream_ready       (stream_ready),
    .stream_resp_mark   (),
    .stream_resp_multi  (stream_resp_multi),
    .stream_resp_single (stream_resp_single),
    .order_req          (1'b0),
    .order_word         (9'd0),
    .order_below_must   (4'd0),
    .order_below_other  (4'd0),
    .order_ok           (1'b0),
    .order_take         (),
    .order_tag_base     (5'd0),
    .cols_left          (5'd0),
    .order_done         (),
    .order_listed       (),
    .order_done_word    (),
    .list_track         (1'b0),
    .list_write         (),
    .list_write_row     (),
    .list_write_tag     (),
    .list_write_mark    (),
    .list_write_multi   (),
    .list_write_single  (),
    .idle               (col_idle),
    .mem_men_multi      (col_men_multi),
    .mem_men_single     (col_men_single),
    .mem_wen            (col_wen),
    .mem_ren_multi      (col_ren_multi),
    .mem_ren_single     (col_ren_single),
    .mem_addr           (col_addr),
    .mem_din_multi      (col_din_multi),
    .mem_din_single     (col_din_single),
    .mem_dout_multi     (col_dout_multi),
    .mem_dout_single    (col_dout_single)
  );

  wp_sram #(
    .WORDS        (512),
    .BITS         (64),
    .NUMBER       (6),
    .DIN_REGISTER (1'b0)
  ) u_col_multi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (col_men_multi),
    .wen       (col_wen),
    .ren       (col_ren_multi),
    .addr      (col_addr),
    .din       (col_din_multi),
    .din_held  (),
    .dout      (col_dout_multi),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[2])
  );

  wp_sram #(
    .WORDS        (512),
    .BITS         (64),
    .NUMBER       (7),
    .DIN_REGISTER (1'b0)
  ) u_col_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (col_men_single),
    .wen       (col_wen),
    .ren       (col_ren_single),
    .addr      (col_addr),
    .din       (col_din_single),
    .din_held  (),
    .dout      (col_dout_single),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[3])
  );

  // SHARED OUTPUTS
  assign row_multi_word  = row_dout_multi;
  assign row_single_word = row_dout_single;
  assign col_multi_word  = col_dout_multi;
  assign col_single_word = col_dout_single;

  assign idle = row_idle && col_idle;

endmodule
