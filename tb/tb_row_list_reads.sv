package row_list_pkg;

  int bound = 0;
  int reads[256];      // reads of each slot since the last spare word
  int twice = 0;       // slots read more than once since then

  function automatic bit has_text(string path, string wanted);
    for (int i = 0; i + wanted.len() <= path.len(); i++)
      if (path.substr(i, i + wanted.len() - 1) == wanted)
        return 1;
    return 0;
  endfunction

endpackage

// ROW LIST PROBE
// Bound to every 256x32 macro. The row list is known by its instance name, u_row_list, which the flat netlist
// of sign-off's mutants check keeps as well. A read is a rising edge of the macro clock with A_MEN high and
// A_WEN low while the BIST port is off.
module tb_row_list_probe (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_BIST_EN,
  input logic [7:0] A_ADDR
);

  import row_list_pkg::*;

  bit row_list = 0;

  initial begin
    row_list = has_text($sformatf("%m"), "u_row_list.");
    if (row_list)
      bound++;
  end

  always @(posedge A_CLK)
    if (row_list && A_MEN && !A_WEN && !A_BIST_EN) begin
      reads[A_ADDR]++;
      if (reads[A_ADDR] == 2)
        twice++;
    end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist tb_row_list_probe u_row_list_probe (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_BIST_EN (A_BIST_EN),
  .A_ADDR    (A_ADDR)
);

// ROW PASS RULE
// The spare word is sent in the cycle after the commit, ahead of the first read of the step's row pass, and the
// pass ends before the step-end word. A pass reads each listed slot once, so in an uncontended step no slot of
// the row list may be read twice between the two words. A contended step repeats the pass and is left out.
module tb_row_list_rule;

  import tb_pkg::*;
  import row_list_pkg::*;

  wire clock = windowpane_ra_tb.tb_clk;
  wire res_valid = windowpane_ra_tb.res_valid;
  wire [15:0] res_data = windowpane_ra_tb.res_data;

  int steps_checked = 0;

  function automatic void clear_reads();
    foreach (reads[i])
      reads[i] = 0;
    twice = 0;
  endfunction

  function automatic int first_twice();
    foreach (reads[i])
      if (reads[i] > 1)
        return i;
    return -1;
  endfunction

  initial begin
    #(1.0);
    if (bound != 1)
      fail($sformatf("row list found %0d times among the 256x32 macros", bound));
  end

  always @(negedge clock)
    if (res_valid && !(phase inside {PH_START, PH_SCAN})) begin
      case (res_data[15:14])
        2'b00, 2'b01:
          clear_reads();
        2'b10:
          if (!res_data[13]) begin
            steps_checked++;
            if (twice > 0)
              fail($sformatf("row list slot %0d read %0d times in one uncontended step, %0d slots read twice",
                             first_twice(), reads[first_twice()], twice));
          end
        default: ;
      endcase
    end

  always @(run_end)
    if (steps_checked > 0)
      note($sformatf("row list reads checked in %0d uncontended steps", steps_checked));

endmodule

bind windowpane_ra_tb tb_row_list_rule u_row_list_rule ();
