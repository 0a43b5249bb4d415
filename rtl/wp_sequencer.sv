// Region sequencer: clear, collection, count sweep, list build, allocation steps, verdict and BIST.
module wp_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // TABLE UNIT
  output logic        accept_en,
  output logic        clear_start,
  output logic        sweep_start,
  output logic        sweep_recount,
  output logic        spare_commit,
  output logic        spare_is_col,
  output logic [11:0] spare_addr,
  output logic        spares_clear,
  input  logic        clear_done,
  input  logic        ev_start,
  input  logic        ev_end,
  input  logic        ev_overflow,
  input  logic        sweep_done,

  // CLEAR PASS
  output logic        wipe_en,
  output logic [9:0]  wipe_addr,

  // COUNTERS AND LISTS
  input  logic        counters_idle,
  input  logic        upd_hold,
  output logic        commit_wipe,
  output logic        build_start,
  input  logic        build_done,
  input  logic        row_incomplete,
  input  logic        col_incomplete,

  // RANKING
  output logic        list_track,
  output logic        col_pass_start,
  output logic        col_step_start,
  output logic        codeword_start,
  input  logic        col_done,
  output logic        row_pass_start,
  output logic        row_pass_timed,
  input  logic        row_done,
  input  logic        row_valid,
  input  logic [11:0] row_line,
  input  logic        row_mark,
  input  logic [4:0]  row_multi,
  input  logic [4:0]  row_single,
  input  logic        col_valid,
  input  logic [11:0] col_line,
  input  logic [11:0] col_multi,
  input  logic [11:0] col_single,
  output logic [4:0]  rows_left,
  output logic [4:0]  cols_left,

  // RESULT WORDS
  output logic        send_spare,
  output logic        send_step,
  output logic        send_verdict,
  output logic        step_contended,
  output logic        step_rebuilt,
  output logic [10:0] step_cycles,
  output logic [12:0] whole_step,
  output logic [1:0]  verdict_code,
  output logic [4:0]  rows_used,
  output logic [4:0]  cols_used,

  // BIST
  input  logic        bist_start,
  output logic        bist_go,
  input  logic        bist_done,

  // STATUS
  output logic        region_open,
  output logic        st_idle,
  output logic        st_analysis,
  output logic        st_clearing,
  output logic        st_bist
);

  typedef enum logic [4:0] {
    S_CLEAR_START,
    S_CLEAR,
    S_IDLE,
    S_BIST_ARM,
    S_BIST,
    S_COUNT_START,
    S_COUNT,
    S_BUILD_START,
    S_BUILD,
    S_RANK_START,
    S_RANK,
    S_PICK,
    S_COMMIT,
    S_RECOUNT,
    S_STEP_END,
    S_VERDICT
  } state_t;

  localparam logic [1:0] VERDICT_REPAIRABLE   = 2'b00;
  localparam logic [1:0] VERDICT_UNREPAIRABLE = 2'b01;
  localparam logic [1:0] VERDICT_OVERFLOW     = 2'b10;

  state_t      state;
  state_t      state_next;
  logic [10:0] wipe_count;
  logic        table_cleared;
  logic        sweep_seen;
  logic        overflow_seen;
  logic [3:0]  arm_count;
  logic        rebuilt;
  logic        contended;
  logic        step_open;       // a spare is committed and its step has not ended
  logic        col_seen;
  logic        row_seen;
  logic        step_skip;
  logic [10:0] step_count;
  logic        whole_open;      // the region's first pick has come
  logic [12:0] whole_count;
  logic [12:0] whole_max;
  logic [1:0]  verdict_next;

  // PICK
  // The best row meets the best column with must-repair from the spares left now. Of equal counts the
  // row goes first.
  logic        row_must;
  logic        col_must;
  logic        col_first;
  logic        pick_found;
  logic        pick_is_col;
  logic [11:0] pick_line;
  logic        pick_must;
  logic        spare_left;

  always_comb begin
    row_must = row_mark || (row_multi > cols_left);
    col_must = (col_multi > 12'(rows_left));
    if (row_must != col_must) begin
      col_first = col_must;
    end else if (12'(row_multi) != col_multi) begin
      col_first = col_multi > 12'(row_multi);
    end else begin
      col_first = col_single > 12'(row_single);
    end
    pick_found  = row_valid || col_valid;
    pick_is_col = col_valid && (!row_valid || col_first);
    pick_line   = pick_is_col ? col_line : row_line;
    pick_must   = pick_is_col ? col_must : row_must;
    spare_left  = pick_is_col ? (cols_left != 5'd0) : (rows_left != 5'd0);
  end

  // NEXT STATE

  always_comb begin
    state_next   = state;
    verdict_next = verdict_code;
    case (state)
      S_CLEAR_START: begin
        state_next = S_CLEAR;
      end
      S_CLEAR: begin
        if (wipe_count[10] && table_cleared) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (ev_end && region_open) begin
          if (overflow_seen || ev_overflow) begin
            state_next   = S_VERDICT;
            verdict_next = VERDICT_OVERFLOW;
          end else begin
            state_next = S_COUNT_START;
          end
        end else if (bist_start && !region_open && !ev_start) begin
          state_next = S_BIST_ARM;
        end
      end
      S_BIST_ARM: begin
        // Records taken before accept_en fell may still open a region; the start is then dropped.
        if (ev_start || region_open) begin
          state_next = S_IDLE;
        end else if (arm_count == 4'd15) begin
          state_next = S_BIST;
        end
      end
      S_BIST: begin
        if (bist_done) begin
          state_next = S_CLEAR_START;
        end
      end
      S_COUNT_START: begin
        state_next = S_COUNT;
      end
      S_COUNT: begin
        if (sweep_seen && counters_idle) begin
          state_next = S_BUILD_START;
        end
      end
      S_BUILD_START: begin
        state_next = S_BUILD;
      end
      S_BUILD: begin
        if (build_done) begin
          state_next = S_RANK_START;
        end
      end
      S_RANK_START: begin
        state_next = S_RANK;
      end
      S_RANK: begin
        if ((col_seen || col_done) && (row_seen || row_done)) begin
          state_next = step_open ? S_STEP_END : S_PICK;
        end
      end
      S_PICK: begin
        if (!pick_found) begin
          if (row_incomplete || col_incomplete) begin
            state_next = S_BUILD_START;
          end else begin
            state_next   = S_VERDICT;
            verdict_next = VERDICT_REPAIRABLE;
          end
        end else if (!spare_left) begin
          if (pick_must || rebuilt) begin
            state_next   = S_VERDICT;
            verdict_next = VERDICT_UNREPAIRABLE;
          end else begin
            state_next = S_BUILD_START;
          end
        end else begin
          state_next = S_COMMIT;
        end
      end
      S_COMMIT: begin
        state_next = S_RECOUNT;
      end
      S_RECOUNT: begin
        if (sweep_seen && counters_idle) begin
          state_next = S_RANK_START;
        end
      end
      S_STEP_END: begin
        state_next = S_PICK;
      end
      S_VERDICT: begin
        state_next = S_CLEAR_START;
      end
      default: begin
        state_next = S_CLEAR_START;
      end
    endcase
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_CLEAR_START;
      verdict_code <= VERDICT_REPAIRABLE;
    end else begin
      state        <= state_next;
      verdict_code <= verdict_next;
    end
  end

  // CLEAR PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_count    <= '0;
      table_cleared <= 1'b0;
    end else if (state == S_CLEAR_START) begin
      wipe_count    <= '0;
      table_cleared <= 1'b0;
    end else begin
      if (state == S_CLEAR && !wipe_count[10]) begin
        wipe_count <= wipe_count + 1'b1;
      end
      if (clear_done) begin
        table_cleared <= 1'b1;
      end
    end
  end

  assign wipe_en   = (state == S_CLEAR) && !wipe_count[10];
  assign wipe_addr = wipe_count[9:0];

  // REGION
  // The spares left are counted down beside the spares used, so that no subtraction precedes the
  // must-repair compares of the pick, the build and the row pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_open   <= 1'b0;
      overflow_seen <= 1'b0;
      rows_used     <= '0;
      cols_used     <= '0;
      rows_left     <= 5'd16;
      cols_left     <= 5'd16;
    end else begin
      if (ev_start) begin
        region_open   <= 1'b1;
        overflow_seen <= 1'b0;
        rows_used     <= '0;
        cols_used     <= '0;
        rows_left     <= 5'd16;
        cols_left     <= 5'd16;
      end else begin
        if (ev_end) begin
          region_open <= 1'b0;
        end
        if (ev_overflow) begin
          overflow_seen <= 1'b1;
        end
        if (state == S_COMMIT) begin
          if (spare_is_col) begin
            cols_used <= cols_used + 1'b1;
            cols_left <= cols_left - 1'b1;
          end else begin
            rows_used <= rows_used + 1'b1;
            rows_left <= rows_left - 1'b1;
          end
        end
      end
    end
  end

  // The picked spare loads through a clock gate.
  logic spare_load;
  logic spare_clk;

  assign spare_load = (state == S_PICK) && (state_next == S_COMMIT);

  wp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_is_col <= 1'b0;
      spare_addr   <= '0;
    end else begin
      spare_is_col <= pick_is_col;
      spare_addr   <= pick_line;
    end
  end

  // SWEEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_seen <= 1'b0;
      arm_count  <= '0;
    end else begin
      if (state == S_COUNT_START || state == S_COMMIT) begin
        sweep_seen <= 1'b0;
      end else if (sweep_done) begin
        sweep_seen <= 1'b1;
      end
      if (state == S_BIST_ARM) begin
        arm_count <= arm_count + 1'b1;
      end else begin
        arm_count <= '0;
      end
    end
  end

  // RANKING PASSES
  // A build and a row step end with a pass over each list. A column step starts the row pass and the
  // scan of the other maxima with its sweep, and reads its codeword after the drain; a held sweep
  // repeats the row pass there.
  logic column_step;

  assign column_step = step_open && spare_is_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_open  <= 1'b0;
      col_seen   <= 1'b0;
      row_seen   <= 1'b0;
      list_track <= 1'b0;
    end else begin
      if (state == S_COMMIT) begin
        step_open <= 1'b1;
      end else if (state == S_STEP_END || state == S_CLEAR_START || state == S_COUNT_START) begin
        step_open <= 1'b0;
      end
      if (state == S_COMMIT || state == S_RANK_START) begin
        col_seen <= 1'b0;
      end else if (col_done) begin
        col_seen <= 1'b1;
      end
      if (row_pass_start) begin
        row_seen <= 1'b0;
      end else if (row_done) begin
        row_seen <= 1'b1;
      end
      if (state == S_BUILD && build_done) begin
        list_track <= 1'b1;
      end else if (state == S_BUILD_START || state == S_VERDICT || state == S_CLEAR_START) begin
        list_track <= 1'b0;
      end
    end
  end

  assign col_pass_start = (state == S_RANK_START) && !column_step;
  assign codeword_start = (state == S_RANK_START) && column_step;
  assign col_step_start = (state == S_COMMIT) && spare_is_col;
  assign row_pass_timed = (state == S_COMMIT) && spare_is_col;
  assign row_pass_start = row_pass_timed || ((state == S_RANK_START) && (!column_step || contended));

  // STEP ACCOUNTING
  // A step runs from the cycle after the previous step-end word to its own word; rebuilds pause it.
  logic step_state;
  logic rebuild;

  assign step_state = (state == S_PICK) || (state == S_COMMIT) || (state == S_RECOUNT) ||
                      (step_open && (state == S_RANK_START || state == S_RANK)) || (state == S_STEP_END);
  assign rebuild    = (state == S_PICK) && (state_next == S_BUILD_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      step_skip  <= 1'b0;
      rebuilt    <= 1'b0;
      contended  <= 1'b0;
    end else if (state == S_COUNT) begin
      step_count <= '0;
      step_skip  <= 1'b0;
      rebuilt    <= 1'b0;
      contended  <= 1'b0;
    end else if (state == S_STEP_END) begin
      step_count <= '0;
      step_skip  <= 1'b1;
      rebuilt    <= 1'b0;
      contended  <= 1'b0;
    end else begin
      step_skip <= 1'b0;
      if (step_state && !step_skip && step_count != 11'h7FF) begin
        step_count <= step_count + 1'b1;
      end
      if (rebuild) begin
        rebuilt <= 1'b1;
      end
      if (step_state && upd_hold) begin
        contended <= 1'b1;
      end
    end
  end

  // The word is on the port one cycle after this state, and both cycles belong to the step.
  assign step_cycles    = (step_count >= 11'h7FE) ? 11'h7FF : step_count + 11'd2;
  assign step_contended = contended || upd_hold;
  assign step_rebuilt   = rebuilt;

  // WHOLE STEPS
  // Every cycle from the step's start to its word counts, rebuilds and held sweeps included. The count
  // restarts at 2 for the step-end state and the word's cycle, so it holds the whole step in the step-end
  // state. A rebuild that leads to the verdict is closed by the verdict word.
  logic whole_end;

  assign whole_end = (state == S_STEP_END) || (state == S_VERDICT && whole_open && rebuilt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_open  <= 1'b0;
      whole_count <= 13'd2;
    end else begin
      if (state == S_COUNT || state == S_VERDICT) begin
        whole_open <= 1'b0;
      end else if (state == S_PICK) begin
        whole_open <= 1'b1;
      end
      if (state == S_COUNT || state == S_STEP_END) begin
        whole_count <= 13'd2;
      end else if ((whole_open || state == S_PICK) && !step_skip && whole_count != 13'h1FFF) begin
        whole_count <= whole_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_max <= '0;
    end else if (ev_start) begin
      whole_max <= '0;
    end else if (whole_end && whole_count > whole_max) begin
      whole_max <= whole_count;
    end
  end

  assign whole_step = whole_max;

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spares_clear <= 1'b0;
      bist_go      <= 1'b0;
    end else begin
      spares_clear <= ev_start;
      bist_go      <= (state == S_BIST_ARM) && (state_next == S_BIST);
    end
  end

  assign clear_start    = (state == S_CLEAR_START);
  assign sweep_start    = (state == S_COUNT_START) || (state == S_COMMIT);
  assign sweep_recount  = (state == S_COMMIT);
  assign spare_commit   = (state == S_COMMIT);
  assign commit_wipe    = (state == S_COMMIT);
  assign build_start    = (state == S_BUILD_START);

  assign accept_en    = (state == S_IDLE);
  assign send_spare   = (state == S_COMMIT);
  assign send_step    = (state == S_STEP_END);
  assign send_verdict = (state == S_VERDICT);

  assign st_idle     = (state == S_IDLE) && !region_open;
  assign st_analysis = (state == S_COUNT_START) || (state == S_COUNT) || (state == S_BUILD_START) ||
                       (state == S_BUILD) || (state == S_RANK_START) || (state == S_RANK) || step_state ||
                       (state == S_VERDICT);
  assign st_clearing = (state == S_CLEAR_START) || (state == S_CLEAR);
  assign st_bist     = (state == S_BIST_ARM) || (state == S_BIST);

endmodule
