// Slot register: every stream's byte of the slot just received.
module rx_slot (
  input  logic [31:0]  clk_stream,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         slot_edge,
  input  logic [255:0] bytes,
  output logic [255:0] slot_data
);

  // Each lane is clocked from its own stream's gated clock and only at the slot edge, so a
  // lane costs nothing while its stream is off and then holds a stale byte.
  for (genvar k = 0; k < 32; k++) begin : g_lane
    logic       lane_clk;
    logic [7:0] lane_q;

    clock_gate u_gate (
      .clk         (clk_stream[k]),
      .enable      (slot_edge),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    // Reset keeps lanes of streams never enabled at zero rather than unknown
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n)
        lane_q <= '0;
      else
        lane_q <= bytes[8 * k +: 8];
    end

    assign slot_data[8 * k +: 8] = lane_q;
  end

endmodule
