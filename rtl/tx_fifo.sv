// Staging FIFO of one output stream, written in clk and read as held data in c16i.
module tx_fifo #(
  parameter int DEPTH = 4
) (
  input  logic       clk_group,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       write,
  input  logic [8:0] write_entry,
  input  logic [2:0] write_index,
  input  logic       read_enable,  // stream clock gate open
  input  logic [2:0] read_index,
  output logic [8:0] read_entry
);

  // STORAGE

  // Each entry has its own gate, so a write clocks only the nine flops it fills. Only the output
  // enable bit is reset, so a stream enabled early never drives an unwritten entry.
  logic [8:0] stored [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic       enable_q;
    logic [7:0] byte_q;

    clock_gate u_gate (
      .clk         (clk_group),
      .enable      (write && write_index == 3'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= write_entry[8];
      end
    end

    always_ff @(posedge entry_clk) begin
      byte_q <= write_entry[7:0];
    end

    assign stored[i] = {enable_q, byte_q};
  end

  // READ

  // The select is held low while the stream is off, so its multiplexer stays still when the
  // common read index steps.
  logic [DEPTH-1:0] read_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      read_select[i] = read_enable && read_index == 3'(i);
    end
  end

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_entry = read_entry | ({9{read_select[i]}} & stored[i]);
    end
  end

endmodule
