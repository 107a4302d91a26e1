// Shared transmit FIFO pointers: Johnson counters crossing between clk and c16i.
module fifo_pointer #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n_clk,
  input  logic       test_mode,
  input  logic       advance_write,
  output logic [2:0] write_index,
  input  logic       c16i,
  input  logic       c16i_root,
  input  logic       rst_n_c16i,
  input  logic       advance_read,
  output logic [2:0] read_index,
  output logic       read_valid
);

  // Entry index of a pointer: the number of bits that differ from its top bit
  function automatic logic [2:0] index_of(input logic [DEPTH-1:0] pointer);
    index_of = '0;
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (pointer[i] != pointer[DEPTH-1]) begin
        index_of = 3'(i + 1);
      end
    end
  endfunction

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_synced;   // read pointer as seen in clk
  logic [DEPTH-1:0] write_synced;  // write pointer as seen in c16i

  // WRITE SIDE

  // The write pointer steps once a slot, so it has a gate of its own. The enable stays on the
  // flops because test_mode holds the gate open.
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance_write),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      write_pointer <= '0;
    end else if (advance_write) begin
      write_pointer <= {write_pointer[DEPTH-2:0], ~write_pointer[DEPTH-1]};
    end
  end

  assign write_index = index_of(write_pointer);

  synchronizer #(
    .WIDTH (DEPTH)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n_clk),
    .d     (read_pointer),
    .q     (read_synced)
  );

  // READ SIDE

  always_ff @(posedge c16i_root or negedge rst_n_c16i) begin
    if (!rst_n_c16i) begin
      read_pointer <= '0;
    end else if (advance_read && read_valid) begin
      read_pointer <= {read_pointer[DEPTH-2:0], ~read_pointer[DEPTH-1]};
    end
  end

  assign read_index = index_of(read_pointer);

  // An empty FIFO loads high impedance and keeps its pointer, so an underrun never repeats stale bytes
  assign read_valid = read_pointer != write_synced;

  // Ungated, so the pointer is current at the first load after the root gate opens
  synchronizer #(
    .WIDTH (DEPTH)
  ) u_write_sync (
    .clk   (c16i),
    .rst_n (rst_n_c16i),
    .d     (write_pointer),
    .q     (write_synced)
  );

  // CHECKS

  always @(posedge clk) begin
    if (rst_n_clk && advance_write) begin
      assert (write_pointer != ~read_synced)
        else $error("fifo_pointer: write pointer advanced while the FIFOs are full");
    end
  end

  // A load is checked only once an entry has been seen, so a start between resets is not judged
  logic checking_read;

  always_ff @(posedge c16i or negedge rst_n_c16i) begin
    if (!rst_n_c16i) begin
      checking_read <= 1'b0;
    end else if (read_valid) begin
      checking_read <= 1'b1;
    end
  end

  always @(posedge c16i_root) begin
    if (rst_n_c16i && checking_read && advance_read) begin
      assert (read_pointer != write_synced)
        else $error("fifo_pointer: serializer load while the FIFOs are empty");
    end
  end

endmodule
