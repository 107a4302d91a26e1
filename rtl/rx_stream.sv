// Receive stream: bit shift register and byte register of one input stream.
module rx_stream (
  input  logic       clk_stream,
  input  logic       rst_n,
  input  logic       sti,
  input  logic [2:0] edge_phase,
  input  logic [2:0] bit_delay,
  output logic [7:0] byte_q
);

  logic [6:0] shift;
  logic [2:0] bit_phase;

  // The edge that samples bit 7 of a slot loads the byte
  assign bit_phase = edge_phase - bit_delay;

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      byte_q <= '0;
    end else begin
      shift <= {shift[5:0], sti};
      if (bit_phase == 3'd7)
        byte_q <= {shift, sti};
    end
  end

endmodule
