// STATUS RECORDER
// Bound into the bench for the status_coherent test. It forms the status byte's four bits from the core's STATUS
// register source, found by its name inside the design: ready is one of idle, region open, analysis or BIST
// without clearing, which is zero in reset.
module tb_status_recorder;

  import tb_pkg::*;

  wire clock = windowpane_ra_tb.tb_clk;
  wire [15:0] state = windowpane_ra_tb.dut.u_core.status;
  wire ready = (state[0] || state[1] || state[2] || state[4]) && !state[3];
  wire [3:0] status = {ready, state[1], state[2], state[4]};

  logic [3:0] last = '0;

  always @(negedge clock) begin
    for (int k = 0; k < 4; k++)
      if (status[k] !== last[k]) begin
        if (status[k])
          status_rose[k] = cycle;
        else
          status_fell[k] = cycle;
      end
    last = status;
    status_history[cycle % STATUS_HISTORY] = status;
    status_recorded = cycle;
  end

endmodule

bind windowpane_ra_tb tb_status_recorder u_status_recorder ();
