module tb_record_driver (
  input  logic        clock,
  input  logic        fr_ready,
  output logic        fr_valid,
  output logic [31:0] fr_data
);

  import tb_pkg::*;

  localparam real DRIVE_NS = 1.0;  // inputs change this long after the rising edge

  bit abort = 0;

  // TRANSFER LOG
  longint transfers = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  longint end_cycle = 0;     // last region end that closed a region
  longint slow_offers = 0;   // offers in an open region taken later than the next slot
  logic [31:0] last_record = '0;

  // PORT SAMPLES
  // Outputs are sampled at the falling edge, half a cycle after they change, and a transfer is
  // counted at the rising edge that follows a sample with both fr_valid and fr_ready high.
  logic ready_sample = 0;
  logic ready_before = 0;
  logic valid_sample = 0;
  logic [31:0] data_sample = '0;

  initial begin
    fr_valid = 0;
    fr_data = '0;
  end

  always @(negedge clock) begin
    ready_before = ready_sample;
    ready_sample = fr_ready;
    valid_sample = fr_valid;
    data_sample = fr_data;
    check_ready();
  end

  // The bench's cycle count lives here, the only bench logic on the rising edge.
  always @(posedge clock) begin
    cycle++;
    if (ready_sample && valid_sample)
      take(data_sample);
  end

  // READY RULES
  function automatic void check_ready();
    case (phase)
      PH_IDLE, PH_OPEN:
        if (ready_sample == ready_before)
          fail($sformatf("fr_ready does not alternate in %s (now %b)", phase.name(), ready_sample));
      PH_LIMBO: begin
        if (cycle - phase_cycle >= LIMBO_CYCLES) begin
          if (limbo_next == PH_CLEAR)
            start_clear(phase_cycle);
          else
            set_phase(limbo_next);
        end
      end
      PH_CLEAR: begin
        if (ready_sample) begin
          if (cycle < clear_earliest)
            fail($sformatf("fr_ready high %0d cycles before the clear pass can have ended", clear_earliest - cycle));
          if (clear_exact >= 0 && (cycle < clear_exact - clear_exact_spread || cycle > clear_exact + clear_exact_spread))
            fail($sformatf("first fr_ready slot at edge %0d after the rise of rst_n, where the specification gives 1,032",
                           cycle - clear_exact + 1032));
          clear_exact = -1;
          set_phase(PH_IDLE);
        end else if (cycle > clear_latest) begin
          fail("fr_ready did not rise after the clear pass");
          set_phase(PH_IDLE);
        end
      end
      PH_RESET, PH_ANALYSIS, PH_BIST:
        if (ready_sample)
          fail($sformatf("fr_ready high in %s", phase.name()));
      default: ;
    endcase
  endfunction

  // TRANSFERS
  function automatic void take(logic [31:0] record);
    if (transfers == 0)
      first_cycle = cycle;
    transfers++;
    last_cycle = cycle;
    last_record = record;
    if (trace)
      note($sformatf("record %08h taken in %s", record, phase.name()));
    case (phase)
      PH_IDLE:
        if (record[31:30] == 2'b01)
          set_phase(PH_OPEN);
      PH_OPEN:
        if (record[31:30] == 2'b10) begin
          end_cycle = cycle;
          set_phase(PH_ANALYSIS);
        end
      PH_LIMBO: ;
      default:
        fail($sformatf("record %08h taken in %s", record, phase.name()));
    endcase
  endfunction

  function automatic void clear_log();
    transfers = 0;
    first_cycle = 0;
    last_cycle = 0;
    slow_offers = 0;
  endfunction

  // OFFERS
  realtime drive_time = -1.0;

  task automatic next_drive();
    @(posedge clock);
    #(DRIVE_NS);
    drive_time = $realtime;
  endtask

  task automatic stop();
    fr_valid = 0;
    fr_data = '0;
  endtask

  // Offers one record and returns at the drive moment after its transfer. Called at a drive moment.
  // An off-slot offer is made while fr_ready is low, so it must wait exactly one cycle.
  task automatic send(input logic [31:0] record, input int gap, input bit off_slot, output bit taken);
    longint offered;
    bit open;

    // A caller may come in at any time, for example at a falling edge just as the port is sampled.
    if ($realtime != drive_time)
      next_drive();
    if (gap > 0) begin
      stop();
      repeat (gap) next_drive();
    end
    if (off_slot) begin
      stop();
      while (fr_ready && !abort)
        next_drive();
    end

    fr_valid = 1;
    fr_data = record;
    offered = cycle;
    open = phase == PH_OPEN;
    taken = 0;
    while (!taken && !abort && phase != PH_LIMBO) begin
      @(negedge clock);
      taken = fr_ready;
      next_drive();
    end

    if (taken && open && phase inside {PH_OPEN, PH_ANALYSIS} && cycle - offered > 2) begin
      slow_offers++;
      fail($sformatf("record %08h offered in an open region waited %0d cycles", record, cycle - offered));
    end
    if (taken && off_slot && open && cycle - offered != 2)
      fail($sformatf("off-slot record %08h taken after %0d cycles, not in the next slot", record, cycle - offered));
  endtask

endmodule
