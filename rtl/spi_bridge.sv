// Carries SPI reads and writes into clk and holds read data for the sclk side.
module spi_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_toggle,          // sclk side, with its held header
  input  logic [6:0]  read_address,
  input  logic        write_toggle,         // sclk side, with its held command
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,            // to the sclk side
  output logic        register_write,
  output logic [6:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  // TOGGLE SYNCHRONIZERS

  logic read_toggle_sync;
  logic write_toggle_sync;

  // The chains have no reset, so they follow the toggles through a clk reset
  synchronizer #(.WIDTH(1)) u_read_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  synchronizer #(.WIDTH(1)) u_write_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  // EDGE DETECT

  logic read_toggle_copy;
  logic write_toggle_copy;
  logic read_event;
  logic write_event;
  logic register_read;
  logic event_clk;
  logic [1:0] settle;

  // The copies and request pulses clock only while settling, while a toggle is seen or while a
  // pulse is out, so between commands only the synchronizers see the free clk. The gate is held
  // open until settled because an enable from the unreset copies alone can keep them unknown.
  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (~settle[1] | (read_toggle_sync ^ read_toggle_copy) |
                  (write_toggle_sync ^ write_toggle_copy) | register_read | register_write),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  // The copies load also in reset, so a reset of either side never makes a command
  always_ff @(posedge event_clk) begin
    read_toggle_copy <= read_toggle_sync;
    write_toggle_copy <= write_toggle_sync;
  end

  // SETTLE AFTER RESET

  // Toggles are ignored for two edges after the release. With CLK stopped in reset, a command
  // that completed meanwhile reaches the synchronizer output only on the releasing edges, and its
  // copy loads one edge later.
  logic       settle_clk;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (~settle[1]),
    .test_enable (test_mode),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign read_event = settle[1] & (read_toggle_sync ^ read_toggle_copy);
  assign write_event = settle[1] & (write_toggle_sync ^ write_toggle_copy);

  // REQUEST PULSES

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read <= 1'b0;
      register_write <= 1'b0;
    end else begin
      register_read <= read_event;
      register_write <= write_event;
    end
  end

  // HELD STORAGE

  logic storage_clk;

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (read_event | write_event | register_read),
    .test_enable (test_mode),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (read_event) begin
      register_address <= read_address;
    end else if (write_event) begin
      register_address <= write_address;
    end
    if (write_event) begin
      register_write_data <= write_data;
    end
  end

  always_ff @(posedge storage_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (register_read) begin
      read_data <= register_read_data;
    end
  end

endmodule
