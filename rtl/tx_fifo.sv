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
  input  logic [2:0] read_index,
  output logic [8:0] read_entry
);

  logic stream_clk;

  clock_gate u_gate (
    .clk         (clk_group),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (stream_clk)
  );

  // STORAGE

  // Only the output enable bits are reset, so a stream enabled early never drives an unwritten entry
  logic [DEPTH-1:0] enables;
  logic [7:0]       bytes [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        enables[i] <= 1'b0;
      end else if (write_index == 3'(i)) begin
        enables[i] <= write_entry[8];
      end
    end

    always_ff @(posedge stream_clk) begin
      if (write_index == 3'(i)) begin
        bytes[i] <= write_entry[7:0];
      end
    end
  end

  // READ

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == 3'(i)) begin
        read_entry = {enables[i], bytes[i]};
      end
    end
  end

endmodule
