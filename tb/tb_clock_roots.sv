package clock_root_pkg;

  localparam int ROOTS = 5;  // groups 0 to 3, then the SPI domain

  int bound[ROOTS] = '{default: 0};
  longint edges[ROOTS][string];

  function automatic string root_name(int root);
    return root == ROOTS - 1 ? "SPI root" : $sformatf("group %0d root", root);
  endfunction

endpackage

// ROOT RULE
// Bound to every kit multiplexer. A clock root is known by its instance name, u_root_0 to u_root_3 or
// u_root_spi, which the flat netlist of sign-off's mutants check keeps as well. No pin carries the roots of
// groups 2 and 3, so the rule reads the multiplexer output and the bench's own pins.
module tb_clock_root_rule (
  input logic X
);

  import tb_pkg::*;
  import clock_root_pkg::*;

  int root = -1;

  function automatic int root_of(string path);
    string suffix[ROOTS] = '{"0", "1", "2", "3", "spi"};
    string wanted;
    for (int k = 0; k < ROOTS; k++) begin
      wanted = {"u_clocks.u_root_", suffix[k], ".u_cell."};
      for (int i = 0; i + wanted.len() <= path.len(); i++)
        if (path.substr(i, i + wanted.len() - 1) == wanted)
          return k;
    end
    return -1;
  endfunction

  initial begin
    root = root_of($sformatf("%m"));
    if (root >= 0)
      bound[root]++;
  end

  // BENCH PINS
  wire fr_clk = windowpane_ra_tb.fr_clk;
  wire spi_sclk = windowpane_ra_tb.spi_sclk;
  wire scan_clk_a = windowpane_ra_tb.scan_clk_a;
  wire scan_clk_b = windowpane_ra_tb.scan_clk_b;
  wire test_mode = windowpane_ra_tb.test_mode;
  wire scan_en = windowpane_ra_tb.scan_en;

  // CLOCK TABLE
  logic source;
  string source_name;

  always_comb begin
    if (!test_mode) begin
      source = root == ROOTS - 1 ? spi_sclk : fr_clk;
      source_name = root == ROOTS - 1 ? "spi_sclk" : "fr_clk";
    end else if (root == 0 || root == ROOTS - 1 || root == 1 && !scan_en) begin
      source = scan_clk_a;
      source_name = "scan_clk_a";
    end else if (root == 1) begin
      source = scan_clk_b;
      source_name = "scan_clk_b";
    end else if (root == 3 && scan_en) begin
      source = !scan_clk_b;
      source_name = "inverted scan_clk_b";
    end else begin
      source = !scan_clk_a;
      source_name = "inverted scan_clk_a";
    end
  end

  function automatic string mode_name();
    if (test_mode)
      return scan_en ? "shift" : "capture";
    return phase == PH_BIST ? "bist" : "func";
  endfunction

  // EDGE AND LEVEL
  // Root and source change in the same time step, so a difference fails only once it has lasted 1 ns.
  logic wrong = 0;

  always @(X or source)
    wrong = root >= 0 && X !== source;

  always @(posedge wrong) begin
    #(1.0);
    if (wrong)
      fail($sformatf("%s is %b where the %s clock, %s, is %b", root_name(root), X, mode_name(), source_name, source));
  end

  always @(posedge X)
    if (root >= 0)
      edges[root][mode_name()]++;

endmodule

bind sg13g2_mux2_1 tb_clock_root_rule u_clock_root_rule (
  .X (X)
);

// ROOT CENSUS
// Every root must be found once, and at the end of a run each must have been checked at rising edges in
// every mode that the run sets out to reach.
module tb_clock_root_census;

  import tb_pkg::*;
  import clock_root_pkg::*;

  string test;
  string modes[$];
  string counts;
  longint seen;

  initial begin
    #(1.0);
    for (int k = 0; k < ROOTS; k++)
      if (bound[k] != 1)
        fail($sformatf("%s found %0d times among the kit multiplexers", root_name(k), bound[k]));
  end

  always @(run_end) begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "test_modes": modes = '{"func", "shift", "capture"};
      "bist_pass", "bist_fault": modes = '{"func", "bist"};
      default: modes = '{"func"};
    endcase
    foreach (modes[m]) begin
      counts = "";
      for (int k = 0; k < ROOTS; k++) begin
        seen = edges[k].exists(modes[m]) ? edges[k][modes[m]] : 0;
        if (seen < 2)
          fail($sformatf("%s checked at %0d rising edges in %s", root_name(k), seen, modes[m]));
        counts = {counts, k == 0 ? "" : ", ", $sformatf("%0d", seen)};
      end
      note($sformatf("clock roots of groups 0 to 3 and SPI checked in %s at %s rising edges", modes[m], counts));
    end
  end

endmodule

bind windowpane_ra_tb tb_clock_root_census u_clock_root_census ();
