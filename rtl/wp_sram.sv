// Single-port SRAM macro with registered read data and its BIST collar.
module wp_sram #(
  parameter int WORDS  = 1024,
  parameter int BITS   = 64,
  parameter int NUMBER = 15,    // macro number for fault injection, 15 for none
  parameter bit DIN_REGISTER = 1'b1  // 0 where din is formed at the pins in the write cycle
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          din,
  output logic [BITS-1:0]          din_held, // data of the last write
  output logic [BITS-1:0]          dout,
  input  logic [19:0]              bist_bus,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  // BIST BUS FIELDS
  logic [9:0] bus_addr;
  logic       bus_write;
  logic       bus_read;
  logic       bus_data;
  logic       bus_enable;
  logic       bus_hold;
  logic       bus_clear;
  logic [3:0] bus_fault;

  assign bus_addr   = bist_bus[9:0];
  assign bus_write  = bist_bus[10];
  assign bus_read   = bist_bus[11];
  assign bus_data   = bist_bus[12];
  assign bus_enable = bist_bus[13];
  assign bus_hold   = bist_bus[14];
  assign bus_clear  = bist_bus[15];
  assign bus_fault  = bist_bus[19:16];

  // COLLAR REGISTERS
  logic                 enable_q;
  logic                 hold_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 data_q;
  logic                 data0_q;      // bit 0 of the pattern, inverted by fault injection
  logic                 in_range;
  logic                 faulty;

  // Addresses at or above WORDS belong to larger macros and are skipped.
  assign in_range = {1'b0, bus_addr} < 11'(WORDS);

  // A fault field of 15 selects no macro, and neither does NUMBER 15.
  assign faulty = NUMBER < 15 && bus_fault == 4'(NUMBER);

  // Every wrapper registers the same broadcast, and flat synthesis would merge
  // the equal registers into one set. They are kept, so that each macro has its
  // own pipeline stage at its pins.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q    <= 1'b0;
      hold_q      <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      data_q      <= 1'b0;
      data0_q     <= 1'b0;
    end else begin
      enable_q    <= bus_enable;
      hold_q      <= bus_hold;
      bist_men_q  <= (bus_write | bus_read) & in_range;
      bist_wen_q  <= bus_write;
      bist_ren_q  <= bus_read;
      bist_addr_q <= bus_addr[ADDR_BITS-1:0];
      data_q      <= bus_data;
      data0_q     <= bus_data ^ faulty;
    end
  end

  // PORT REGISTERS
  // The functional inputs are taken at one edge and reach the macro at the
  // next. The registers are kept apart from the equal ones of a macro pair,
  // so that each set is placed at its own pins.
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [BITS-1:0]      macro_din;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
    end else begin
      men_q  <= men;
      wen_q  <= wen;
      ren_q  <= ren;
      addr_q <= addr;
    end
  end

  // Write data loads with each write and holds until the next one.
  if (DIN_REGISTER) begin : g_din
    logic            din_clk;
    logic [BITS-1:0] din_q;

    wp_clock_gate u_din_gate (
      .clk         (clk),
      .enable      (wen),
      .test_enable (test_en),
      .gated_clk   (din_clk)
    );

    always_ff @(posedge din_clk or negedge rst_n) begin
      if (!rst_n) begin
        din_q <= '0;
      end else begin
        din_q <= din;
      end
    end

    assign macro_din = din_q;
  end else begin : g_din_direct
    assign macro_din = din;
  end

  assign din_held = macro_din;

  // MACRO
  logic [BITS-1:0] macro_dout;
  logic [BITS-1:0] bist_din;
  logic            func_men;

  assign bist_din = {{(BITS - 1){data_q}}, data0_q};

  // The functional port is held off around every change of A_BIST_EN.
  assign func_men = men_q & ~hold_q;

  if (WORDS == 1024 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (func_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (enable_q),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 1024 && BITS == 32) begin : g_macro
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (func_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (enable_q),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (func_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (enable_q),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (func_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (enable_q),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // READ DATA REGISTER
  // Placed at the macro pins with one gate on the path, because the 1,024-word
  // macros leave under 2 ns of the period after clock to data. The register
  // takes zeros in test mode: the last shift cycles can leave the macro reading
  // a word that was never written, and in capture that unknown word would reach
  // the write-data clock gates of groups 2 and 3 before their own edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout & {BITS{~test_mode}};
    end
  end

  // READ COMPARE
  logic check1_q;
  logic check2_q;
  logic expect1_q;
  logic expect2_q;
  logic mismatch;

  assign mismatch = |(dout ^ {BITS{expect2_q}});

  // The check and expect registers are equal in every wrapper as well, and are
  // kept for the same reason.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_q  <= 1'b0;
      check2_q  <= 1'b0;
      expect1_q <= 1'b0;
      expect2_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check1_q  <= bist_men_q & bist_ren_q & ~bist_wen_q;
      check2_q  <= check1_q;
      expect1_q <= data_q;
      expect2_q <= expect1_q;
      if (bus_clear) begin
        bist_fail <= 1'b0;
      end else if (check2_q && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
