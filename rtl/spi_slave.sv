// SPI mode 0 shift logic that holds each read header and write command for the clk side.
module spi_slave (
  input  logic        sclk,
  input  logic        rst_n,          // clears only the two toggles
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        read_toggle,
  output logic [6:0]  read_address,
  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data       // held by the clk side
);

  // TRANSFER STATE

  logic        transfer_rst_n;
  logic        transfer_clk;
  logic [4:0]  bit_count;
  logic [30:0] shift;
  logic        read_command;

  // cs_n high clears the position in the command, but scan must not see it as a reset
  assign transfer_rst_n = ~cs_n | test_mode;

  // Every sclk flop is cleared or unchanged while cs_n is high, so the transfer gate stops them
  // there in case the master leaves SCLK running between transfers. cs_n must fall before the
  // first rising edge by the latch setup, which is less than the recovery the cleared flops need.
  clock_gate u_transfer_gate (
    .clk         (sclk),
    .enable      (~cs_n),
    .test_enable (test_mode),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      bit_count <= bit_count + 5'd1;
      shift <= {shift[29:0], mosi};
    end
  end

  // COMMAND DECODE

  logic header_edge;
  logic last_edge;
  logic take_read;
  logic take_write;

  assign header_edge = (bit_count == 5'd7);
  assign last_edge = (bit_count == 5'd31);
  assign take_read = header_edge & ~shift[6];
  assign take_write = last_edge & shift[30];

  always_ff @(posedge transfer_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      read_command <= 1'b0;
    end else if (header_edge) begin
      read_command <= ~shift[6];
    end else if (last_edge) begin
      read_command <= 1'b0;
    end
  end

  // READ DATA OUT

  logic       data_field;
  logic [3:0] data_index;

  // The bit sampled at edge n is launched at edge n - 1, so data bit 15 leaves at edge 15
  assign data_field = read_command & (bit_count >= 5'd15) & ~last_edge;
  assign data_index = 4'd14 - bit_count[3:0];

  always_ff @(posedge transfer_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= data_field & read_data[data_index];
    end
  end

  // HELD HEADER AND COMMAND

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (transfer_clk),
    .enable      (take_read | take_write),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  // No reset: the clk side reads these only after the matching toggle has changed
  always_ff @(posedge held_clk) begin
    if (take_read) begin
      read_address <= {shift[5:0], mosi};
    end
    if (take_write) begin
      write_address <= shift[29:23];
      write_data <= {shift[14:0], mosi};
    end
  end

  // COMMAND TOGGLES

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (take_read) begin
        read_toggle <= ~read_toggle;
      end
      if (take_write) begin
        write_toggle <= ~write_toggle;
      end
    end
  end

endmodule
