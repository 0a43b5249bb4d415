// SPI target with the frame shifter and the request and holding registers for the core.
module wp_spi (
  input  logic        clk,
  input  logic        rst_n,          // rst_n alone, for the requests and their holding registers
  input  logic        frame_rst_n,    // spi_cs_n high, or a chip reset until spi_cs_n has risen
  input  logic        mosi,
  output logic        miso,
  input  logic [3:0]  status,         // core domain, held from a few cycles after bit 2
  input  logic [15:0] read_data,      // core domain, held from a few cycles after bit 8
  output logic [6:0]  addr,
  output logic [15:0] write_data,
  output logic        write_toggle,
  output logic        read_toggle,
  output logic        status_toggle
);

  // FRAME SHIFTER
  // count holds the number of rising edges seen in the frame and stops at 24.
  logic [4:0]  count;
  logic [15:0] shift;
  logic        reading;
  logic        status_edge;
  logic        address_edge;
  logic        data_edge;
  logic        write_edge;

  // The status request leaves at the second edge and not the first, because
  // count rests at zero while the frame logic is held in reset and spi_sclk may
  // still run then.
  assign status_edge  = count == 5'd1;
  assign address_edge = count == 5'd7;
  assign data_edge    = count == 5'd15 && reading;
  assign write_edge   = count == 5'd23 && !reading;

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count   <= 5'd0;
      shift   <= '0;
      reading <= 1'b0;
    end else begin
      if (count != 5'd24) begin
        count <= count + 5'd1;
      end
      if (address_edge) begin
        shift   <= {status, 4'b1010, 8'h00};
        reading <= !shift[6];
      end else if (data_edge) begin
        shift <= read_data;
      end else begin
        // Read frames shift in zeros, so miso is low after the last data bit.
        shift <= {shift[14:0], mosi & !reading};
      end
    end
  end

  assign miso = reading & shift[15];

  // REQUESTS TO THE CORE
  // Reset by rst_n alone, so raising spi_cs_n right after bit 24 cannot lose a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr          <= 7'd0;
      write_data    <= 16'd0;
      write_toggle  <= 1'b0;
      read_toggle   <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      if (status_edge) begin
        status_toggle <= !status_toggle;
      end
      if (address_edge) begin
        addr <= {shift[5:0], mosi};
        if (!shift[6]) begin
          read_toggle <= !read_toggle;
        end
      end
      if (write_edge) begin
        write_data   <= {shift[14:0], mosi};
        write_toggle <= !write_toggle;
      end
    end
  end

endmodule
