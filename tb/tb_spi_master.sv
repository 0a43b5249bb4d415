module tb_spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import tb_pkg::*;

  real half_ns = 20.0;  // 25 MHz unless a test slows it

  // FRAME STATE
  bit busy = 0;
  bit check_status = 1;        // status byte [3:0] must read 1010
  logic [7:0] status = '0;
  longint edge24_cycle = 0;
  longint start_cycle = 0;     // spi_cs_n fell
  longint edge8_cycle = 0;     // the status byte's window closes
  int edges = 0;               // rising edges of this frame
  event rose;
  int reads = 0;
  int writes = 0;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  // ONE FRAME
  // Sends length bits of out_bits, most significant first, and returns the bits sampled from
  // spi_miso just before each rising edge. With rise_early, spi_cs_n rises 2 ns after the last
  // rising edge, while spi_sclk is still high. The hook runs at the 24th rising edge.
  task automatic frame(input int length, input logic [63:0] out_bits, input bit rise_early,
                       input int hook, output logic [63:0] in_bits);
    logic sample;
    bit is_read;

    while (busy)
      #(half_ns);
    busy = 1;
    in_bits = '0;
    spi_sclk = 0;
    spi_cs_n = 0;
    start_cycle = cycle;
    edges = 0;
    is_read = !out_bits[length-1];

    for (int bit_number = 1; bit_number <= length; bit_number++) begin
      spi_mosi = out_bits[length-bit_number];
      #(half_ns);
      sample = spi_miso;
      in_bits[length-bit_number] = sample;
      if (sample && bit_number > 1 && !(is_read && bit_number <= 32))
        fail($sformatf("spi_miso high at bit %0d of a %s frame", bit_number, is_read ? "read" : "write"));
      spi_sclk = 1;
      edges = bit_number;
      -> rose;
      if (bit_number == 8)
        edge8_cycle = cycle;
      if (bit_number == 24) begin
        edge24_cycle = cycle;
        case (hook)
          1: enter_limbo(PH_CLEAR);
          2: enter_limbo(PH_BIST);
          default: ;
        endcase
      end
      if (rise_early && bit_number == length) begin
        #(2.0);
        spi_cs_n = 1;
        #(half_ns - 2.0);
      end else begin
        #(half_ns);
      end
      spi_sclk = 0;
    end

    #(half_ns);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(half_ns);
    busy = 0;
  endtask

  // REGISTER ACCESS
  task automatic write(input logic [6:0] address, input logic [15:0] data, input int hook = 0,
                       input bit rise_early = 0);
    logic [63:0] in_bits;
    frame(24, {40'h0, 1'b1, address, data}, rise_early, hook, in_bits);
    writes++;
    if (trace)
      note($sformatf("SPI write %02h: %04h", address, data));
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    logic [63:0] in_bits;
    frame(32, {32'h0, 1'b0, address, 24'h0}, 0, 0, in_bits);
    status = in_bits[23:16];
    data = in_bits[15:0];
    reads++;
    if (trace)
      note($sformatf("SPI read %02h: status %02h, data %04h", address, status, data));
    if (check_status && status[3:0] != 4'b1010)
      fail($sformatf("SPI status byte %02h of a read of %02h lacks the 1010 pattern", status, address));
  endtask

  // Cut frames: a write that stops before its 24th bit, and frames with bits past their end.
  task automatic write_cut(input logic [6:0] address, input logic [15:0] data, input int length);
    logic [63:0] in_bits;
    logic [23:0] bits;
    bits = {1'b1, address, data};
    frame(length, {40'h0, bits} >> (24 - length), 0, 0, in_bits);
  endtask

  task automatic write_long(input logic [6:0] address, input logic [15:0] data, input int extra);
    logic [63:0] in_bits;
    frame(24 + extra, {40'h0, 1'b1, address, data} << extra, 0, 0, in_bits);
    writes++;
  endtask

  task automatic read_long(input logic [6:0] address, input int extra, output logic [15:0] data);
    logic [63:0] in_bits;
    frame(32 + extra, {32'h0, 1'b0, address, 24'h0} << extra, 0, 0, in_bits);
    status = in_bits[extra+23 -: 8];
    data = in_bits[extra+15 -: 16];
    reads++;
    if (check_status && status[3:0] != 4'b1010)
      fail($sformatf("SPI status byte %02h of a long read lacks the 1010 pattern", status));
  endtask

  task automatic read_cut(input logic [6:0] address, input int length);
    logic [63:0] in_bits;
    frame(length, {32'h0, 1'b0, address, 24'h0} >> (32 - length), 0, 0, in_bits);
  endtask

endmodule
