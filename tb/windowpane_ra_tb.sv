module windowpane_ra_tb;

  import tb_pkg::*;

  // REGISTERS
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_BIST_FAULT = 7'h03;
  localparam logic [6:0] REG_BIST_RESULT = 7'h04;
  localparam logic [6:0] REG_VERDICT = 7'h05;
  localparam logic [6:0] REG_SPARES = 7'h06;
  localparam logic [6:0] REG_RECORDS = 7'h07;
  localparam logic [6:0] REG_BAD_RECORDS = 7'h08;
  localparam logic [6:0] REG_OVERFLOWS = 7'h09;
  localparam logic [6:0] REG_REPEATS = 7'h0A;
  localparam logic [6:0] REG_STEPS = 7'h0B;
  localparam logic [6:0] REG_LAST_STEP = 7'h0C;
  localparam logic [6:0] REG_MAX_STEP = 7'h0D;
  localparam logic [6:0] REG_SCRATCH = 7'h0E;
  localparam logic [6:0] REG_WHOLE_STEP = 7'h0F;
  localparam logic [15:0] ID_VALUE = 16'h5752;

  // RECORD SPACING
  localparam int FULL = 0;      // fr_valid always high
  localparam int THREE = 1;     // one offer every third cycle
  localparam int RANDOM = 2;    // random gaps and off-slot offers
  localparam int OFF_SLOT = 3;  // every offer made while fr_ready is low

  // CLOCKS AND PINS
  // tb_clk times the bench. It is fr_clk in functional mode and a copy of scan_clk_b while the scan
  // clocks run, so records are driven 11 ns and outputs sampled 30 ns after the rising edge of scan_clk_a.
  localparam real SCAN_PERIOD_NS = 40.0;
  real period_ns = 10.0;
  real tb_period_ns = 10.0;
  logic fr_clk = 0;
  bit fr_clk_on = 1;
  bit scan_clocks_on = 0;
  bit scan_timing = 0;
  logic rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic scan_clk_a = 0;
  logic scan_clk_b = 0;
  logic [1:0] scan_in = '0;

  wire fr_valid;
  wire [31:0] fr_data;
  wire fr_ready;
  wire fr_rclk;
  wire res_clk;
  wire res_valid;
  wire [15:0] res_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire [2:0] scan_out;
  wire tb_clk = scan_timing ? scan_clk_b : fr_clk;

  windowpane_ra dut (
    .fr_clk     (fr_clk),
    .fr_valid   (fr_valid),
    .fr_data    (fr_data),
    .fr_ready   (fr_ready),
    .fr_rclk    (fr_rclk),
    .res_clk    (res_clk),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk_a (scan_clk_a),
    .scan_clk_b (scan_clk_b),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  tb_record_driver u_driver (
    .clock    (tb_clk),
    .fr_ready (fr_ready),
    .fr_valid (fr_valid),
    .fr_data  (fr_data)
  );

  tb_result_monitor u_monitor (
    .clock     (tb_clk),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  tb_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // A stopped fr_clk rests low.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    tb_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      fr_clk = fr_clk_on ? !fr_clk : 1'b0;
    end
  end

  // Both scan clocks rest low between runs, and scan_clk_b follows scan_clk_a by a quarter period.
  initial begin
    forever begin
      wait (scan_clocks_on);
      scan_clk_a = 1;
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk_b = 1;
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk_a = 0;
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk_b = 0;
      #(SCAN_PERIOD_NS / 4.0);
    end
  end

  // PIN RULES
  // spi_miso is low between frames outside test mode, where it carries chain 0.
  realtime cs_high_since = 0;

  always @(posedge spi_cs_n)
    cs_high_since = $realtime;

  always @(negedge tb_clk)
    if (!(phase inside {PH_START, PH_SCAN}) && !test_mode && spi_cs_n && $realtime - cs_high_since > 3.0 && spi_miso)
      fail("spi_miso high with spi_cs_n high");

  // FORWARDED CLOCKS
  // fr_rclk comes from the root of scan group 0 and res_clk from that of group 1.
  wire rclk_source = test_mode ? scan_clk_a : fr_clk;
  wire res_clk_source = !test_mode ? fr_clk : scan_en ? scan_clk_b : scan_clk_a;

  tb_clock_follower #(.NAME("fr_rclk")) u_rclk_rule (
    .source    (rclk_source),
    .forwarded (fr_rclk),
    .mode      ({test_mode, scan_en})
  );

  tb_clock_follower #(.NAME("res_clk")) u_res_clk_rule (
    .source    (res_clk_source),
    .forwarded (res_clk),
    .mode      ({test_mode, scan_en})
  );

  // PORT PROPERTIES
  property ready_alone;
    @(negedge tb_clk) disable iff (phase inside {PH_START, PH_SCAN}) fr_ready |=> !fr_ready;
  endproperty

  property offer_waits_one_cycle;
    @(negedge tb_clk) disable iff (phase != PH_OPEN) fr_valid && !fr_ready |=> fr_ready;
  endproperty

  property result_zero_when_idle;
    @(negedge tb_clk) disable iff (phase inside {PH_START, PH_SCAN}) !res_valid |-> res_data == 16'h0;
  endproperty

  property scan_low_outside_test;
    @(negedge tb_clk) disable iff (phase == PH_START) !test_mode |-> scan_out == 3'b000;
  endproperty

  assert property (ready_alone) else fail("fr_ready high in two successive cycles");
  assert property (offer_waits_one_cycle) else fail("an offer in an open region waited more than one cycle");
  assert property (result_zero_when_idle) else fail($sformatf("res_data %04h while res_valid is low", res_data));
  assert property (scan_low_outside_test) else fail($sformatf("scan_out %b outside test mode", scan_out));

  // WATCHDOG
  longint watchdog_cycles = 400000;   // from the start of each test
  longint test_start = 0;

  always @(posedge tb_clk)
    if (cycle - test_start > watchdog_cycles) begin
      $display("[%0t] cycle %0d ERROR watchdog: the run did not end", $time, cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end

  // VECTORS
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_WORDS = 2048;
  localparam logic [31:0] EMPTY = 32'hDEAD_BEEF;
  localparam logic [31:0] REGION_START = 32'h4000_0000;
  localparam logic [31:0] REGION_END = 32'h8000_0000;

  logic [31:0] records[0:MAX_RECORDS];
  logic [31:0] expected[0:MAX_WORDS];
  logic [31:0] masks[0:MAX_WORDS];
  logic [31:0] counts[0:8];
  int record_count;
  int word_count;
  string loaded = "";

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // The vectors lie beside this file, which a patched copy of the project keeps in another folder while every
  // run starts from the project's root.
  function automatic string vector_folder();
    string source;
    source = `__FILE__;
    for (int i = source.len() - 1; i >= 0; i--)
      if (source[i] == "/")
        return {source.substr(0, i), "vectors"};
    return "vectors";
  endfunction

  function automatic bit have_case(string name);
    return readable({vector_folder(), "/", name, "_rec.hex"});
  endfunction

  // Loads the four files of a case. The first word of the record, result and mask files is a count.
  function automatic bit load_case(string name);
    string stem;
    int filled;

    stem = {vector_folder(), "/", name};
    foreach (records[i])
      records[i] = EMPTY;
    foreach (expected[i])
      expected[i] = EMPTY;
    foreach (masks[i])
      masks[i] = EMPTY;
    foreach (counts[i])
      counts[i] = EMPTY;
    if (!readable({stem, "_rec.hex"}) || !readable({stem, "_exp.hex"}) || !readable({stem, "_mask.hex"})
        || !readable({stem, "_regs.hex"})) begin
      fail($sformatf("case %s has no complete vectors in %s", name, vector_folder()));
      return 0;
    end
    $readmemh({stem, "_rec.hex"}, records);
    $readmemh({stem, "_exp.hex"}, expected);
    $readmemh({stem, "_mask.hex"}, masks);
    $readmemh({stem, "_regs.hex"}, counts);

    record_count = records[0];
    word_count = expected[0];
    filled = 0;
    while (filled <= MAX_RECORDS && records[filled] != EMPTY)
      filled++;
    if (record_count < 2 || record_count > MAX_RECORDS - 1 || filled != record_count + 1) begin
      fail($sformatf("case %s: record file gives %0d records and holds %0d", name, record_count, filled - 1));
      return 0;
    end
    filled = 0;
    while (filled <= MAX_WORDS && expected[filled] != EMPTY)
      filled++;
    if (word_count < 1 || word_count > MAX_WORDS - 1 || filled != word_count + 1 || masks[0] != word_count
        || masks[word_count] == EMPTY || masks[word_count + 1] != EMPTY) begin
      fail($sformatf("case %s: result or mask file does not hold %0d words", name, word_count));
      return 0;
    end
    // regs: five counts, the WHOLE_STEP floor and the rebuild flags of the verdicts, after a leading count of 7
    if (counts[0] == 7 && counts[7] != EMPTY && counts[8] == EMPTY) begin
      for (int i = 0; i < 7; i++)
        counts[i] = counts[i + 1];
    end else begin
      fail($sformatf("case %s: register file does not hold seven values", name));
      return 0;
    end
    loaded = name;
    return 1;
  endfunction

  // RESETS
  task automatic chip_reset(input int low_cycles);
    #(0.37 * tb_period_ns);
    note($sformatf("chip reset for %0d cycles in %s", low_cycles, phase.name()));
    rst_n = 0;
    set_phase(PH_RESET);
    u_driver.abort = 1;
    repeat (low_cycles) @(posedge tb_clk);
    #(0.61 * tb_period_ns);
    rst_n = 1;
    u_driver.abort = 0;
    start_clear(cycle);

    // The first slot is the 1,032nd fr_clk edge after the rise (specification, section Operation), and the
    // driver sees it at the falling edge before. Only the functional clock gives that count.
    if (!scan_timing && !test_mode) begin
      clear_exact = cycle + 1031;
      clear_exact_spread = $test$plusargs("sync_jitter") ? 1 : 0;
    end
  endtask

  task automatic wait_idle();
    longint limit;
    limit = cycle + 200000;
    while (phase != PH_IDLE && cycle < limit)
      @(posedge tb_clk);
    if (phase != PH_IDLE)
      fail($sformatf("chip not idle, still in %s", phase.name()));
    u_driver.next_drive();
  endtask

  task automatic start_up();
    u_spi.check_status = 1;
    #(3.0);
    chip_reset(8);
    wait_idle();
  endtask

  task automatic soft_reset();
    note($sformatf("soft reset written in %s", phase.name()));
    u_spi.write(REG_CONTROL, 16'h0001, 1);
    while (phase == PH_LIMBO)
      @(posedge tb_clk);
  endtask

  // SPI CHECKS
  task automatic expect_register(input logic [6:0] address, input logic [15:0] value,
                                 input logic [15:0] mask = 16'hFFFF, input string what = "");
    logic [15:0] data;
    u_spi.read(address, data);
    if (((data ^ value) & mask) != 16'h0)
      fail($sformatf("register %02h %s reads %04h, expected %04h under mask %04h", address, what, data, value, mask));
  endtask

  // Status byte bits: [7] ready, [6] region open, [5] analysis, [4] BIST running.
  function automatic void expect_status(input logic [7:0] value, input logic [7:0] mask, input string what);
    if (((u_spi.status ^ value) & mask) != 8'h0)
      fail($sformatf("status byte %02h %s, expected %02h under mask %02h", u_spi.status, what, value, mask));
  endfunction

  // SENDING
  task automatic send_records(input int first, input int last, input int spacing, input bit stop_at_limbo = 1);
    longint offer_at;
    bit off_slot;
    bit taken;
    int gap;

    offer_at = cycle;
    for (int i = first; i <= last; i++) begin
      if (stop_at_limbo && phase == PH_LIMBO)
        break;
      off_slot = 0;
      gap = 0;
      case (spacing)
        THREE: begin
          u_driver.stop();
          while (cycle < offer_at)
            u_driver.next_drive();
          offer_at = cycle + 3;
        end
        RANDOM: begin
          gap = $urandom_range(0, 7);
          if (gap > 4)
            gap = 0;
          off_slot = $urandom_range(0, 3) == 0;
        end
        OFF_SLOT:
          off_slot = 1;
        default: ;
      endcase
      u_driver.send(records[i], gap, off_slot, taken);
      if (!taken)
        break;
    end
    u_driver.stop();
  endtask

  // RESULT CHECKS
  localparam longint STEP_LIMIT = 1100;         // uncontended step
  localparam longint ROW_STEP_CYCLES = 363;      // uncontended row step, from the step budget
  localparam longint COLUMN_STEP_CYCLES = 1089;  // uncontended column step, from the step budget

  int steps_seen = 0;
  longint max_step = -1;            // uncontended steps, whole
  longint max_step_work = -1;       // uncontended steps, cycle field
  longint max_row_step = -1;
  longint max_column_step = -1;
  longint max_contended_step = -1;

  // No queue bank of these maps ever holds a third entry, so their steps must be uncontended. A held
  // sweep would repeat the row pass after the drain and hide the lag that the cases are meant to test.
  string uncontended_cases[$] = {"queue_bank_wait", "two_listed_rows", "start_slot_wrap", "rows_packed_late"};

  // WHOLE STEPS
  // Every uncontended step is also measured whole, a list rebuild included, from the cycle after the
  // previous step-end word to its own, and the longest is the step_cycles figure. The list build before the
  // first step of a region is not seen at the pins, so that step takes its cycle field, or with a rebuild
  // its distance from the end of the records or the last step-end word before it, an upper bound. Only
  // +whole_steps holds whole steps to the limit.
  bit whole_steps = $test$plusargs("whole_steps");
  int whole_count = 0;
  longint whole_longest = -1;
  string whole_over = "";

  // WHOLE_STEP REGISTER
  // The register is held to the whole steps measured at the result port, contended steps included.
  //   exact   every step after the first of its region, from the cycle after the previous step-end word
  //   exact   a first step without a rebuild and with a cycle field below 2,047, which equals its field
  //   bound   any other first step: at least its cycle field and the distance from its spare word, at
  //           most the distance from the region end record, or from the verdict before it
  //   exact   a rebuild that ends in the verdict after a step, from the cycle after the last step-end word
  //   bound   such a rebuild with no step before it: at least the two list passes, at most the distance
  //           from the region end record, or from the verdict before it
  // The register is the largest step of the region, saturating at 8,191, so it is exact when every step
  // is, and otherwise lies between the largest lower and the largest upper bound. It must also reach the
  // model's floor, two cycles for each counter update of the busier pair in the region's longest step.
  // The pins do not show a rebuild that no spare follows, so the model flags each verdict that ends one.
  localparam longint WHOLE_STEP_LIMIT = 8191;
  localparam longint REBUILD_PASSES = 6144;   // both list passes over the 1,024 row counter words

  bit region_reads = 1;         // run_case reads WHOLE_STEP while the region is open and in analysis
  bit poll_whole = 0;           // and then polls it until the last result word
  longint poll_starts[$];
  longint poll_ends[$];
  logic [15:0] poll_values[$];
  longint bound_stamps[$];      // step-end words of the case and the register bounds after each
  longint bound_lows[$];
  longint bound_highs[$];
  logic [15:0] whole_read = '0; // WHOLE_STEP at the end of the last region checked
  longint whole_read_max = -1;

  function automatic longint saturate_whole(input longint cycles);
    return cycles > WHOLE_STEP_LIMIT ? WHOLE_STEP_LIMIT : cycles;
  endfunction

  task automatic wait_count(input int target, input longint budget);
    longint limit;
    limit = cycle + budget;
    while (u_monitor.count < target && cycle < limit)
      @(posedge tb_clk);
    if (u_monitor.count < target)
      fail($sformatf("%0d result words after %0d cycles, expected %0d", u_monitor.count, budget, target));
  endtask

  task automatic wait_words(input int target, input longint budget, input string name);
    longint limit;
    limit = cycle + budget;
    while (u_monitor.count < target && cycle < limit)
      @(posedge tb_clk);
    if (u_monitor.count < target)
      fail($sformatf("case %s: %0d of %0d result words after %0d cycles", name,
                     u_monitor.count - (target - word_count), word_count, budget));
  endtask

  // Compares the words of the loaded case, checks the order of words and each step's cycle field
  // against the distance between step-end words, and then reads the registers.
  task automatic check_case(input int first, input string name, input bit registers = 1);
    logic [15:0] word;
    logic [15:0] want;
    logic [15:0] mask;
    int rows;
    int columns;
    int steps;
    int region_steps;
    longint previous_end;
    longint spare_at;
    longint measured;
    longint least;
    longint step_cycles;
    longint whole;
    longint last_field;
    longint max_field;
    logic [15:0] verdict;
    longint verdict_cycle;
    bit expect_step;
    bit column_step;
    bit must_be_uncontended;
    int mismatches;
    int regions;
    int region_number;
    longint region_from;
    longint step_low;
    longint step_high;
    longint register_low;
    longint register_high;

    must_be_uncontended = 0;
    foreach (uncontended_cases[i])
      if (uncontended_cases[i] == name)
        must_be_uncontended = 1;
    mismatches = 0;
    for (int i = 0; i < word_count; i++) begin
      word = u_monitor.words[first + i];
      want = expected[i + 1][15:0];
      mask = masks[i + 1][15:0];
      if (((word ^ want) & mask) != 16'h0) begin
        mismatches++;
        fail($sformatf("case %s word %0d: %s, expected %s", name, i, word_text(word), word_text(want)));
      end
    end
    if (mismatches == 0)
      note($sformatf("case %s: %0d result words match", name, word_count));

    rows = 0;
    columns = 0;
    steps = 0;
    region_steps = 0;
    last_field = -1;
    max_field = 0;
    verdict = '0;
    expect_step = 0;
    previous_end = u_driver.end_cycle;
    spare_at = 0;

    // The first region of a case with several starts no later than its first record.
    regions = 0;
    for (int i = 1; i <= word_count; i++)
      if (expected[i][15:14] == 2'b11)
        regions++;
    region_from = regions > 1 ? u_driver.first_cycle : u_driver.end_cycle;
    region_number = 0;
    if (regions > 16 || (counts[6] >> regions) != 0)
      fail($sformatf("case %s: rebuild flags %04h for %0d regions", name, counts[6], regions));
    register_low = 0;
    register_high = 0;
    bound_stamps.delete();
    bound_lows.delete();
    bound_highs.delete();
    for (int i = 0; i < word_count; i++) begin
      word = u_monitor.words[first + i];
      case (word[15:14])
        2'b00, 2'b01: begin
          if (expect_step)
            fail($sformatf("case %s word %0d: spare word where a step-end word is due", name, i));
          if (word[13:12] != 2'b00)
            fail($sformatf("case %s word %0d: spare word with [13:12] set", name, i));
          if (word[14])
            columns++;
          else
            rows++;
          spare_at = u_monitor.stamps[first + i];
          column_step = word[14];
          expect_step = 1;
        end
        2'b10: begin
          if (!expect_step)
            fail($sformatf("case %s word %0d: step-end word without a spare word", name, i));
          expect_step = 0;
          steps++;
          if (word[12])
            fail($sformatf("case %s step %0d: step-end word with bit 12 set", name, steps));
          if (word[13] && !column_step)
            fail($sformatf("case %s step %0d: a row step marked contended", name, steps));
          if (word[13] && must_be_uncontended)
            fail($sformatf("case %s step %0d: contended, where no queue bank can hold a third entry", name, steps));
          measured = u_monitor.stamps[first + i] - previous_end;
          if (region_steps > 0 && !word[11]) begin
            if (word[10:0] != (measured > 2047 ? 2047 : measured))
              fail($sformatf("case %s step %0d: cycle field %0d, measured %0d between step-end words",
                             name, steps, word[10:0], measured));
            step_cycles = measured;
          end else begin
            // the step began before its spare word and after the previous step-end word
            least = u_monitor.stamps[first + i] - spare_at + 1;
            if (word[10:0] > measured || word[10:0] < (least > 2047 ? 2047 : least))
              fail($sformatf("case %s step %0d: cycle field %0d outside %0d to %0d", name, steps, word[10:0],
                             least, measured));
            step_cycles = word[10:0] == 2047 && least > 2047 ? least : word[10:0];
          end
          whole = region_steps > 0 || word[11] ? measured : step_cycles;
          if (word[13]) begin
            if (step_cycles > max_contended_step)
              max_contended_step = step_cycles;
          end else begin
            if (whole > max_step)
              max_step = whole;
            if (step_cycles > max_step_work)
              max_step_work = step_cycles;
            if (column_step && step_cycles > max_column_step)
              max_column_step = step_cycles;
            if (!column_step && step_cycles > max_row_step)
              max_row_step = step_cycles;
          end
          if (!word[13] && step_cycles > STEP_LIMIT)
            fail($sformatf("case %s step %0d: %0d cycles, over the %0d of an uncontended step", name, steps,
                           step_cycles, STEP_LIMIT));
          if (!word[13] && column_step && step_cycles > COLUMN_STEP_CYCLES)
            fail($sformatf("case %s step %0d: %0d cycles, over the %0d of an uncontended column step", name, steps,
                           step_cycles, COLUMN_STEP_CYCLES));
          if (!word[13] && !column_step && step_cycles > ROW_STEP_CYCLES)
            fail($sformatf("case %s step %0d: %0d cycles, over the %0d of an uncontended row step", name, steps,
                           step_cycles, ROW_STEP_CYCLES));
          if (!word[13] && !word[11] && step_cycles > max_field)
            max_field = step_cycles;
          if (whole_steps && !word[13])
            check_whole_step(name, steps, whole, word[11], region_steps == 0 && word[11]);

          // WHOLE_STEP bounds
          if (region_steps > 0) begin
            step_low = measured;
            step_high = measured;
          end else if (!word[11] && word[10:0] != 11'h7FF) begin
            step_low = word[10:0];
            step_high = word[10:0];
          end else begin
            step_low = word[10:0] > least ? word[10:0] : least;
            step_high = u_monitor.stamps[first + i] - region_from;
          end
          if (saturate_whole(step_low) > register_low)
            register_low = saturate_whole(step_low);
          if (saturate_whole(step_high) > register_high)
            register_high = saturate_whole(step_high);
          bound_stamps.push_back(u_monitor.stamps[first + i]);
          bound_lows.push_back(register_low);
          bound_highs.push_back(register_high);
          last_field = step_cycles;
          region_steps++;
          steps_seen++;
          previous_end = u_monitor.stamps[first + i];
        end
        default: begin
          if (expect_step)
            fail($sformatf("case %s word %0d: verdict where a step-end word is due", name, i));
          if (word[13:12] == 2'b11 || word[11:10] != 2'b00)
            fail($sformatf("case %s word %0d: malformed verdict %04h", name, i, word));
          if (word[9:5] != rows || word[4:0] != columns)
            fail($sformatf("case %s: verdict gives %0d rows and %0d columns, the region sent %0d and %0d",
                           name, word[9:5], word[4:0], rows, columns));
          if (word[13:12] == 2'b10 && rows + columns != 0)
            fail($sformatf("case %s: table-overflow verdict after spares", name));
          verdict = word;
          verdict_cycle = u_monitor.stamps[first + i];

          // a rebuild that the verdict ends
          if (counts[6][region_number]) begin
            if (word[13:12] == 2'b10)
              fail($sformatf("case %s: table-overflow verdict flagged as the end of a rebuild", name));
            if (region_steps > 0) begin
              step_low = verdict_cycle - previous_end;
              step_high = step_low;
              if (step_low < REBUILD_PASSES)
                fail($sformatf("case %s: verdict %0d cycles after the last step-end word, too soon for a rebuild",
                               name, step_low));
            end else begin
              step_low = REBUILD_PASSES;
              step_high = verdict_cycle - region_from;
            end
            if (saturate_whole(step_low) > register_low)
              register_low = saturate_whole(step_low);
            if (saturate_whole(step_high) > register_high)
              register_high = saturate_whole(step_high);
            bound_stamps.push_back(verdict_cycle);
            bound_lows.push_back(register_low);
            bound_highs.push_back(register_high);
            note($sformatf("case %s: the verdict ends a rebuild, whole span %0d to %0d cycles", name, step_low,
                           step_high));
          end
          region_number++;

          if (i != word_count - 1) begin
            rows = 0;
            columns = 0;
            region_steps = 0;
            steps = 0;
            last_field = -1;
            max_field = 0;
            region_from = verdict_cycle;
            register_low = 0;
            register_high = 0;
            bound_stamps.push_back(verdict_cycle);
            bound_lows.push_back(0);
            bound_highs.push_back(0);
          end
        end
      endcase
    end

    // the SPI pins carry scan chains in test mode
    if (registers && !test_mode)
      check_registers(name, verdict, verdict_cycle, rows, columns, steps, last_field, max_field, register_low,
                      register_high);
    check_polls(name);
  endtask

  // A read loads the holding register between the start and the end of its frame, so it sees the
  // register after every step-end word before the frame and before any word after it. The register
  // changes only at step-end words and at verdict words that end a rebuild, so two reads with no such
  // word between them give the same value.
  function automatic void check_polls(input string name);
    longint low;
    longint high;
    bit moved;
    foreach (poll_values[p]) begin
      low = 0;
      high = 0;
      moved = 0;
      foreach (bound_stamps[k]) begin
        if (bound_stamps[k] < poll_starts[p])
          low = bound_lows[k];
        if (bound_stamps[k] <= poll_ends[p])
          high = bound_highs[k];
        if (p > 0 && bound_stamps[k] >= poll_starts[p - 1] && bound_stamps[k] <= poll_ends[p])
          moved = 1;
      end
      if (poll_values[p][15:13] != 3'b000 || poll_values[p] < low || poll_values[p] > high)
        fail($sformatf("case %s: WHOLE_STEP reads %0d in cycles %0d to %0d, expected %0d to %0d", name,
                       poll_values[p], poll_starts[p], poll_ends[p], low, high));
      else if (p > 0 && !moved && poll_values[p] != poll_values[p - 1])
        fail($sformatf({"case %s: WHOLE_STEP moves from %0d to %0d in cycles %0d to %0d without a step-end word",
                        " or a verdict that ends a rebuild"}, name, poll_values[p - 1], poll_values[p],
                       poll_starts[p - 1], poll_ends[p]));
    end
    poll_starts.delete();
    poll_ends.delete();
    poll_values.delete();
  endfunction

  function automatic void check_whole_step(input string name, input int step, input longint cycles,
                                           input bit rebuilt, input bit unseen);
    if (unseen) begin
      fail($sformatf("whole step %s %0d: a first step with a rebuild, whose start the pins do not show", name,
                     step));
      whole_over = {whole_over, whole_over == "" ? "" : ", ", $sformatf("%s step %0d (not measured)", name, step)};
      return;
    end
    whole_count++;
    if (cycles > whole_longest)
      whole_longest = cycles;
    if (cycles > STEP_LIMIT) begin
      fail($sformatf("whole step %s %0d: %0d cycles, rebuilt %b, over the %0d of an uncontended step", name, step,
                     cycles, rebuilt, STEP_LIMIT));
      whole_over = {whole_over, whole_over == "" ? "" : ", ",
                    $sformatf("%s step %0d (%0d cycles, rebuilt %b)", name, step, cycles, rebuilt)};
    end
  endfunction

  task automatic check_registers(input string name, input logic [15:0] verdict, input longint verdict_cycle,
                                 input int rows, input int columns, input int steps, input longint last_field,
                                 input longint max_field, input longint whole_low, input longint whole_high);
    logic [15:0] data;
    logic [15:0] whole;
    bit in_clear;

    // The clear pass runs for 1,024 cycles after the verdict. A read that starts late, behind other
    // SPI traffic, may see idle instead.
    u_spi.read(REG_STATUS, data);
    in_clear = cycle - verdict_cycle < 1000;
    if (in_clear) begin
      expect_status(8'h0A, 8'hFF, "in the clear after a verdict");
      if ((data & 16'hFF3F) != 16'h0028)
        fail($sformatf("case %s: STATUS %04h in the clear after verdict %04h", name, data, verdict));
    end
    if ((data & 16'hFF26) != 16'h0020 || data[7:6] != verdict[13:12])
      fail($sformatf("case %s: STATUS %04h after verdict %04h", name, data, verdict));

    // WHOLE_STEP in the clear pass
    poll_starts.push_back(cycle);
    u_spi.read(REG_WHOLE_STEP, whole);
    poll_ends.push_back(cycle);
    poll_values.push_back(whole);
    if (whole[15:13] != 3'b000 || whole < whole_low || whole > whole_high || whole < counts[5])
      fail($sformatf("case %s: WHOLE_STEP reads %0d, expected %0d to %0d at the port and at least %0d from the model",
                     name, whole, whole_low, whole_high, counts[5]));
    else if (whole_low == whole_high)
      note($sformatf("case %s: WHOLE_STEP %0d, exact", name, whole));
    else
      note($sformatf("case %s: WHOLE_STEP %0d, bounds %0d to %0d", name, whole, whole_low, whole_high));
    whole_read = whole;
    if (longint'(whole) > whole_read_max)
      whole_read_max = whole;

    expect_register(REG_VERDICT, verdict, 16'hFFFF, "VERDICT");
    expect_register(REG_SPARES, {3'b000, 5'(rows), 3'b000, 5'(columns)}, 16'hFFFF, "SPARES");
    expect_register(REG_RECORDS, counts[0][15:0], 16'hFFFF, "RECORDS");
    expect_register(REG_BAD_RECORDS, counts[1][15:0], 16'hFFFF, "BAD_RECORDS");
    expect_register(REG_OVERFLOWS, counts[2][15:0], 16'hFFFF, "OVERFLOWS");
    expect_register(REG_REPEATS, counts[3][15:0], 16'hFFFF, "REPEATS");
    expect_register(REG_STEPS, counts[4][15:0], 16'hFFFF, "STEPS");
    if (counts[4] != steps)
      fail($sformatf("case %s: the port gave %0d steps, the vectors %0d", name, steps, counts[4]));
    if (steps > 0 && last_field < 2047)
      expect_register(REG_LAST_STEP, 16'(last_field), 16'hFFFF, "LAST_STEP");
    if (max_field < 2047)
      expect_register(REG_MAX_STEP, 16'(max_field), 16'hFFFF, "MAX_STEP");
    expect_register(REG_WHOLE_STEP, whole, 16'hFFFF, "WHOLE_STEP after the clear pass");
  endtask

  // ONE CASE
  // Sends every record of a case, waits for its result words and checks them and the registers.
  task automatic run_case(input string name, input int spacing = FULL);
    int first;
    longint budget;
    if (!load_case(name))
      return;
    note($sformatf("case %s: %0d records, %0d result words", name, record_count, word_count));
    first = u_monitor.count;
    budget = 40 * record_count + 2500 * word_count + 40000;
    u_driver.clear_log();
    poll_starts.delete();
    poll_ends.delete();
    poll_values.delete();
    fork
      send_records(1, record_count, spacing);
      if (region_reads)
        watch_region(first, budget);
    join
    wait_words(first + word_count, budget, name);
    if (u_monitor.count >= first + word_count)
      check_case(first, name);
  endtask

  task automatic read_whole();
    logic [15:0] data;
    longint start;
    start = cycle;
    u_spi.read(REG_WHOLE_STEP, data);
    poll_starts.push_back(start);
    poll_ends.push_back(cycle);
    poll_values.push_back(data);
  endtask

  // The build alone takes over 6,000 cycles, so both reads end long before the first step-end word and
  // must give zero, whatever the region before left in the register.
  task automatic watch_region(input int first, input longint budget);
    longint limit;
    limit = cycle + budget;
    while (!(phase inside {PH_OPEN, PH_ANALYSIS}) && cycle < limit)
      @(posedge tb_clk);
    read_whole();
    while (phase == PH_OPEN && cycle < limit)
      @(posedge tb_clk);
    read_whole();
    while (poll_whole && u_monitor.count < first + word_count && cycle < limit)
      read_whole();
  endtask

  function automatic void print_step_figures();
    if (whole_read_max >= 0)
      $display("FIGURE whole_step_register %0d", whole_read_max);
    if (max_step >= 0)
      $display("FIGURE step_cycles %0d", max_step);
    if (max_step_work >= 0)
      $display("FIGURE step_work_cycles %0d", max_step_work);
    if (max_row_step >= 0)
      $display("FIGURE row_step_cycles %0d", max_row_step);
    if (max_column_step >= 0)
      $display("FIGURE column_step_cycles %0d", max_column_step);
    if (max_contended_step >= 0)
      $display("FIGURE contended_step_cycles %0d", max_contended_step);
    else if (steps_seen > 0)
      note("no contended step in this run");
  endfunction

  // BIST
  // Starts a run with the given fault setting and polls STATUS until BIST running falls. BIST_RESULT
  // keeps its done bit from an earlier run, so it cannot mark the end of this one.
  task automatic bist_run(input logic [15:0] fault, input logic [9:0] fails);
    logic [15:0] data;
    longint poll_start;
    longint last_running;
    longint limit;
    int polls;

    u_spi.write(REG_BIST_FAULT, fault);
    u_spi.write(REG_CONTROL, 16'h0002, 2);
    while (phase == PH_LIMBO)
      @(posedge tb_clk);
    last_running = cycle;
    limit = cycle + 60000;
    polls = 0;
    do begin
      poll_start = cycle;
      u_spi.read(REG_STATUS, data);
      if (polls == 0) begin
        expect_status(8'h9A, 8'hFF, "during BIST");
        if ((data & 16'hFF1F) != 16'h0010)
          fail($sformatf("STATUS %04h during BIST", data));
      end
      polls++;
      if (data[4])
        last_running = poll_start;
    end while (data[4] && cycle < limit);

    if (data[4]) begin
      fail("BIST did not end");
      return;
    end
    // this poll fell in the clear pass that follows the run
    expect_status(8'h0A, 8'hFF, "in the clear after BIST");
    if ((data & 16'h001F) != 16'h0008)
      fail($sformatf("STATUS %04h in the clear after BIST", data));
    // the run ended between the last two polls, and the clear pass follows it
    set_phase(PH_CLEAR);
    clear_earliest = last_running + 32 + CLEAR_CYCLES;
    clear_latest = poll_start + 60 + CLEAR_CYCLES + CLEAR_SLACK;
    u_spi.read(REG_BIST_RESULT, data);
    if (data != {1'b1, 5'b0, fails})
      fail($sformatf("BIST_RESULT %04h with fault setting %04h, expected fail flags %03h", data, fault, fails));
    else
      note($sformatf("BIST_RESULT %04h with fault setting %04h after %0d polls", data, fault, polls));
    wait_idle();
  endtask

  // TESTS
  // The allocation steps of this region give the power workload, so their span is printed in ns.
  task automatic test_workload();
    real per_record;
    int first;
    watchdog_cycles = 300000;
    start_up();
    first = u_monitor.count;
    run_case("workload", FULL);
    if (u_monitor.count >= first + word_count && word_count > 1) begin
      $display("FIGURE recount_from_ns %0d", longint'(u_monitor.stamps[first]) * longint'(period_ns));
      $display("FIGURE recount_to_ns %0d", longint'(u_monitor.stamps[first + word_count - 1]) * longint'(period_ns));
    end
    if (u_driver.transfers > 1) begin
      per_record = real'(u_driver.last_cycle - u_driver.first_cycle) / real'(u_driver.transfers - 1);
      $display("FIGURE cycles_per_record %0.3f", per_record);
    end else begin
      fail("workload: no records were taken");
    end
  endtask

  string names[$];

  // third_way_columns checks the ECC rule's three-bit example in way 2 of a set, under two column spares.
  // The last four cases load the row pass of column steps: a short list, a start slot that wraps, up to
  // eight queued updates in each counter pair, and 256 rows at the end of the sweep.
  task automatic test_steps();
    watchdog_cycles = 400000;
    start_up();
    names = {"random_sparse", "random_medium", "random_dense", "third_way_columns", "two_listed_rows",
             "start_slot_wrap", "queue_bank_wait", "rows_packed_late"};
    foreach (names[i])
      run_case(names[i], FULL);
  endtask

  // WHOLE_STEP is polled through every region. The 13th step of full_list has a rebuild, r1_shorted_pair
  // rebuilds after its only step and before the verdict, single_fails has no step, and the two column
  // steps of full_codeword_index take over 8,192 cycles each.
  // The second table_overflow follows a verdict that ended a rebuild. Its verdict comes straight from
  // idle, with no count sweep to clear the sequencer's step state, so any state left from that rebuild
  // would load a count there, where the register must stay zero.
  task automatic test_full_list();
    watchdog_cycles = 300000;
    start_up();
    poll_whole = 1;
    run_case("table_overflow", FULL);
    run_case("full_list", FULL);
    run_case("single_fails", FULL);
    run_case("r1_shorted_pair", FULL);
    run_case("table_overflow", FULL);
    run_case("full_codeword_index", FULL);
  endtask

  task automatic test_records();
    watchdog_cycles = 300000;
    start_up();
    run_case("bad_records", FULL);
    run_case("r11_spacing", THREE);
    run_case("bad_records", OFF_SLOT);
    run_case("r11_spacing", RANDOM);
    run_held_start("table_overflow", "row_column_tie");
    run_held_start("row_column_tie", "table_overflow");
  endtask

  // The next region start is offered from the slot after a region end. It must wait through the
  // analysis or verdict and the clear pass, and is taken in the first slot of idle. The registers of
  // the first case are not read, because that start clears them.
  task automatic run_held_start(input string name, input string next);
    int first;
    bit taken;
    if (!load_case(name))
      return;
    first = u_monitor.count;
    u_driver.clear_log();
    send_records(1, record_count, FULL);
    fork
      u_driver.send(REGION_START, 0, 0, taken);
      begin
        wait_words(first + word_count, 40 * record_count + 2500 * word_count + 40000, name);
        if (u_monitor.count >= first + word_count)
          check_case(first, name, 0);
      end
    join
    u_driver.stop();
    if (!taken || phase != PH_OPEN) begin
      fail($sformatf("region start held after case %s not taken (%s)", name, phase.name()));
      return;
    end
    expect_register(REG_WHOLE_STEP, 16'h0000, 16'hFFFF, $sformatf("after the region start held behind case %s", name));

    if (!load_case(next))
      return;
    if (records[1] != REGION_START) begin
      fail($sformatf("case %s does not begin with a region start", next));
      return;
    end
    first = u_monitor.count;
    send_records(2, record_count, FULL);
    wait_words(first + word_count, 40 * record_count + 2500 * word_count + 40000, next);
    if (u_monitor.count >= first + word_count)
      check_case(first, next);
  endtask

  task automatic test_spi();
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] patterns[5] = '{16'h0000, 16'hFFFF, 16'h8001, 16'h7FFE, 16'h1234};
    int first;

    watchdog_cycles = 300000;
    start_up();

    // every address after reset
    for (int address = 0; address < 128; address++) begin
      u_spi.read(7'(address), data);
      expect_status(8'h8A, 8'hFF, "in idle");
      case (address)
        REG_ID: value = ID_VALUE;
        REG_STATUS: value = 16'h0001;
        default: value = 16'h0000;
      endcase
      if (address == REG_STATUS ? (data & 16'hFF3F) != value : data != value)
        fail($sformatf("register %02h reads %04h after reset, expected %04h", address, data, value));
    end

    // writes to every address but CONTROL
    for (int address = 0; address < 128; address++)
      if (address != REG_CONTROL)
        u_spi.write(7'(address), 16'hA5C3 ^ 16'(address * 16'h0101));
    for (int address = 0; address < 128; address++) begin
      u_spi.read(7'(address), data);
      value = 16'hA5C3 ^ 16'(address * 16'h0101);
      case (address)
        REG_ID: value = ID_VALUE;
        REG_STATUS: value = 16'h0001;
        REG_BIST_FAULT: value = value & 16'h001F;
        REG_SCRATCH: ;
        default: value = 16'h0000;
      endcase
      if (address == REG_STATUS ? (data & 16'hFF3F) != value : data != value)
        fail($sformatf("register %02h reads %04h after a write, expected %04h", address, data, value));
    end
    u_spi.write(REG_BIST_FAULT, 16'h0000);
    u_spi.write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL");

    // frame formats
    foreach (patterns[i]) begin
      value = patterns[i];
      u_spi.write(REG_SCRATCH, value);
      expect_register(REG_SCRATCH, value, 16'hFFFF, "SCRATCH after a write");
    end
    u_spi.write_long(REG_SCRATCH, 16'h4321, 8);
    u_spi.read_long(REG_SCRATCH, 8, data);
    if (data != 16'h4321)
      fail($sformatf("SCRATCH reads %04h after a 32-bit write frame and a 40-bit read frame", data));
    u_spi.write_cut(REG_SCRATCH, 16'hBEEF, 8);
    u_spi.write_cut(REG_SCRATCH, 16'hBEEF, 16);
    u_spi.write_cut(REG_SCRATCH, 16'hBEEF, 23);
    u_spi.read_cut(REG_SCRATCH, 12);
    expect_register(REG_SCRATCH, 16'h4321, 16'hFFFF, "SCRATCH after cut frames");

    // status in every state of a region
    if (!load_case("r1b_isolated_pairs"))
      return;
    first = u_monitor.count;
    u_driver.clear_log();
    fork
      send_records(1, record_count - 1, FULL);
      begin
        while (phase != PH_OPEN)
          @(posedge tb_clk);
        u_spi.read(REG_STATUS, data);
        expect_status(8'hCA, 8'hFF, "with a region open");
        if ((data & 16'hFF1F) != 16'h0002)
          fail($sformatf("STATUS %04h with a region open", data));
      end
    join
    send_records(record_count, record_count, FULL);
    u_spi.read(REG_STATUS, data);
    expect_status(8'hAA, 8'hFF, "in analysis");
    if ((data & 16'hFF1F) != 16'h0004)
      fail($sformatf("STATUS %04h in analysis", data));
    expect_register(REG_RECORDS, counts[0][15:0], 16'hFFFF, "RECORDS in analysis");
    u_spi.write(REG_SCRATCH, 16'h600D);
    expect_register(REG_SCRATCH, 16'h600D, 16'hFFFF, "SCRATCH written in analysis");
    wait_words(first + word_count, 40 * record_count + 2500 * word_count + 40000, "r1b_isolated_pairs");
    if (u_monitor.count >= first + word_count)
      check_case(first, "r1b_isolated_pairs");
    u_spi.write(REG_SCRATCH, 16'hC1EA);
    expect_register(REG_SCRATCH, 16'hC1EA, 16'hFFFF, "SCRATCH written in the clear");
    wait_idle();
    expect_register(REG_STATUS, 16'h0021, 16'hFF3F, "STATUS in idle after a verdict");

    // WHOLE_STEP after a region, and the unlisted addresses next to it or one bit away
    if (whole_read == 16'h0000)
      fail("WHOLE_STEP reads zero after a region with steps");
    for (int address = REG_WHOLE_STEP; address < 128; address++) begin
      if (address > 7'h1F && address != 7'h2F && address != 7'h4F)
        continue;
      u_spi.read(7'(address), data);
      value = address == REG_WHOLE_STEP ? whole_read : 16'h0000;
      if (data != value)
        fail($sformatf("register %02h reads %04h after a region, expected %04h", address, data, value));
    end
  endtask

  // bist_start must be ignored in every state but idle; a run that started would stop fr_ready.
  task automatic test_bist_pass();
    logic [15:0] data;
    int first;
    watchdog_cycles = 300000;
    start_up();
    u_spi.write(REG_SCRATCH, 16'h1234);
    bist_run(16'h0000, 10'h000);
    expect_register(REG_SCRATCH, 16'h1234, 16'hFFFF, "SCRATCH after BIST");
    bist_run(16'h0005, 10'h000);

    if (!load_case("r1b_isolated_pairs"))
      return;
    first = u_monitor.count;
    u_driver.clear_log();
    send_records(1, 1, FULL);
    u_spi.write(REG_CONTROL, 16'h0002);
    expect_register(REG_STATUS, 16'h0002, 16'hFF1F, "STATUS after bist_start in an open region");
    send_records(2, record_count, FULL);
    u_spi.write(REG_CONTROL, 16'h0002);
    expect_register(REG_STATUS, 16'h0004, 16'hFF1F, "STATUS after bist_start in analysis");
    wait_words(first + word_count, 40 * record_count + 2500 * word_count + 40000, "r1b_isolated_pairs");
    u_spi.write(REG_CONTROL, 16'h0002);
    u_spi.read(REG_STATUS, data);
    if ((data & 16'hFF1F) != 16'h0008)
      fail($sformatf("STATUS %04h after bist_start in the clear", data));
    if (u_monitor.count >= first + word_count)
      check_case(first, "r1b_isolated_pairs");
    wait_idle();
    expect_register(REG_BIST_RESULT, 16'h8000, 16'hFFFF, "BIST_RESULT after ignored starts");
    run_case("row_column_tie", FULL);

    // BIST and its clear pass leave WHOLE_STEP as the region left it
    data = whole_read;
    if (data == 16'h0000)
      fail("WHOLE_STEP reads zero after row_column_tie");
    bist_run(16'h0000, 10'h000);
    expect_register(REG_WHOLE_STEP, data, 16'hFFFF, "after BIST");
  endtask

  task automatic test_bist_fault();
    watchdog_cycles = 400000;
    start_up();
    for (int macro_number = 0; macro_number < 10; macro_number++)
      bist_run(16'h0010 | 16'(macro_number), 10'(1 << macro_number));
    u_spi.write(REG_BIST_FAULT, 16'h0000);
    run_case("row_column_tie", FULL);
  endtask

  task automatic test_reset_chip();
    logic [15:0] data;
    int first;
    watchdog_cycles = 300000;
    start_up();
    u_spi.write(REG_SCRATCH, 16'hA5A5);
    u_spi.write(REG_BIST_FAULT, 16'h0013);

    // in ingress, with an SPI read and a record offered from the first cycle after the release
    if (!load_case("random_medium"))
      return;
    fork
      send_records(1, record_count - 1, FULL);
      begin
        while (u_driver.transfers < record_count / 2)
          @(posedge tb_clk);
        chip_reset(5);
      end
    join
    region_reads = 0;
    fork
      run_case("r4_repeats", FULL);
      begin
        u_spi.read(REG_ID, data);
        expect_status(8'h0A, 8'hFF, "in the first frame after a chip reset");
        if (data != ID_VALUE)
          fail($sformatf("ID reads %04h in the first frame after a chip reset", data));
        expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF, "SCRATCH after a chip reset");
        expect_register(REG_BIST_FAULT, 16'h0000, 16'hFFFF, "BIST_FAULT after a chip reset");
        expect_register(REG_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a chip reset");
      end
    join
    region_reads = 1;

    // in analysis, with an SPI read while rst_n is low and a WHOLE_STEP read as soon as it rises
    wait_idle();
    if (!load_case("r1b_isolated_pairs"))
      return;
    first = u_monitor.count;
    send_records(1, record_count, FULL);
    wait_count(first + 3, 60000);
    whole_in_step(first);
    fork
      chip_reset(200);
      begin
        repeat (20) @(posedge tb_clk);
        u_spi.check_status = 0;
        u_spi.read(REG_ID, data);
        u_spi.check_status = 1;
        if (u_spi.status != 8'h00 || data != 16'h0000)
          fail($sformatf("SPI read during a chip reset gives status %02h and data %04h", u_spi.status, data));
      end
    join
    expect_register(REG_WHOLE_STEP, 16'h0000, 16'hFFFF, "in the first frame after a chip reset in mid-step");
    run_case("row_column_tie", FULL);
  endtask

  // Reads WHOLE_STEP after the first step of the loaded case has ended and returns once a later step is
  // open. The read starts as the second step begins and takes its data after eight bits, long before
  // that step can end, so it gives the first step, which without a rebuild equals its cycle field.
  task automatic whole_in_step(input int first);
    logic [15:0] data;
    logic [15:0] step_end;
    step_end = u_monitor.words[first + 1];
    if (step_end[15:14] != 2'b10 || step_end[11] || step_end[10:0] == 11'h7FF) begin
      fail($sformatf("word %s does not give the first step exactly", word_text(step_end)));
      return;
    end
    u_spi.read(REG_WHOLE_STEP, data);
    if (data != 16'(step_end[10:0]))
      fail($sformatf("WHOLE_STEP reads %0d after a first step of %0d cycles", data, step_end[10:0]));
    while (u_monitor.words[u_monitor.count - 1][15] && u_monitor.count < first + word_count)
      @(posedge tb_clk);
    if (u_monitor.count >= first + word_count)
      fail("the region ended before a reset in mid-step");
  endtask

  task automatic test_reset_soft();
    logic [15:0] data;
    int first;
    watchdog_cycles = 300000;
    start_up();
    u_spi.write(REG_SCRATCH, 16'h5A5A);
    u_spi.write(REG_BIST_FAULT, 16'h0013);

    // in ingress: the next region start is offered from the moment the soft reset is written
    if (!load_case("random_medium"))
      return;
    fork
      send_records(1, record_count - 1, FULL);
      begin
        while (u_driver.transfers < record_count / 2)
          @(posedge tb_clk);
        soft_reset();
        u_spi.read(REG_ID, data);
        expect_status(8'h0A, 8'hFF, "in the first frame after a soft reset");
        if (data != ID_VALUE)
          fail($sformatf("ID reads %04h in the first frame after a soft reset", data));
      end
    join
    region_reads = 0;
    fork
      run_case("r4_repeats", FULL);
      begin
        expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF, "SCRATCH after a soft reset");
        expect_register(REG_BIST_FAULT, 16'h0000, 16'hFFFF, "BIST_FAULT after a soft reset");
        u_spi.write(REG_SCRATCH, 16'h0F0F);
        expect_register(REG_SCRATCH, 16'h0F0F, 16'hFFFF, "SCRATCH written in the clear");
      end
    join
    region_reads = 1;

    // in analysis: no verdict word follows, and WHOLE_STEP reads zero from the first frame after the reset
    wait_idle();
    if (!load_case("r1b_isolated_pairs"))
      return;
    first = u_monitor.count;
    send_records(1, record_count, FULL);
    wait_count(first + 3, 60000);
    whole_in_step(first);
    soft_reset();
    expect_register(REG_WHOLE_STEP, 16'h0000, 16'hFFFF, "in the first frame after a soft reset in mid-step");
    run_case("row_column_tie", FULL);

    // in BIST: the run stops and BIST_RESULT is cleared
    wait_idle();
    u_spi.write(REG_CONTROL, 16'h0002, 2);
    repeat (3000) @(posedge tb_clk);
    expect_register(REG_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT while BIST runs");
    soft_reset();
    expect_register(REG_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a soft reset in BIST");
    run_case("row_column_tie", FULL);
  endtask

  task automatic test_reset_spi();
    logic [15:0] data;
    watchdog_cycles = 300000;
    start_up();
    u_spi.write(REG_SCRATCH, 16'h1111);
    region_reads = 0;
    fork
      run_case("random_medium", FULL);
      begin
        u_spi.write_cut(REG_SCRATCH, 16'h2222, 12);
        u_spi.write_cut(REG_SCRATCH, 16'h2222, 23);
        expect_register(REG_SCRATCH, 16'h1111, 16'hFFFF, "SCRATCH after writes cut before bit 24");
        u_spi.write(REG_SCRATCH, 16'h3333, 0, 1);
        expect_register(REG_SCRATCH, 16'h3333, 16'hFFFF, "SCRATCH after a write cut right after bit 24");
        u_spi.read_cut(REG_SCRATCH, 12);
        expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID after a read cut in its status byte");
        u_spi.read_cut(REG_ID, 20);
        expect_register(REG_SCRATCH, 16'h3333, 16'hFFFF, "SCRATCH after a read cut in its data");
        u_spi.write(REG_SCRATCH, 16'h4444, 0, 1);
        u_spi.write(REG_SCRATCH, 16'h5555, 0, 1);
        expect_register(REG_SCRATCH, 16'h5555, 16'hFFFF, "SCRATCH after two writes cut right after bit 24");
      end
    join
    region_reads = 1;
  endtask

  // TEST MODES
  // The core runs from scan_clk_a in capture. The SPI pins and scan_out carry the chains in test
  // mode and are not checked there.
  // The clocks stop at the end of a period, after scan_clk_b falls.
  task automatic stop_scan_clocks();
    if (scan_clocks_on) begin
      scan_clocks_on = 0;
      if (scan_clk_a || scan_clk_b)
        @(negedge scan_clk_b);
      #(SCAN_PERIOD_NS / 4.0 + 1.0);
    end
  endtask

  // fr_rclk and res_clk carry the roots of groups 0 and 1, which must not move while scan_en changes.
  int forwarded_toggles = 0;

  always @(fr_rclk or res_clk)
    forwarded_toggles++;

  task automatic change_scan_en(input logic value);
    int toggles;
    toggles = forwarded_toggles;
    scan_en = value;
    #(SCAN_PERIOD_NS / 4.0);
    if (forwarded_toggles != toggles)
      fail($sformatf("fr_rclk or res_clk moved while scan_en changed to %b with both scan clocks low", value));
  endtask

  // Enters capture from any state and resets the chip with rst_n while scan_clk_a runs. The clear pass
  // is left running, so the first offer of the next region waits through it.
  task automatic enter_capture(input bit fr_clk_running);
    u_driver.stop();
    set_phase(PH_SCAN);
    stop_scan_clocks();
    scan_en = 0;
    fr_clk_on = fr_clk_running;
    #(2 * period_ns);
    test_mode = 1;
    scan_timing = 1;
    tb_period_ns = SCAN_PERIOD_NS;
    note($sformatf("capture, fr_clk %s", fr_clk_running ? "running" : "stopped"));
    scan_clocks_on = 1;
    repeat (4) @(posedge tb_clk);
    chip_reset(3);
  endtask

  // Shift with the scan clocks running for the given periods, then both rest low and scan_en falls.
  task automatic shift_clocks(input int periods);
    longint rclk_edges;
    longint res_clk_edges;
    u_driver.stop();
    set_phase(PH_SCAN);
    stop_scan_clocks();
    change_scan_en(1);
    rclk_edges = u_rclk_rule.edges;
    res_clk_edges = u_res_clk_rule.edges;
    scan_clocks_on = 1;
    repeat (periods) @(posedge tb_clk);
    stop_scan_clocks();
    if (u_rclk_rule.edges - rclk_edges < 2 * periods - 2 || u_res_clk_rule.edges - res_clk_edges < 2 * periods - 2)
      fail($sformatf("forwarded clocks checked at %0d and %0d edges in %0d shift periods",
                     u_rclk_rule.edges - rclk_edges, u_res_clk_rule.edges - res_clk_edges, periods));
    change_scan_en(0);
  endtask

  task automatic leave_test_mode();
    u_driver.stop();
    set_phase(PH_SCAN);
    stop_scan_clocks();
    test_mode = 0;
    scan_timing = 0;
    tb_period_ns = period_ns;
    fr_clk_on = 1;
    repeat (4) @(posedge tb_clk);
    chip_reset(8);
    wait_idle();
  endtask

  // One region in capture, entered during the clear pass of a reset. The read data of every macro is
  // zero in test mode, so ingress sees every way empty and neither the result words nor the verdict are
  // checked. The port rules still hold: the first record waits through the clear pass, every record is
  // taken in its slot, and the region end drops fr_ready for as long as the analysis runs. A reset in
  // the analysis then brings the clear pass and idle back.
  localparam int CAPTURE_HOLD_CYCLES = 1500;

  task automatic run_capture_region(input string name, input int spacing);
    if (!load_case(name))
      return;
    note($sformatf("case %s in capture: %0d records, result words not checked", name, record_count));
    u_driver.clear_log();
    send_records(1, 1, FULL);
    if (phase != PH_IDLE && phase != PH_OPEN)
      fail($sformatf("case %s in capture: first record not taken after the clear pass (%s)", name, phase.name()));
    send_records(2, record_count, spacing);
    if (u_driver.transfers != record_count || phase != PH_ANALYSIS) begin
      fail($sformatf("case %s in capture: %0d of %0d records taken, %s after the last", name, u_driver.transfers,
                     record_count, phase.name()));
      return;
    end

    repeat (CAPTURE_HOLD_CYCLES) @(posedge tb_clk);
    chip_reset(3);
    wait_idle();
  endtask

  // Capture twice, with fr_clk running and stopped, around a short shift. Then, outside test mode, the
  // overflow verdict needs the real read data again, and a full analysis must pass.
  task automatic test_test_modes();
    watchdog_cycles = 100000;
    start_up();
    enter_capture(1);
    run_capture_region("table_overflow", RANDOM);
    shift_clocks(16);
    enter_capture(0);
    run_capture_region("bad_records", OFF_SLOT);
    leave_test_mode();
    run_case("table_overflow", FULL);
    run_case("row_column_tie", FULL);
  endtask

  task automatic test_review();
    watchdog_cycles = 600000;
    start_up();
    names = {"r1b_isolated_pairs", "r2_row_only", "r4_repeats", "r5_window_drop", "r9_shared_columns", "row_column_tie",
             "late_window_drop", "refill_full_lists", "must_repair_rise", "unrepairable_columns", "unrepairable_rows"};
    foreach (names[i])
      run_case(names[i], FULL);
    run_two_regions();
  endtask

  // Two regions with a soft reset in idle between them. The case holds both regions' records and
  // words, and its counts are those of the second region.
  task automatic run_two_regions();
    int first;
    int split;
    if (!load_case("two_regions"))
      return;
    split = 0;
    for (int i = 1; i <= record_count && split == 0; i++)
      if (records[i][31:30] == 2'b10)
        split = i;
    first = u_monitor.count;
    u_driver.clear_log();
    send_records(1, split, FULL);
    while (phase != PH_CLEAR && u_monitor.count < first + word_count)
      @(posedge tb_clk);
    wait_idle();
    soft_reset();
    wait_idle();
    send_records(split + 1, record_count, FULL);
    wait_words(first + word_count, 40 * record_count + 2500 * word_count + 40000, "two_regions");
    if (u_monitor.count >= first + word_count)
      check_case(first, "two_regions");
  endtask

  // Any cases in a row, for reproducing a failure: +test=cases +cases=NAME,NAME,...
  string cases_list = "";

  task automatic test_cases();
    string list;
    int start;
    int offset;
    watchdog_cycles = 2000000;
    start_up();
    if (!$value$plusargs("cases=%s", list))
      list = "";
    cases_list = list;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          if ($test$plusargs("probe")) begin
            logic [15:0] d;
            wait_idle();
            u_spi.read(REG_BAD_RECORDS, d);
            note($sformatf("probe BAD_RECORDS %04h before the case", d));
          end
          if ($value$plusargs("offset=%d", offset)) begin
            wait_idle();
            repeat (offset) u_driver.next_drive();
          end
          run_case(list.substr(start, i - 1), FULL);
        end
        start = i + 1;
      end
  endtask

  // CHIP RESET INSIDE A FRAME
  // rst_n pulses low just after one of the first four rising edges of a write frame to SCRATCH, with spi_cs_n low and
  // spi_sclk running through it. From the first rising edge after the release the frame carries a whole write of
  // SCRATCH again, or a read of ID, and runs on to 64 bits. The frame logic must stay in reset until spi_cs_n has
  // risen and fallen again, so nothing is written and spi_miso stays low.
  localparam logic [7:0] SCRATCH_WRITE = {1'b1, REG_SCRATCH};
  localparam logic [7:0] ID_READ = {1'b0, REG_ID};

  task automatic reset_in_frame(input int bit_number, input real half_ns, input real low_ns, input bit read_header,
                                input logic [15:0] data);
    logic [63:0] out_bits;
    logic [63:0] in_bits;
    logic [63:0] tail;
    logic [15:0] id;
    real release_ns;
    int resume;
    string header;

    // The release is timed from the first rising edge, and rising edges follow every 2 * half_ns.
    release_ns = 2.0 * half_ns * (bit_number - 1) + 1.0 + low_ns;
    resume = bit_number + 1;
    while (2.0 * half_ns * (resume - 1) <= release_ns)
      resume++;
    tail = {read_header ? ID_READ : SCRATCH_WRITE, data, ~data, data ^ 16'h0FF0, 8'h5A};
    out_bits = ({SCRATCH_WRITE, 16'hC3C3, 40'h0} & ~(64'hFFFF_FFFF_FFFF_FFFF >> (resume - 1))) | (tail >> (resume - 1));

    header = read_header ? "ID read" : "SCRATCH write";
    note($sformatf("chip reset of %0.1f ns after rising edge %0d of a frame at %0.1f MHz, %s header again from bit %0d",
                   low_ns, bit_number, 500.0 / half_ns, header, resume));
    u_spi.half_ns = half_ns;
    fork
      u_spi.frame(64, out_bits, 0, 0, in_bits);
      begin
        do
          @(u_spi.rose);
        while (u_spi.edges < bit_number);
        #(1.0);
        rst_n = 0;
        set_phase(PH_RESET);
        #(low_ns);
        rst_n = 1;
        start_clear(cycle);
      end
    join
    u_spi.half_ns = 20.0;
    if (in_bits != 64'h0)
      fail($sformatf("spi_miso gave %016h in a frame cut by a chip reset after bit %0d", in_bits, bit_number));

    // The first frame after 100 ns with spi_cs_n high falls in the clear pass.
    #(100.0);
    u_spi.read(REG_ID, id);
    expect_status(8'h0A, 8'hFF, "in the clear after a chip reset inside a frame");
    if (id != ID_VALUE)
      fail($sformatf("ID reads %04h in the first frame after a chip reset inside a frame", id));

    wait_idle();
    expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF,
                    $sformatf("after a chip reset at bit %0d of a frame that went on", bit_number));
    expect_status(8'h8A, 8'hFF, "in idle after a chip reset inside a frame");
    u_spi.write(REG_SCRATCH, data ^ 16'hFFFF);
    expect_register(REG_SCRATCH, data ^ 16'hFFFF, 16'hFFFF, "written after a chip reset inside a frame");
  endtask

  // Every reset bit, pulse width and header, with spi_sclk at 25, 20, 15.6 and 12.5 MHz in turn.
  task automatic test_reset_in_frame();
    real half_periods[4] = '{20.0, 25.0, 32.0, 40.0};
    real lows[3] = '{25.0, 30.0, 35.0};
    int round;
    watchdog_cycles = 200000;
    start_up();
    round = 0;
    for (int bit_number = 1; bit_number <= 4; bit_number++)
      for (int width = 0; width < 3; width++)
        for (int read_header = 0; read_header < 2; read_header++) begin
          reset_in_frame(bit_number, half_periods[round % 4], lows[width], read_header, 16'hA5E0 + 16'(round));
          round++;
        end
  endtask

  // LIST REBUILD IN A STEP
  // Sixteen heavy rows, the h-th with two-bit codewords at bits 2h and 2h + 1 of codeword indexes 0 to 7, take
  // the spare rows in steps 1 to 16. The light rows, one two-bit codeword each on index 8 + (l mod 8) with no
  // two on the same pair of columns, are too many for the row list. Step 17 then picks a light row, whose kind is
  // used up and which is not must-repair, so both lists are rebuilt first. The rebuild and the whole step are
  // held to the specification's bounds for a step with a rebuild.
  localparam int HEAVY_FIRST = 32;
  localparam int HEAVY_ROWS = 16;
  localparam longint REBUILD_LIMIT = 3459 + 6 + 3140 + 283;
  localparam longint REBUILT_STEP_LIMIT = REBUILD_LIMIT + 1 + COLUMN_STEP_CYCLES;

  function automatic logic [31:0] fail_record(input int row, input int codeword, input int bit_position);
    return {2'b00, 12'(row), 4'(codeword), 8'(bit_position), 6'd0};
  endfunction

  function automatic void make_rebuild_region(input int light_rows, input int light_first);
    int count;
    int pair;
    int low_bit;
    count = 0;
    count++;
    records[count] = REGION_START;
    for (int h = 0; h < HEAVY_ROWS; h++)
      for (int codeword = 0; codeword < 8; codeword++)
        for (int k = 0; k < 2; k++) begin
          count++;
          records[count] = fail_record(HEAVY_FIRST + h, codeword, 2 * h + k);
        end
    for (int l = 0; l < light_rows; l++) begin
      pair = l / 8;
      low_bit = pair % 136;
      for (int k = 0; k < 2; k++) begin
        count++;
        records[count] = fail_record(light_first + l, 8 + l % 8, k == 0 ? low_bit : (low_bit + 1 + pair / 136) % 136);
      end
    end
    count++;
    records[count] = REGION_END;
    record_count = count;
  endfunction

  task automatic run_rebuild_region(input int light_rows, input int light_first);
    int first;
    logic [15:0] word;
    logic [15:0] whole_register;
    bit [HEAVY_ROWS-1:0] spared;
    longint whole;
    longint rebuild;

    make_rebuild_region(light_rows, light_first);
    note($sformatf("rebuild region: %0d heavy rows from row %0d, %0d light rows from row %0d, %0d records", HEAVY_ROWS,
                   HEAVY_FIRST, light_rows, light_first, record_count));
    first = u_monitor.count;
    u_driver.clear_log();
    send_records(1, record_count, FULL);
    wait_count(first + 2 * HEAVY_ROWS + 2, 80000);
    if (u_monitor.count < first + 2 * HEAVY_ROWS + 2)
      return;

    // steps 1 to 16
    spared = '0;
    for (int step = 0; step < HEAVY_ROWS; step++) begin
      word = u_monitor.words[first + 2 * step];
      if (word[15:12] != 4'b0000 || word[11:0] < HEAVY_FIRST || word[11:0] >= HEAVY_FIRST + HEAVY_ROWS
          || spared[word[11:0] - HEAVY_FIRST])
        fail($sformatf("rebuild region step %0d: %s, where a spare row of a heavy row not yet spared is due", step + 1,
                       word_text(word)));
      else
        spared[word[11:0] - HEAVY_FIRST] = 1;
      word = u_monitor.words[first + 2 * step + 1];
      if (word[15:14] != 2'b10 || word[13] || word[11])
        fail($sformatf("rebuild region step %0d: %s, where an uncontended step end without a rebuild is due", step + 1,
                       word_text(word)));
    end

    // step 17
    word = u_monitor.words[first + 2 * HEAVY_ROWS + 1];
    if (word[15:14] != 2'b10 || !word[11]) begin
      fail($sformatf("rebuild region step 17: %s, where a step end after a rebuild is due", word_text(word)));
      return;
    end
    if (word[13])
      fail("rebuild region step 17: contended, so its length does not measure the rebuild");
    whole = u_monitor.stamps[first + 2 * HEAVY_ROWS + 1] - u_monitor.stamps[first + 2 * HEAVY_ROWS - 1];
    rebuild = whole - word[10:0];
    $display("rebuild region with %0d light rows: step 17 takes %0d cycles whole, %0d in its cycle field, rebuild %0d",
             light_rows, whole, word[10:0], rebuild);
    if (rebuild > REBUILD_LIMIT)
      fail($sformatf("rebuild region with %0d light rows: rebuild of %0d cycles, over the %0d of the specification",
                     light_rows, rebuild, REBUILD_LIMIT));
    if (whole > REBUILT_STEP_LIMIT)
      fail($sformatf("rebuild region with %0d light rows: step 17 takes %0d cycles, over the %0d of a step with a rebuild",
                     light_rows, whole, REBUILT_STEP_LIMIT));

    // Step 18 takes a thousand cycles or more, so this read sees step 17 as the longest step.
    u_spi.read(REG_WHOLE_STEP, whole_register);
    if (u_monitor.count > first + 2 * HEAVY_ROWS + 3)
      note("rebuild region: step 18 ended before WHOLE_STEP was read, so the register is not checked");
    else if (longint'(whole_register) != saturate_whole(whole))
      fail($sformatf("rebuild region: WHOLE_STEP reads %0d after a step of %0d cycles", whole_register, whole));

    // The rest of the analysis adds nothing here, so a chip reset ends it.
    chip_reset(8);
    wait_idle();
  endtask

  // MUST-REPAIR ROWS AT A REBUILD
  // The h-th column pair of codeword 0, bits 2h and 2h + 1 in rows 16h to 16h + 15, takes a spare column in step
  // h + 1, so rows 0 to 255 have no multi-fail count left after step 16. The rows from MUST_FIRST on, one two-bit
  // codeword each on codewords 1 to 15, are too many for the row list. The pick of step 17 first finds one of their
  // columns, whose kind is used up, so both lists are rebuilt, and with no spare column left each of these rows is
  // must-repair.
  // The first pass lists the first 256 of them, four to a word, and the rows that the full list drops must cost it
  // no cycle, so the rebuild is held to the count of the section Step time for exactly this map.
  localparam int MUST_FIRST = 1024;
  localparam int MUST_ROWS = 384;
  // first pass with 64 words of four pushes, threshold reads, second pass with 64 full words, maxima passes
  localparam longint MUST_REBUILD_CYCLES = (3074 + 3 * 64) + 6 + (3076 + 64) + 283;

  function automatic void make_must_rebuild_region();
    int count;
    count = 0;
    count++;
    records[count] = REGION_START;
    for (int row = 0; row < 256; row++)
      for (int k = 0; k < 2; k++) begin
        count++;
        records[count] = fail_record(row, 0, 2 * (row / 16) + k);
      end
    for (int i = 0; i < MUST_ROWS; i++)
      for (int k = 0; k < 2; k++) begin
        count++;
        records[count] = fail_record(MUST_FIRST + i, 1 + i % 15, 2 * (i / 15) + k);
      end
    count++;
    records[count] = REGION_END;
    record_count = count;
  endfunction

  task automatic run_must_rebuild_region();
    int first;
    logic [15:0] word;
    longint whole;
    longint rebuild;

    make_must_rebuild_region();
    note($sformatf("must-repair rebuild region: %0d rows from row %0d, %0d records", MUST_ROWS, MUST_FIRST,
                   record_count));
    first = u_monitor.count;
    u_driver.clear_log();
    send_records(1, record_count, FULL);
    wait_count(first + 34, 80000);
    if (u_monitor.count < first + 34)
      return;

    // steps 1 to 16
    for (int step = 0; step < 16; step++) begin
      word = u_monitor.words[first + 2 * step];
      if (word != {4'b0100, 4'd0, 8'(2 * step)})
        fail($sformatf("must-repair rebuild region step %0d: %s, where spare column (0,%0d) is due", step + 1,
                       word_text(word), 2 * step));
      word = u_monitor.words[first + 2 * step + 1];
      if (word[15:14] != 2'b10 || word[11])
        fail($sformatf("must-repair rebuild region step %0d: %s, where a step end without a rebuild is due", step + 1,
                       word_text(word)));
    end

    // step 17
    word = u_monitor.words[first + 32];
    if (word != {4'b0000, 12'(MUST_FIRST)})
      fail($sformatf("must-repair rebuild region step 17: %s, where spare row %0d is due", word_text(word), MUST_FIRST));
    word = u_monitor.words[first + 33];
    if (word[15:14] != 2'b10 || !word[11] || word[13]) begin
      fail($sformatf("must-repair rebuild region step 17: %s, where an uncontended step end after a rebuild is due",
                     word_text(word)));
      return;
    end
    whole = u_monitor.stamps[first + 33] - u_monitor.stamps[first + 31];
    rebuild = whole - word[10:0];
    $display("must-repair rebuild region: step 17 takes %0d cycles whole, %0d in its cycle field, rebuild %0d", whole,
             word[10:0], rebuild);
    if (rebuild > MUST_REBUILD_CYCLES)
      fail($sformatf("must-repair rebuild region: rebuild of %0d cycles, over the %0d that the specification gives this map",
                     rebuild, MUST_REBUILD_CYCLES));

    chip_reset(8);
    wait_idle();
  endtask

  task automatic test_rebuild_bound();
    watchdog_cycles = 300000;
    start_up();
    run_rebuild_region(1875, 1400);
    run_rebuild_region(600, 1400);
    run_rebuild_region(2488, 1400);
    run_must_rebuild_region();
  endtask

  // STATUS BYTE
  // The status byte is polled in 16-bit read frames, back to back, through a region and a BIST run in each round,
  // with spi_sclk at 24.2 MHz. Every byte must equal the core's four status bits at some cycle of its frame's bits
  // 1 to 8, one cycle of slack on each side, as the recorder of tb_status_history.sv saw them. The changes of two
  // bits at once (region end, verdict, BIST end) are aimed at a new point of the first eight bits in every round,
  // from the latencies that the first round measured. Run it with the synchronizer model of wp_sync_jitter.sv,
  // because RTL synchronizers all resolve alike.
  localparam int STATUS_ROUNDS = 10;
  localparam real STATUS_HALF_NS = 20.65;
  localparam int OPEN_BIT = 2;
  localparam int ANALYSIS_BIT = 1;
  localparam int BIST_BIT = 0;

  int status_polls = 0;
  int window_falls[3];   // frames whose window held a fall of region open, analysis, BIST
  string change_names[3] = '{"region end", "verdict", "BIST end"};
  real aim_shift[3];

  function automatic logic [3:0] status_at(input longint at);
    return status_history[at % STATUS_HISTORY];
  endfunction

  function automatic void check_status_window(input logic [7:0] status, input longint from, input longint to);
    string path;
    bit held;
    logic [3:0] earlier;
    logic [3:0] later;
    if (status_recorded < to + 1 || status_recorded - STATUS_HISTORY > from - 2) begin
      fail($sformatf("no status history for cycles %0d to %0d; the bench needs tb_status_history.sv", from, to));
      return;
    end
    if (status[3:0] != 4'b1010)
      fail($sformatf("status byte %02h lacks the 1010 pattern", status));
    held = 0;
    path = "";
    for (longint c = from - 1; c <= to + 1; c++) begin
      if (status_at(c) == status[7:4])
        held = 1;
      if (c == from - 1 || status_at(c) != status_at(c - 1))
        path = {path, path == "" ? "" : " then ", $sformatf("%04b", status_at(c))};
    end
    if (!held)
      fail($sformatf("status byte %02h in a frame whose bits 1 to 8 span cycles %0d to %0d, where the core held %s",
                     status, from, to, path));
    for (int k = 0; k < 3; k++)
      for (longint c = from; c <= to; c++) begin
        earlier = status_at(c - 1);
        later = status_at(c);
        if (earlier[OPEN_BIT - k] && !later[OPEN_BIT - k]) begin
          window_falls[k]++;
          break;
        end
      end
  endfunction

  task automatic poll_status();
    logic [63:0] in_bits;
    u_spi.frame(16, {48'h0, 1'b0, REG_STATUS, 8'h00}, 0, 0, in_bits);
    status_polls++;
    check_status_window(in_bits[7:0], u_spi.start_cycle, u_spi.edge8_cycle);
  endtask

  // The frame's first eight bits span 15 half periods from the fall of spi_cs_n. Offsets run from a little before
  // that to a little after, in even steps over the rounds with a random shift for each kind.
  function automatic real aim_offset(input int round, input int kind);
    real span;
    span = 17.0 * u_spi.half_ns;
    return -u_spi.half_ns + span * (real'(round - 1) + aim_shift[kind]) / real'(STATUS_ROUNDS - 1);
  endfunction

  function automatic realtime cycle_time(input longint at);
    return $realtime + real'(at - cycle) * period_ns;
  endfunction

  // Polls back to back while a whole frame fits before the given time, then waits for it and polls.
  task automatic poll_at(input realtime start);
    while ($realtime + 36.0 * u_spi.half_ns < start)
      poll_status();
    if ($realtime < start)
      #(start - $realtime);
    poll_status();
  endtask

  task automatic poll_while_status(input int bit_index, input logic value, input longint budget);
    longint limit;
    logic [3:0] now;
    limit = cycle + budget;
    now = status_at(status_recorded);
    while (now[bit_index] == value && cycle < limit) begin
      poll_status();
      now = status_at(status_recorded);
    end
    if (now[bit_index] == value)
      fail($sformatf("status bit %0d stayed %b for %0d cycles", bit_index, value, budget));
  endtask

  task automatic poll_until_idle();
    longint limit;
    limit = cycle + 4000;
    while (phase != PH_IDLE && cycle < limit)
      poll_status();
    if (phase != PH_IDLE)
      fail($sformatf("chip not idle after the clear pass, still in %s", phase.name()));
  endtask

  // Offers the region end so that the bits change the given offset after the fall of spi_cs_n. A record is taken
  // at the first rising edge after its offer, or one cycle later.
  task automatic aimed_region_end(input longint latency, input real offset);
    real lead;
    lead = real'(latency) * period_ns + period_ns - offset;
    fork
      begin
        if (lead > 0.0)
          #(lead);
        poll_status();
      end
      begin
        if (lead < 0.0)
          #(-lead);
        send_records(2, 2, FULL);
      end
    join
  endtask

  task automatic status_round(input int round, inout longint end_latency, inout longint verdict_latency,
                              inout longint bist_latency);
    longint from;

    // region start and end
    poll_status();
    fork
      poll_status();
      send_records(1, 1, FULL);
    join
    poll_status();
    poll_status();
    if (round == 0)
      aimed_region_end(0, 0.0);
    else
      aimed_region_end(end_latency, aim_offset(round, 0));
    from = u_driver.end_cycle;
    poll_while_status(ANALYSIS_BIT, 1'b0, 200);
    if (round == 0)
      end_latency = status_rose[ANALYSIS_BIT] - from;

    // verdict of the empty region, then its clear pass
    if (round > 0)
      poll_at(cycle_time(status_rose[ANALYSIS_BIT] + verdict_latency) - aim_offset(round, 1));
    poll_while_status(ANALYSIS_BIT, 1'b1, 20000);
    if (round == 0)
      verdict_latency = status_fell[ANALYSIS_BIT] - status_rose[ANALYSIS_BIT];
    poll_until_idle();

    // BIST run, then its clear pass
    u_spi.write(REG_CONTROL, 16'h0002, 2);
    poll_while_status(BIST_BIT, 1'b0, 200);
    if (round > 0)
      poll_at(cycle_time(status_rose[BIST_BIT] + bist_latency) - aim_offset(round, 2));
    poll_while_status(BIST_BIT, 1'b1, 20000);
    if (round == 0)
      bist_latency = status_fell[BIST_BIT] - status_rose[BIST_BIT];
    start_clear(status_fell[BIST_BIT] - 4);
    poll_until_idle();
  endtask

  task automatic test_status_coherent();
    longint end_latency;
    longint verdict_latency;
    longint bist_latency;
    watchdog_cycles = 400000;
    start_up();
    if (status_recorded < 0) begin
      fail("no status history; the bench needs tb_status_history.sv");
      return;
    end
    records[1] = REGION_START;
    records[2] = REGION_END;
    foreach (aim_shift[k])
      aim_shift[k] = real'($urandom_range(0, 999)) / 1000.0;
    u_spi.half_ns = STATUS_HALF_NS;
    for (int round = 0; round < STATUS_ROUNDS; round++)
      status_round(round, end_latency, verdict_latency, bist_latency);
    u_spi.half_ns = 20.0;
    $display("status bytes: %0d polls; frames with a region end, verdict, BIST end in bits 1 to 8: %0d, %0d, %0d",
             status_polls, window_falls[0], window_falls[1], window_falls[2]);
    $display("status latencies: region end %0d, verdict %0d, BIST end %0d cycles", end_latency, verdict_latency,
             bist_latency);
    foreach (window_falls[k])
      if (window_falls[k] < STATUS_ROUNDS / 2)
        fail($sformatf("only %0d frames had a %s inside bits 1 to 8", window_falls[k], change_names[k]));
  endtask

  // MAIN
  // +test names one test, or several separated by commas that run in turn, each from its own chip reset.
  string test;
  string tests[$];

  initial begin
    int name_start;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($test$plusargs("quiet"))
      quiet = 1;
    if ($test$plusargs("trace"))
      trace = 1;
    $display("test %s, fr_clk period %0.2f ns", test, period_ns);
    name_start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        if (i > name_start)
          tests.push_back(test.substr(name_start, i - 1));
        name_start = i + 1;
      end
    foreach (tests[t]) begin
      test_start = cycle;
      case (tests[t])
        "workload": test_workload();
        "steps": test_steps();
        "full_list": test_full_list();
        "records": test_records();
        "spi": test_spi();
        "bist_pass": test_bist_pass();
        "bist_fault": test_bist_fault();
        "reset_chip": test_reset_chip();
        "reset_soft": test_reset_soft();
        "reset_spi": test_reset_spi();
        "test_modes": test_test_modes();
        "review": test_review();
        "cases": test_cases();
        "reset_in_frame": test_reset_in_frame();
        "rebuild_bound": test_rebuild_bound();
        "status_coherent": test_status_coherent();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end
    -> run_end;
    print_step_figures();
    if (whole_steps)
      $display("whole steps %s: %0d uncontended, longest %0d cycles, over %0d: %s",
               test == "cases" ? cases_list : test, whole_count, whole_longest, STEP_LIMIT,
               whole_over == "" ? "none" : whole_over);
    repeat (4) @(posedge tb_clk);
    $display("%0d cycles, %0d records, %0d result words, %0d SPI reads, %0d SPI writes", cycle,
             u_driver.transfers, u_monitor.count, u_spi.reads, u_spi.writes);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
