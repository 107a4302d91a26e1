// Output serializer of one stream, MSB first, with its output enable.
module tx_stream (
  input  logic       clk_stream,
  input  logic       rst_n,
  input  logic       slot_edge,
  input  logic       enable_now,
  input  logic [8:0] fifo_entry,
  output logic       sto_data,
  output logic       sto_oe
);

  logic [6:0] remaining;

  // The MSB goes straight to the output flop at the slot edge, so the shift register holds seven bits
  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      sto_data <= 1'b0;
      sto_oe <= 1'b0;
      remaining <= '0;
    end else if (slot_edge) begin
      sto_data <= fifo_entry[7];
      sto_oe <= enable_now & fifo_entry[8];
      remaining <= fifo_entry[6:0];
    end else begin
      sto_data <= remaining[6];
      remaining <= {remaining[5:0], 1'b0};
    end
  end

endmodule
