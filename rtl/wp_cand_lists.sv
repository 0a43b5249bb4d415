// Row and column candidate lists: the two list macros and their fill state.
module wp_cand_lists (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_en,

  input  logic        wipe_en,
  input  logic [9:0]  wipe_addr,

  // BUILD
  input  logic        build_start,
  input  logic        row_push,
  input  logic        row_push_must,
  input  logic [11:0] row_push_line,
  input  logic        col_push,
  input  logic        col_push_must,
  input  logic [11:0] col_push_line,

  output logic [8:0]  row_must_count,
  output logic [8:0]  row_count,
  output logic        row_incomplete,
  output logic [8:0]  col_must_count,
  output logic [8:0]  col_count,
  output logic        col_incomplete,

  // SECOND BUILD PASS
  input  logic        order_done,           // a counter word's tags are written in this cycle
  input  logic [3:0]  order_listed,
  input  logic [9:0]  order_word,
  input  logic [7:0]  order_slot,           // slot of the word's first listed row
  input  logic [31:0] order_multi_word,
  input  logic [31:0] order_single_word,
  output logic        order_room,           // the next word's list writes will fit

  // ROW LIST WRITES
  input  logic        list_write,
  input  logic [11:0] list_write_row,
  input  logic [4:0]  list_write_tag,
  input  logic        list_write_mark,
  input  logic [4:0]  list_write_multi,
  input  logic [4:0]  list_write_single,
  input  logic [8:1][11:0] boundary,
  input  logic [8:1]  boundary_valid,
  output logic        slot_write,           // a list write reaches the macro port in this cycle
  output logic [7:0]  slot_write_slot,
  output logic [22:0] slot_write_word,

  // READS
  input  logic        row_read_req,
  input  logic [7:0]  row_read_slot,
  output logic        row_read_grant,
  output logic [22:0] row_read_word,
  input  logic        col_read_req,
  input  logic [7:0]  col_read_slot,
  output logic [11:0] col_read_line,

  input  logic [19:0] bist_bus,
  output logic [1:0]  bist_fail
);

  logic        row_push_write;
  logic [7:0]  row_push_slot;
  logic        col_write;
  logic [7:0]  col_slot;
  // A list word holds at most 23 bits; the upper bits are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] row_dout;
  logic [31:0] col_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  wp_list_fill u_row_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (build_start),
    .push         (row_push),
    .push_must    (row_push_must),
    .write        (row_push_write),
    .write_slot   (row_push_slot),
    .must_count   (row_must_count),
    .count        (row_count),
    .incomplete   (row_incomplete)
  );

  wp_list_fill u_col_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (build_start),
    .push         (col_push),
    .push_must    (col_push_must),
    .write        (col_write),
    .write_slot   (col_slot),
    .must_count   (col_must_count),
    .count        (col_count),
    .incomplete   (col_incomplete)
  );

  // ORDER WRITES
  // The listed rows of one counter word are written one a cycle to consecutive slots.
  logic [3:0]       serial_left;
  logic [7:0]       serial_slot;
  logic [9:0]       serial_word;
  logic [3:0][10:0] serial_lane;      // mark, multi-fail and single-fail count of each lane
  logic [3:0]       serial_pick;
  logic [1:0]       serial_index;
  logic             serial_write;
  logic [2:0]       serial_level;
  logic [2:0]       order_count;

  always_comb begin
    serial_pick  = serial_left & (~serial_left + 4'd1);
    serial_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (serial_pick[k]) begin
        serial_index = 2'(k);
      end
    end
    serial_level = 3'(serial_left[0]) + 3'(serial_left[1]) + 3'(serial_left[2]) + 3'(serial_left[3]);
    order_count  = 3'(order_listed[0]) + 3'(order_listed[1]) + 3'(order_listed[2]) + 3'(order_listed[3]);
  end

  assign serial_write = (serial_left != 4'd0);

  // A word's tag write issues three cycles before its list writes are loaded, and two writes leave in
  // between, so at most three may wait after this cycle.
  assign order_room = (serial_level - 3'(serial_write) + (order_done ? order_count : 3'd0)) <= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_left <= '0;
      serial_slot <= '0;
      serial_word <= '0;
      serial_lane <= '0;
    end else if (order_done) begin
      serial_left <= order_listed;
      serial_slot <= order_slot;
      serial_word <= order_word;
      for (int k = 0; k < 4; k++) begin
        serial_lane[k] <= {order_multi_word[8*k + 7], order_multi_word[8*k +: 5], order_single_word[8*k +: 5]};
      end
    end else if (serial_write) begin
      serial_left <= serial_left & ~serial_pick;
      serial_slot <= serial_slot + 8'd1;
    end
  end

  // WRITE BUFFER
  // Count writes of listed rows wait here for the list port, each with its slot. The slot is found as the
  // write enters, from the tag and the block, which counts the valid boundaries not above the row's order
  // key. The boundaries do not change while list writes are made.
  logic [1:0][30:0] buffer;           // slot, then the list word
  logic [1:0]       buffer_valid;
  logic             buffer_pop;
  logic [11:0]      write_key;
  logic [7:0]       write_base;
  logic [30:0]      write_entry;

  function automatic logic [11:0] order_key(input logic [11:0] row);
    logic [9:0] position;
    position = row[9:0] ^ 10'({row[11:10], 4'b0000});
    return {position[9:2], row[11:10], position[1:0]};
  endfunction

  // The valid boundaries are a prefix of rising keys, so the count equals the highest one not above the
  // key, and the block's first slot is taken from a table in place of a sum and a multiply.
  always_comb begin
    write_key  = order_key(list_write_row);
    write_base = 8'd0;
    for (int j = 1; j <= 8; j++) begin
      if (boundary_valid[j] && boundary[j] <= write_key) begin
        write_base = 8'(31 * j);
      end
    end
    write_entry = {write_base + 8'(list_write_tag), list_write_mark, list_write_multi, list_write_single,
                   list_write_row};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer       <= '0;
      buffer_valid <= '0;
    end else begin
      if (buffer_pop) begin
        buffer[0]       <= buffer_valid[1] ? buffer[1] : write_entry;
        buffer_valid[0] <= buffer_valid[1] || list_write;
        buffer_valid[1] <= buffer_valid[1] && list_write;
        buffer[1]       <= write_entry;
      end else if (list_write) begin
        if (buffer_valid[0]) begin
          buffer[1]       <= write_entry;
          buffer_valid[1] <= 1'b1;
        end else begin
          buffer[0]       <= write_entry;
          buffer_valid[0] <= 1'b1;
        end
      end
    end
  end

  // ROW LIST PORT
  // The clear pass goes first, then the first build pass, the order writes, the buffer and the reads.
  logic        wipe_list;
  logic        row_men;
  logic        row_wen;
  logic [7:0]  row_addr;
  logic [31:0] row_din;

  assign wipe_list = wipe_en && (wipe_addr[9:8] == 2'b00);
  // The build's push request, a register, holds off the buffer and the reads in place of the fill's write,
  // which comes late from the fill counts. A push never meets a buffered write or a read, so nothing waits.
  assign buffer_pop     = buffer_valid[0] && !wipe_list && !row_push && !serial_write;
  assign row_read_grant = row_read_req && !wipe_list && !row_push && !serial_write && !buffer_pop;

  assign slot_write      = buffer_pop;
  assign slot_write_slot = buffer[0][30:23];
  assign slot_write_word = buffer[0][22:0];

  always_comb begin
    row_men  = 1'b1;
    row_wen  = 1'b1;
    row_addr = row_read_slot;
    row_din  = '0;
    if (wipe_list) begin
      row_addr = wipe_addr[7:0];
    end else if (row_push_write) begin
      row_addr = row_push_slot;
      row_din  = {20'd0, row_push_line};
    end else if (serial_write) begin
      row_addr = serial_slot;
      row_din  = {9'd0, serial_lane[serial_index][10:5], serial_lane[serial_index][4:0],
                  serial_word, serial_index};
    end else if (buffer_pop) begin
      row_addr = slot_write_slot;
      row_din  = {9'd0, slot_write_word};
    end else begin
      row_wen = 1'b0;
      row_men = row_read_grant;
    end
  end

  // LIST MACROS
  // The wrappers register every input, so a write lands one edge after its request, and a read's word
  // is in the read data register three edges after the request.
  wp_sram #(
    .WORDS  (256),
    .BITS   (32),
    .NUMBER (8)
  ) u_row_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (row_men),
    .wen       (row_wen),
    .ren       (!row_wen && row_read_grant),
    .addr      (row_addr),
    .din       (row_din),
    .din_held  (),
    .dout      (row_dout),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  wp_sram #(
    .WORDS  (256),
    .BITS   (32),
    .NUMBER (9)
  ) u_col_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_en   (test_en),
    .men       (wipe_list || col_write || col_read_req),
    .wen       (wipe_list || col_write),
    .ren       (!wipe_list && !col_write && col_read_req),
    .addr      (wipe_list ? wipe_addr[7:0] : (col_write ? col_slot : col_read_slot)),
    .din       (wipe_list ? 32'd0 : {20'd0, col_push_line}),
    .din_held  (),
    .dout      (col_dout),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  assign row_read_word = row_dout[22:0];
  assign col_read_line = col_dout[11:0];

endmodule
