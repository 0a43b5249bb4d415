// List build: a pass over the counters by address, then a pass that puts the row list in sweep order.
module wp_list_build (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,

  input  logic [4:0]  rows_left,
  input  logic [4:0]  cols_left,

  output logic        row_scan,         // the first pass reads the row counters
  output logic        row_read,
  output logic [9:0]  row_word,
  input  logic [31:0] row_data,
  output logic        col_scan,
  output logic        col_read,
  output logic [8:0]  col_word,
  input  logic [63:0] col_data,

  output logic        row_push,
  output logic        row_push_must,
  output logic [11:0] row_push_line,
  output logic        col_push,
  output logic        col_push_must,
  output logic [11:0] col_push_line,

  // THRESHOLD READS
  input  logic [8:0]  row_must_count,
  input  logic [8:0]  row_count,
  output logic        list_read,
  output logic [7:0]  list_slot,
  input  logic [22:0] list_word,

  // SECOND PASS
  output logic        order_req,
  output logic [9:0]  order_word,
  output logic [3:0]  order_below_must,
  output logic [3:0]  order_below_other,
  input  logic        order_take,
  output logic [4:0]  order_tag_base,
  input  logic        order_done,
  input  logic [3:0]  order_listed,
  input  logic [9:0]  order_done_word,
  output logic [7:0]  order_slot,

  // ROW LIST LAYOUT
  output logic [8:1][11:0] boundary,
  output logic [8:1]  boundary_valid,
  output logic [7:0]  start_group,
  output logic [7:0]  start_slot
);

  // START
  // Both sides read their first word in the cycle after the start.
  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= start;
    end
  end

  // ROW SIDE
  // A read reaches the read data register three edges after its request, since the macro port is
  // registered, and stays there until the next read, so the lanes are taken from there.
  logic       row_busy;
  logic       row_wait;
  logic       row_wait_data;
  logic       row_have;
  logic [3:0] row_taken;
  logic [3:0] row_failing;      // multi-fail count of 1 or more
  logic [3:0] row_must;
  logic [3:0] row_open;         // the list can take the lane now
  logic [3:0] row_left;
  logic [3:0] row_below;        // some lower lane is left
  logic [3:0] row_pick;
  logic       row_pick_must;
  logic [3:0] row_keep;         // the list can still take the lane after this cycle's push
  logic [1:0] row_lane;
  logic [9:0] row_index;
  logic       row_word_done;
  logic       row_last;
  logic       row_take;
  logic       row_drop;
  logic       row_drop_late;
  logic [8:0] row_total;
  logic [8:0] row_must_total;
  logic       row_full;
  logic       row_full_next;
  logic       row_must_full;
  logic       row_must_full_next;

  // The fill's counts trail the picks by two cycles, so the build keeps its own copy. A lane that the
  // list would drop is never picked, and the word is left once no remaining lane can be listed.
  assign row_full           = row_total[8];
  assign row_full_next      = (row_total == 9'd255);
  assign row_must_full      = row_must_total[8];
  assign row_must_full_next = (row_must_total == 9'd255);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_failing[k] = (row_data[8*k +: 5] != 5'd0);
      row_must[k]    = row_data[8*k + 7] || (row_data[8*k +: 5] > cols_left);
    end
    row_open      = row_failing & ({4{!row_full}} | (row_must & {4{!row_must_full}}));
    row_left      = row_open & ~row_taken;
    row_below     = {|row_left[2:0], |row_left[1:0], row_left[0], 1'b0};
    row_pick      = row_left & ~row_below;
    row_pick_must = ((row_pick & row_must) != 4'd0);
    row_keep      = (row_must & {4{!(row_must_full_next && row_pick_must)}}) | (~row_must & {4{!row_full_next}});
    row_lane      = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (row_pick[k]) begin
        row_lane = 2'(k);
      end
    end
  end

  assign row_take      = row_have && (row_left != 4'd0);
  assign row_word_done = row_have && ((row_left & row_below & row_keep) == 4'd0);
  assign row_last      = (row_index == 10'd1023);
  assign row_read      = first || (row_word_done && !row_last);
  assign row_word      = first ? 10'd0 : row_index + 1'b1;
  assign row_drop      = row_word_done && ((row_failing & ~row_taken & ~row_pick) != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy      <= 1'b0;
      row_wait      <= 1'b0;
      row_wait_data <= 1'b0;
      row_have      <= 1'b0;
      row_taken     <= '0;
      row_index     <= '0;
    end else if (start) begin
      row_busy      <= 1'b1;
      row_wait      <= 1'b0;
      row_wait_data <= 1'b0;
      row_have      <= 1'b0;
      row_taken     <= '0;
      row_index     <= '0;
    end else begin
      row_wait      <= row_read;
      row_wait_data <= row_wait;
      if (row_wait_data) begin
        row_have  <= 1'b1;
        row_taken <= '0;
      end else if (row_word_done) begin
        row_have <= 1'b0;
      end else if (row_take) begin
        row_taken <= row_taken | row_pick;
      end
      if (row_word_done && !first) begin
        if (row_last) begin
          row_busy <= 1'b0;
        end else begin
          row_index <= row_index + 1'b1;
        end
      end
    end
  end

  // Own list counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_total      <= '0;
      row_must_total <= '0;
    end else if (start) begin
      row_total      <= '0;
      row_must_total <= '0;
    end else if (row_take) begin
      row_total      <= row_total + 9'(!row_full);
      row_must_total <= row_must_total + 9'(row_pick_must);
    end
  end

  // COLUMN SIDE
  // Word 28c + q holds bit positions 5q to 5q + 4 of codeword c; positions above 135 stay empty.
  logic       col_busy;
  logic       col_wait;
  logic       col_wait_data;
  logic       col_have;
  logic [3:0] col_codeword;
  logic [7:0] col_base;       // bit position of lane 0
  logic [4:0] col_taken;
  logic [4:0] col_failing;
  logic [4:0] col_must;
  logic [4:0] col_open;
  logic [4:0] col_left;
  logic [4:0] col_below;
  logic [4:0] col_pick;
  logic       col_pick_must;
  logic [4:0] col_keep;
  logic [2:0] col_lane;
  logic [7:0] col_bit;
  logic [8:0] col_index;
  logic       col_word_done;
  logic       col_last;
  logic       col_take;
  logic       col_drop;
  logic       col_drop_late;
  logic [8:0] col_total;
  logic [8:0] col_must_total;
  logic       col_full;
  logic       col_full_next;
  logic       col_must_full;
  logic       col_must_full_next;

  assign col_full           = col_total[8];
  assign col_full_next      = (col_total == 9'd255);
  assign col_must_full      = col_must_total[8];
  assign col_must_full_next = (col_must_total == 9'd255);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      col_failing[k] = (col_data[12*k +: 12] != 12'd0) && (col_base <= 8'(135 - k));
      col_must[k]    = (col_data[12*k + 5 +: 7] != 7'd0) || (col_data[12*k +: 5] > rows_left);
    end
    col_open      = col_failing & ({5{!col_full}} | (col_must & {5{!col_must_full}}));
    col_left      = col_open & ~col_taken;
    col_below     = {|col_left[3:0], |col_left[2:0], |col_left[1:0], col_left[0], 1'b0};
    col_pick      = col_left & ~col_below;
    col_pick_must = ((col_pick & col_must) != 5'd0);
    col_keep      = (col_must & {5{!(col_must_full_next && col_pick_must)}}) | (~col_must & {5{!col_full_next}});
    col_lane      = 3'd0;
    for (int k = 4; k >= 0; k--) begin
      if (col_pick[k]) begin
        col_lane = 3'(k);
      end
    end
  end

  assign col_bit       = col_base + 8'(col_lane);
  assign col_take      = col_have && (col_left != 5'd0);
  assign col_word_done = col_have && ((col_left & col_below & col_keep) == 5'd0);
  assign col_last      = (col_index == 9'd447);
  assign col_read      = first || (col_word_done && !col_last);
  assign col_word      = first ? 9'd0 : col_index + 1'b1;
  assign col_drop      = col_word_done && ((col_failing & ~col_taken & ~col_pick) != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_busy      <= 1'b0;
      col_wait      <= 1'b0;
      col_wait_data <= 1'b0;
      col_have      <= 1'b0;
      col_taken     <= '0;
      col_index     <= '0;
      col_codeword  <= '0;
      col_base      <= '0;
    end else if (start) begin
      col_busy      <= 1'b1;
      col_wait      <= 1'b0;
      col_wait_data <= 1'b0;
      col_have      <= 1'b0;
      col_taken     <= '0;
      col_index     <= '0;
      col_codeword  <= '0;
      col_base      <= '0;
    end else begin
      col_wait      <= col_read;
      col_wait_data <= col_wait;
      if (col_wait_data) begin
        col_have  <= 1'b1;
        col_taken <= '0;
      end else if (col_word_done) begin
        col_have <= 1'b0;
      end else if (col_take) begin
        col_taken <= col_taken | col_pick;
      end
      if (col_word_done && !first) begin
        if (col_last) begin
          col_busy <= 1'b0;
        end else begin
          col_index <= col_index + 1'b1;
          if (col_base == 8'd135) begin
            col_base     <= '0;
            col_codeword <= col_codeword + 1'b1;
          end else begin
            col_base <= col_base + 8'd5;
          end
        end
      end
    end
  end

  // Own list counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_total      <= '0;
      col_must_total <= '0;
    end else if (start) begin
      col_total      <= '0;
      col_must_total <= '0;
    end else if (col_take) begin
      col_total      <= col_total + 9'(!col_full);
      col_must_total <= col_must_total + 9'(col_pick_must);
    end
  end

  // PUSHES
  // The pushes leave through registers, which keep the list fill and the list port off the path from the
  // counters' read data. A stage on the read data itself would add a cycle to every counter word.
  //
  // A dropped lane still has to mark the list incomplete, so it is sent as an other line, which a full
  // list never writes. It goes out in the cycle after the word, or one later behind the word's last pick,
  // and then finds the fill's counts as full as the build's own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_push      <= 1'b0;
      row_push_must <= 1'b0;
      row_push_line <= '0;
      row_drop_late <= 1'b0;
      col_push      <= 1'b0;
      col_push_must <= 1'b0;
      col_push_line <= '0;
      col_drop_late <= 1'b0;
    end else begin
      row_push      <= (row_take || row_drop || row_drop_late) && !start;
      row_push_must <= row_take && row_must[row_lane];
      row_push_line <= {row_index, row_lane};
      row_drop_late <= row_drop && row_take && !start;
      col_push      <= (col_take || col_drop || col_drop_late) && !start;
      col_push_must <= col_take && col_must[col_lane];
      col_push_line <= {col_codeword, col_bit};
      col_drop_late <= col_drop && col_take && !start;
    end
  end

  // Every read of the first pass falls while its side is busy, so the counter units can hold off their
  // own reads on these registers in place of the read strobes.
  assign row_scan = row_busy;
  assign col_scan = col_busy;

  // THRESHOLDS
  // The last listed must-repair row sits in slot M - 1 and the last listed other row in the lowest slot
  // written from the top. Both reads are made once the first pass has ended.
  logic       first_busy;
  logic       first_done;
  logic [2:0] read_phase;
  logic       has_must;
  logic       has_other;
  logic [8:0] other_count;
  logic [11:0] last_must;
  logic [11:0] last_other;

  assign other_count = row_count - row_must_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_busy <= 1'b0;
    end else begin
      first_busy <= row_busy || col_busy || row_push || col_push;
    end
  end

  assign first_done = first_busy && !row_busy && !col_busy && !row_push && !col_push;
  assign list_read  = (read_phase == 3'd1) || (read_phase == 3'd2);
  assign list_slot  = (read_phase == 3'd1) ? 8'(row_must_count - 9'd1) : 8'(9'd256 - other_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= '0;
      has_must   <= 1'b0;
      has_other  <= 1'b0;
      last_must  <= '0;
      last_other <= '0;
    end else if (start) begin
      read_phase <= '0;
    end else begin
      if (first_done) begin
        read_phase <= 3'd1;
        has_must   <= (row_must_count != 9'd0);
        has_other  <= (other_count != 9'd0);
      end else if (read_phase != 3'd0) begin
        read_phase <= (read_phase == 3'd5) ? 3'd0 : read_phase + 3'd1;
      end
      if (read_phase == 3'd4) begin
        last_must <= list_word[11:0];
      end
      if (read_phase == 3'd5) begin
        last_other <= list_word[11:0];
      end
    end
  end

  // SECOND PASS
  // Words are taken in order of the row order key: group q, then quarter h, word {h, q ^ (h << 2)}.
  // A row's key is {q, h, lane}, which sets the block boundaries as the slots fill.
  logic        order_busy;
  logic        order_last;
  logic [7:0]  group;
  logic [1:0]  quarter;
  logic [8:0]  slot;
  logic [4:0]  tag;
  logic [3:0]  block;
  logic signed [11:0] surplus;
  logic signed [11:0] best_surplus;
  logic        pass_end;

  assign order_word = {quarter, group ^ {4'b0000, quarter, 2'b00}};
  assign order_req  = order_busy && !order_last;

  // The four rows of a word share one word compare per threshold.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      order_below_must[k]  = has_must && ((order_word < last_must[11:2]) ||
                                          (order_word == last_must[11:2] && 2'(k) <= last_must[1:0]));
      order_below_other[k] = has_other && ((order_word < last_other[11:2]) ||
                                           (order_word == last_other[11:2] && 2'(k) <= last_other[1:0]));
    end
  end

  assign order_tag_base = tag;
  assign order_slot     = slot[7:0];

  // The result of a word's tag write is registered before it moves the tag, the slot and the boundaries.
  // The next word's tag write comes three cycles after this one, so it still sees them moved.
  logic            written;
  logic [3:0]      written_listed;
  logic [9:0]      written_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written        <= 1'b0;
      written_listed <= '0;
      written_word   <= '0;
    end else begin
      written        <= order_done && !start;
      written_listed <= order_listed;
      written_word   <= order_done_word;
    end
  end

  // Lanes of the registered word
  logic [1:0]      done_quarter;
  logic [7:0]      done_group;
  logic [2:0]      done_count;
  logic [3:0][4:0] lane_tag;
  logic [3:0][3:0] lane_block;

  always_comb begin
    logic [2:0] listed_below;
    logic [5:0] sum;
    done_quarter = written_word[9:8];
    done_group   = written_word[7:0] ^ {4'b0000, done_quarter, 2'b00};
    listed_below       = 3'd0;
    for (int k = 0; k < 4; k++) begin
      sum = 6'(tag) + 6'(listed_below);
      if (sum >= 6'd31) begin
        lane_tag[k]   = 5'(sum - 6'd31);
        lane_block[k] = block + 4'd1;
      end else begin
        lane_tag[k]   = 5'(sum);
        lane_block[k] = block;
      end
      listed_below = listed_below + 3'(written_listed[k]);
    end
    done_count = listed_below;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_busy     <= 1'b0;
      order_last     <= 1'b0;
      group          <= '0;
      quarter        <= '0;
      slot           <= '0;
      tag            <= '0;
      block          <= '0;
      surplus        <= '0;
      best_surplus   <= '0;
      start_group    <= '0;
      start_slot     <= '0;
      boundary       <= '0;
      boundary_valid <= '0;
      pass_end       <= 1'b0;
    end else if (start) begin
      order_busy     <= 1'b0;
      order_last     <= 1'b0;
      boundary_valid <= '0;
      pass_end       <= 1'b0;
    end else begin
      pass_end <= 1'b0;
      if (read_phase == 3'd5) begin
        order_busy   <= 1'b1;
        order_last   <= 1'b0;
        group        <= '0;
        quarter      <= '0;
        slot         <= '0;
        tag          <= '0;
        block        <= '0;
        surplus      <= '0;
        best_surplus <= '0;
        start_group  <= '0;
        start_slot   <= '0;
      end
      if (order_take) begin
        quarter <= quarter + 2'd1;
        if (quarter == 2'd3) begin
          group <= group + 8'd1;
          if (group == 8'd255) begin
            order_last <= 1'b1;
          end
        end
      end
      if (written) begin
        // the sum before a group decides the start group at its first word
        if (done_quarter == 2'd0 && surplus > best_surplus) begin
          best_surplus <= surplus;
          start_group  <= done_group;
          start_slot   <= slot[7:0];
        end
        surplus <= surplus + 12'sd1 - 12'({done_count, 1'b0});
        slot    <= slot + 9'(done_count);
        tag     <= lane_tag[3] + 5'(written_listed[3]);
        block   <= lane_block[3];
        if (lane_tag[3] + 5'(written_listed[3]) == 5'd31) begin
          tag   <= 5'd0;
          block <= lane_block[3] + 4'd1;
        end
        for (int k = 0; k < 4; k++) begin
          if (written_listed[k] && lane_tag[k] == 5'd0 && lane_block[k] != 4'd0) begin
            boundary[lane_block[k][3:0]]       <= {done_group, done_quarter, 2'(k)};
            boundary_valid[lane_block[k][3:0]] <= 1'b1;
          end
        end
        if (done_group == 8'd255 && done_quarter == 2'd3) begin
          order_busy <= 1'b0;
          pass_end   <= 1'b1;
        end
      end
      // no listed row at or after the start group: the pass starts at slot 0
      if (pass_end && {1'b0, start_slot} == slot) begin
        start_slot <= '0;
      end
    end
  end

  assign done = pass_end;

endmodule
