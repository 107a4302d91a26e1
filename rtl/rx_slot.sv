// Slot register: every stream's byte of the slot just received.
module rx_slot (
  input  logic         clk_root,
  input  logic         rst_n,
  input  logic         slot_edge,
  input  logic [255:0] bytes,
  output logic [255:0] slot_data
);

  // Reset keeps lanes of streams never enabled at zero rather than unknown
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n)
      slot_data <= '0;
    else if (slot_edge)
      slot_data <= bytes;
  end

endmodule
