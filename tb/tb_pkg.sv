package tb_pkg;

  // PHASES AS THE TEST HEAD SEES THEM
  typedef enum int {
    PH_START,     // before the first reset has acted
    PH_RESET,     // rst_n low
    PH_CLEAR,     // clear pass after a reset, a verdict or a BIST run
    PH_IDLE,
    PH_OPEN,
    PH_ANALYSIS,  // region end taken, verdict not yet seen
    PH_BIST,
    PH_LIMBO,     // a soft reset or BIST start was written and has not surely acted yet
    PH_SCAN       // mode changes and shift, with the port rules off
  } phase_t;

  localparam int CLEAR_CYCLES = 1024;
  localparam int CLEAR_SLACK = 64;
  localparam int LIMBO_CYCLES = 10;

  phase_t phase = PH_START;
  phase_t limbo_next = PH_CLEAR;
  longint cycle = 0;
  longint phase_cycle = 0;
  longint clear_earliest = 0;
  longint clear_latest = 0;
  longint clear_exact = -1;    // first fr_ready sample of a clear pass after rst_n rises, or -1
  int clear_exact_spread = 0;  // edges either way that a synchronizer model may add
  int errors = 0;
  int max_errors = 5;
  bit quiet = 0;
  bit trace = 0;
  event run_end;  // the test is over and the verdict follows

  // ERRORS
  function automatic void fail(string text);
    errors++;
    $display("[%0t] cycle %0d ERROR %s", $time, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    if (!quiet)
      $display("[%0t] cycle %0d %s", $time, cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  function automatic void set_phase(phase_t next);
    phase = next;
    phase_cycle = cycle;
  endfunction

  // fr_ready may rise no earlier than a full clear pass after the given cycle
  function automatic void start_clear(longint from);
    set_phase(PH_CLEAR);
    clear_earliest = from + CLEAR_CYCLES;
    clear_latest = from + CLEAR_CYCLES + CLEAR_SLACK;
  endfunction

  // A written soft reset or BIST start acts a few core cycles after the 24th SPI bit, so the port
  // checks are relaxed for that window and then expect the new state.
  function automatic void enter_limbo(phase_t next);
    limbo_next = next;
    set_phase(PH_LIMBO);
  endfunction

  // STATUS HISTORY
  // The core's four status bits {ready, region open, analysis, BIST} at every cycle, and the cycle of each
  // bit's last rise and fall. Only the recorder of tb_status_history.sv writes them, since it reaches inside
  // the design.
  localparam int STATUS_HISTORY = 4096;
  logic [3:0] status_history[STATUS_HISTORY];
  longint status_recorded = -1;
  longint status_rose[4] = '{default: -1};
  longint status_fell[4] = '{default: -1};

  // RESULT WORDS
  function automatic string word_text(logic [15:0] word);
    case (word[15:14])
      2'b00: return $sformatf("%04h spare row %0d", word, word[11:0]);
      2'b01: return $sformatf("%04h spare column (%0d,%0d)", word, word[11:8], word[7:0]);
      2'b10: return $sformatf("%04h step end, %0d cycles, contended %b, rebuilt %b",
                              word, word[10:0], word[13], word[11]);
      default: return $sformatf("%04h verdict %0d, rows %0d, columns %0d",
                                word, word[13:12], word[9:5], word[4:0]);
    endcase
  endfunction

endpackage
