// Analysis unit: sequencer, line counters, candidate lists, ranking and allocation, result port.
module wp_analysis (
  input  logic [3:0]            clk_g,          // core clock, one per scan group
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  test_en,        // scan enable, opens the clock gates

  // TABLE UNIT CONTROL
  output logic                  accept_en,
  output logic                  clear_start,
  output logic                  sweep_start,
  output logic                  sweep_recount,
  output logic [7:0]            sweep_start_group,
  output logic                  spare_commit,
  output logic                  spare_is_col,
  output logic [11:0]           spare_addr,
  output logic                  spares_clear,
  output logic                  upd_hold,

  // TABLE UNIT STATUS
  input  logic                  clear_done,
  input  logic                  ev_start,
  input  logic                  ev_end,
  input  logic                  ev_fail,
  input  logic                  ev_bad,
  input  logic                  ev_overflow,
  input  logic                  ev_repeat,
  input  logic                  sweep_done,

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

  // RESULT PORT
  output logic                  res_valid,
  output logic [15:0]           res_data,

  // BIST
  input  logic                  bist_start,
  output logic                  bist_go,
  input  logic                  bist_done,
  input  logic [19:0]           bist_bus,
  output logic [5:0]            bist_fail,

  // REGISTERS
  output logic [15:0]           status,
  output logic [15:0]           stat_verdict,
  output logic [15:0]           stat_spares,
  output logic [15:0]           stat_records,
  output logic [15:0]           stat_bad_records,
  output logic [15:0]           stat_overflows,
  output logic [15:0]           stat_repeats,
  output logic [15:0]           stat_steps,
  output logic [15:0]           stat_last_step,
  output logic [15:0]           stat_max_step,
  output logic [12:0]           stat_whole_step
);

  // SEQUENCER
  logic        wipe_en;
  logic [9:0]  wipe_addr;
  logic        counters_idle;
  logic        commit_wipe;
  logic        build_start;
  logic        build_done;
  logic        row_incomplete;
  logic        col_incomplete;
  logic        list_track;
  logic        col_pass_start;
  logic        col_step_start;
  logic        codeword_start;
  logic        col_done;
  logic        row_pass_start;
  logic        row_pass_timed;
  logic        row_done;
  logic        row_valid;
  logic [11:0] row_line;
  logic        row_mark;
  logic [4:0]  row_multi;
  logic [4:0]  row_single;
  logic        col_valid;
  logic [11:0] col_line;
  logic [11:0] col_multi;
  logic [11:0] col_single;
  logic [4:0]  rows_left;
  logic [4:0]  cols_left;
  logic        send_spare;
  logic        send_step;
  logic        send_verdict;
  logic        step_contended;
  logic        step_rebuilt;
  logic [10:0] step_cycles;
  logic [1:0]  verdict_code;
  logic [4:0]  rows_used;
  logic [4:0]  cols_used;
  logic        region_open;
  logic        st_idle;
  logic        st_analysis;
  logic        st_clearing;
  logic        st_bist;

  wp_sequencer u_seq (
    .clk            (clk_g[2]),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .accept_en      (accept_en),
    .clear_start    (clear_start),
    .sweep_start    (sweep_start),
    .sweep_recount  (sweep_recount),
    .spare_commit   (spare_commit),
    .spare_is_col   (spare_is_col),
    .spare_addr     (spare_addr),
    .spares_clear   (spares_clear),
    .clear_done     (clear_done),
    .ev_start       (ev_start),
    .ev_end         (ev_end),
    .ev_overflow    (ev_overflow),
    .sweep_done     (sweep_done),
    .wipe_en        (wipe_en),
    .wipe_addr      (wipe_addr),
    .counters_idle  (counters_idle),
    .upd_hold       (upd_hold),
    .commit_wipe    (commit_wipe),
    .build_start    (build_start),
    .build_done     (build_done),
    .row_incomplete (row_incomplete),
    .col_incomplete (col_incomplete),
    .list_track     (list_track),
    .col_pass_start (col_pass_start),
    .col_step_start (col_step_start),
    .codeword_start (codeword_start),
    .col_done       (col_done),
    .row_pass_start (row_pass_start),
    .row_pass_timed (row_pass_timed),
    .row_done       (row_done),
    .row_valid      (row_valid),
    .row_line       (row_line),
    .row_mark       (row_mark),
    .row_multi      (row_multi),
    .row_single     (row_single),
    .col_valid      (col_valid),
    .col_line       (col_line),
    .col_multi      (col_multi),
    .col_single     (col_single),
    .rows_left      (rows_left),
    .cols_left      (cols_left),
    .send_spare     (send_spare),
    .send_step      (send_step),
    .send_verdict   (send_verdict),
    .step_contended (step_contended),
    .step_rebuilt   (step_rebuilt),
    .step_cycles    (step_cycles),
    .whole_step     (stat_whole_step),
    .verdict_code   (verdict_code),
    .rows_used      (rows_used),
    .cols_used      (cols_used),
    .bist_start     (bist_start),
    .bist_go        (bist_go),
    .bist_done      (bist_done),
    .region_open    (region_open),
    .st_idle        (st_idle),
    .st_analysis    (st_analysis),
    .st_clearing    (st_clearing),
    .st_bist        (st_bist)
  );

  // COUNTERS
  logic        build_row_scan;
  logic        build_col_scan;
  logic        build_row_read;
  logic [9:0]  build_row_word;
  logic        build_col_read;
  logic [8:0]  build_col_word;
  logic [31:0] row_multi_word;
  logic [31:0] row_single_word;
  logic [63:0] col_multi_word;
  logic [63:0] col_single_word;
  logic        order_req;
  logic [9:0]  order_word;
  logic [3:0]  order_below_must;
  logic [3:0]  order_below_other;
  logic        order_room;
  logic        order_take;
  logic [4:0]  order_tag_base;
  logic        order_done;
  logic [3:0]  order_listed;
  logic [9:0]  order_done_word;
  logic [7:0]  order_slot;
  logic        list_write;
  logic [11:0] list_write_row;
  logic [4:0]  list_write_tag;
  logic        list_write_mark;
  logic [4:0]  list_write_multi;
  logic [4:0]  list_write_single;
  logic        count_req;
  logic [11:0] count_line;
  logic [8:0]  count_word;
  logic        count_ready;
  logic [11:0] count_resp_multi;
  logic [11:0] count_resp_single;

  wp_counter_unit u_counters (
    .clk                (clk_g[3]),
    .clk_g              (clk_g),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .test_en            (test_en),
    .upd_valid          (upd_valid),
    .upd_row_en         (upd_row_en),
    .upd_row_addr       (upd_row_addr),
    .upd_row_dm         (upd_row_dm),
    .upd_row_ds         (upd_row_ds),
    .upd_row_mark       (upd_row_mark),
    .upd_col_en         (upd_col_en),
    .upd_col_addr       (upd_col_addr),
    .upd_col_dm         (upd_col_dm),
    .upd_col_ds         (upd_col_ds),
    .upd_hold           (upd_hold),
    .idle               (counters_idle),
    .wipe_en            (wipe_en),
    .wipe_addr          (wipe_addr),
    .commit_wipe        (commit_wipe),
    .commit_is_col      (spare_is_col),
    .commit_line        (spare_addr),
    .build_row_scan     (build_row_scan),
    .build_col_scan     (build_col_scan),
    .build_row_read     (build_row_read),
    .build_row_word     (build_row_word),
    .build_col_read     (build_col_read),
    .build_col_word     (build_col_word),
    .row_multi_word     (row_multi_word),
    .row_single_word    (row_single_word),
    .col_multi_word     (col_multi_word),
    .col_single_word    (col_single_word),
    .order_req          (order_req),
    .order_word         (order_word),
    .order_below_must   (order_below_must),
    .order_below_other  (order_below_other),
    .order_ok           (order_room),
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
    .stream_req         (count_req),
    .stream_line        (count_line),
    .stream_word        (count_word),
    .stream_ready       (count_ready),
    .stream_resp_multi  (count_resp_multi),
    .stream_resp_single (count_resp_single),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail[3:0])
  );

  // LIST BUILD
  logic        row_push;
  logic        row_push_must;
  logic [11:0] row_push_line;
  logic        col_push;
  logic        col_push_must;
  logic [11:0] col_push_line;
  logic [8:0]  row_must_count;
  logic [8:0]  row_count;
  logic        build_list_read;
  logic [7:0]  build_list_slot;
  logic [22:0] row_read_word;
  logic [8:1][11:0] boundary;
  logic [8:1]  boundary_valid;
  logic [7:0]  start_slot;

  wp_list_build u_build (
    .clk               (clk_g[1]),
    .rst_n             (rst_n),
    .start             (build_start),
    .done              (build_done),
    .rows_left         (rows_left),
    .cols_left         (cols_left),
    .row_scan          (build_row_scan),
    .row_read          (build_row_read),
    .row_word          (build_row_word),
    .row_data          (row_multi_word),
    .col_scan          (build_col_scan),
    .col_read          (build_col_read),
    .col_word          (build_col_word),
    .col_data          (col_multi_word),
    .row_push          (row_push),
    .row_push_must     (row_push_must),
    .row_push_line     (row_push_line),
    .col_push          (col_push),
    .col_push_must     (col_push_must),
    .col_push_line     (col_push_line),
    .row_must_count    (row_must_count),
    .row_count         (row_count),
    .list_read         (build_list_read),
    .list_slot         (build_list_slot),
    .list_word         (row_read_word),
    .order_req         (order_req),
    .order_word        (order_word),
    .order_below_must  (order_below_must),
    .order_below_other (order_below_other),
    .order_take        (order_take),
    .order_tag_base    (order_tag_base),
    .order_done        (order_done),
    .order_listed      (order_listed),
    .order_done_word   (order_done_word),
    .order_slot        (order_slot),
    .boundary          (boundary),
    .boundary_valid    (boundary_valid),
    .start_group       (sweep_start_group),
    .start_slot        (start_slot)
  );

  // CANDIDATE LISTS
  logic [8:0]  col_must_count;
  logic [8:0]  col_count;
  logic        slot_write;
  logic [7:0]  slot_write_slot;
  logic [22:0] slot_write_word;
  logic        pass_read;
  logic [7:0]  pass_slot;
  logic        row_read_grant;
  logic        col_list_read;
  logic [7:0]  col_list_slot;
  logic [11:0] col_list_line;

  wp_cand_lists u_lists (
    .clk               (clk_g[2]),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .test_en           (test_en),
    .wipe_en           (wipe_en),
    .wipe_addr         (wipe_addr),
    .build_start       (build_start),
    .row_push          (row_push),
    .row_push_must     (row_push_must),
    .row_push_line     (row_push_line),
    .col_push          (col_push),
    .col_push_must     (col_push_must),
    .col_push_line     (col_push_line),
    .row_must_count    (row_must_count),
    .row_count         (row_count),
    .row_incomplete    (row_incomplete),
    .col_must_count    (col_must_count),
    .col_count         (col_count),
    .col_incomplete    (col_incomplete),
    .order_done        (order_done),
    .order_listed      (order_listed),
    .order_word        (order_done_word),
    .order_slot        (order_slot),
    .order_multi_word  (row_multi_word),
    .order_single_word (row_single_word),
    .order_room        (order_room),
    .list_write        (list_write),
    .list_write_row    (list_write_row),
    .list_write_tag    (list_write_tag),
    .list_write_mark   (list_write_mark),
    .list_write_multi  (list_write_multi),
    .list_write_single (list_write_single),
    .boundary          (boundary),
    .boundary_valid    (boundary_valid),
    .slot_write        (slot_write),
    .slot_write_slot   (slot_write_slot),
    .slot_write_word   (slot_write_word),
    .row_read_req      (build_list_read || pass_read),
    .row_read_slot     (build_list_read ? build_list_slot : pass_slot),
    .row_read_grant    (row_read_grant),
    .row_read_word     (row_read_word),
    .col_read_req      (col_list_read),
    .col_read_slot     (col_list_slot),
    .col_read_line     (col_list_line),
    .bist_bus          (bist_bus),
    .bist_fail         (bist_fail[5:4])
  );

  // ROW MAXIMUM
  wp_row_rank u_rows (
    .clk         (clk_g[1]),
    .rst_n       (rst_n),
    .pass_start  (row_pass_start),
    .timed       (row_pass_timed),
    .sweep_start (sweep_start),
    .start_group (sweep_start_group),
    .start_slot  (start_slot),
    .row_count   (row_count),
    .cols_left   (cols_left),
    .held        (step_contended),
    .read_req    (pass_read),
    .read_slot   (pass_slot),
    .read_grant  (row_read_grant),
    .read_word   (row_read_word),
    .write_valid (slot_write),
    .write_slot  (slot_write_slot),
    .write_word  (slot_write_word),
    .done        (row_done),
    .best_valid  (row_valid),
    .best_row    (row_line),
    .best_mark   (row_mark),
    .best_multi  (row_multi),
    .best_single (row_single)
  );

  // COLUMN PASS
  logic        stream_req;
  logic [11:0] stream_line;
  logic [8:0]  stream_word;
  logic        mark_valid;
  logic [11:0] mark_line;
  logic        cand_valid;
  logic [11:0] cand_line;
  logic [3:0]  cand_next_codeword;
  logic [11:0] cand_multi;
  logic [11:0] cand_single;
  logic        col_pass_end;

  wp_list_stream u_stream (
    .clk               (clk_g[2]),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .start             (col_pass_start || col_step_start),
    .mark_mode         (col_step_start),
    .col_must_count    (col_must_count),
    .col_count         (col_count),
    .list_read         (col_list_read),
    .list_slot         (col_list_slot),
    .list_line         (col_list_line),
    .count_req         (stream_req),
    .count_line        (stream_line),
    .count_word        (stream_word),
    .count_ready       (count_ready),
    .count_resp_multi  (count_resp_multi),
    .count_resp_single (count_resp_single),
    .mark_valid        (mark_valid),
    .mark_line         (mark_line),
    .cand_valid        (cand_valid),
    .cand_line         (cand_line),
    .cand_next_codeword (cand_next_codeword),
    .cand_multi        (cand_multi),
    .cand_single       (cand_single),
    .pass_end          (col_pass_end)
  );

  // COLUMN MAXIMA
  // The control is clocked from group 0, which evens out the four scan chains. The maxima stay on the groups
  // of their codewords.
  logic        codeword_req;
  logic [11:0] codeword_line;
  logic [8:0]  codeword_word;

  wp_col_maxima u_columns (
    .clk               (clk_g[0]),
    .clk_g             (clk_g),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .pass_start        (col_pass_start),
    .cand_valid        (cand_valid),
    .cand_line         (cand_line),
    .cand_next_codeword (cand_next_codeword),
    .cand_multi        (cand_multi),
    .cand_single       (cand_single),
    .pass_end          (col_pass_end),
    .step_start        (col_step_start),
    .step_codeword     (spare_addr[11:8]),
    .mark_valid        (mark_valid),
    .mark_line         (mark_line),
    .codeword_start    (codeword_start),
    .count_req         (codeword_req),
    .count_line        (codeword_line),
    .count_word        (codeword_word),
    .count_ready       (count_ready),
    .count_multi_word  (col_multi_word),
    .count_single_word (col_single_word),
    .done              (col_done),
    .best_valid        (col_valid),
    .best_line         (col_line),
    .best_multi        (col_multi),
    .best_single       (col_single)
  );

  // The column pass and the codeword read never run together. The stream's request comes from a register
  // and selects, because the codeword read's first request is decoded from the sequencer's state.
  assign count_req  = stream_req || codeword_req;
  assign count_line = stream_req ? stream_line : codeword_line;
  assign count_word = stream_req ? stream_word : codeword_word;

  // RESULT PORT
  // Kept on group 1, the root that res_clk is forwarded from.
  wp_result_port u_result (
    .clk            (clk_g[1]),
    .rst_n          (rst_n),
    .send_spare     (send_spare),
    .spare_is_col   (spare_is_col),
    .spare_line     (spare_addr),
    .send_step      (send_step),
    .step_contended (step_contended),
    .step_rebuilt   (step_rebuilt),
    .step_cycles    (step_cycles),
    .send_verdict   (send_verdict),
    .verdict_code   (verdict_code),
    .rows_used      (rows_used),
    .cols_used      (cols_used),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  // STATISTICS
  wp_region_stats u_stats (
    .clk              (clk_g[0]),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .ev_start         (ev_start),
    .ev_fail          (ev_fail),
    .ev_bad           (ev_bad),
    .ev_overflow      (ev_overflow),
    .ev_repeat        (ev_repeat),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .rows_used        (rows_used),
    .cols_used        (cols_used),
    .st_idle          (st_idle),
    .region_open      (region_open),
    .st_analysis      (st_analysis),
    .st_clearing      (st_clearing),
    .st_bist          (st_bist),
    .status           (status),
    .stat_verdict     (stat_verdict),
    .stat_spares      (stat_spares),
    .stat_records     (stat_records),
    .stat_bad_records (stat_bad_records),
    .stat_overflows   (stat_overflows),
    .stat_repeats     (stat_repeats),
    .stat_steps       (stat_steps),
    .stat_last_step   (stat_last_step),
    .stat_max_step    (stat_max_step)
  );

endmodule
