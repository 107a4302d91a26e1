// Receive stream: bit shift register and byte register of one input stream.
module rx_stream (
  input  logic       clk_stream,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       sti,
  input  logic [2:0] edge_phase,
  input  logic [2:0] bit_delay,
  output logic [7:0] byte_q
);

  logic [6:0] shift;
  logic [2:0] bit_phase;
  logic       byte_clk;

  // The edge that samples bit 7 of a slot loads the byte
  assign bit_phase = edge_phase - bit_delay;

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n)
      shift <= '0;
    else
      shift <= {shift[5:0], sti};
  end

  // BYTE REGISTER

  // Loads at one edge in eight, through its own gate below the stream gate
  clock_gate u_byte_gate (
    .clk         (clk_stream),
    .enable      (bit_phase == 3'd7),
    .test_enable (test_mode),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n)
      byte_q <= '0;
    else
      byte_q <= {shift, sti};
  end

endmodule
