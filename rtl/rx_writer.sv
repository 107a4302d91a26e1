// Receive writer: slot strobe into the clk domain and the slot's word writes to data memory.
module rx_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         slot_toggle,
  input  logic [7:0]   slot_number,
  input  logic         slot_frame,
  input  logic         slot_multiframe,
  input  logic [255:0] slot_data,
  input  logic [31:0]  rx_enable,
  output logic         strobe,
  output logic [7:0]   strobe_slot,
  output logic         strobe_frame,
  output logic         strobe_multiframe,
  output logic         write_done,
  output logic         writer_busy,
  output logic         write,
  output logic [11:0]  write_addr,
  output logic [31:0]  write_data
);

  // STROBE

  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       detect;

  synchronizer #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slot_toggle),
    .q     (toggle_sync)
  );

  // After a reset of this domain alone the toggle may differ from its reset value for a slot
  // captured long ago, so strobes start only once the synchronizer holds a real sample.
  assign detect = settle == 2'd3 && toggle_sync != toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      settle <= '0;
      strobe <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      strobe <= detect;
    end
  end

  // GROUP SELECT

  logic [7:0] group_enabled;
  logic [7:0] remaining;   // groups of this strobe not yet written
  logic [2:0] next_group;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_enabled[group] = |rx_enable[4 * group +: 4];
    end
  end

  always_comb begin
    next_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (remaining[group])
        next_group = 3'(group);
    end
  end

  // WORD WRITES

  logic writer_clk;
  logic running;

  clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (detect | running | write_done),
    .test_enable (test_mode),
    .gated_clk   (writer_clk)
  );

  // The held slot fields and the slot register are stable for a whole slot after the toggle,
  // so they are taken here without synchronizers.
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_slot <= '0;
      strobe_frame <= 1'b0;
      strobe_multiframe <= 1'b0;
      remaining <= '0;
      running <= 1'b0;
      write <= 1'b0;
      write_addr <= '0;
      write_done <= 1'b0;
    end else begin
      write <= 1'b0;
      write_done <= 1'b0;
      if (detect) begin
        strobe_slot <= slot_number;
        strobe_frame <= slot_frame;
        strobe_multiframe <= slot_multiframe;
        remaining <= group_enabled;
        running <= 1'b1;
      end else if (running) begin
        if (remaining != 8'd0) begin
          write <= 1'b1;
          write_addr <= {strobe_frame, strobe_slot, next_group};
          remaining[next_group] <= 1'b0;
        end else begin
          write_done <= 1'b1;
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    write_data <= slot_data[32 * next_group +: 32];
  end

  assign writer_busy = (remaining != 8'd0) | write;

  // CHECKS

  // A slot toggle that differs from the one of the strobe means the slot register has
  // already captured the next slot, so the word came too late.
  always_ff @(posedge clk) begin
    if (write) begin
      assert (slot_toggle == toggle_seen && write_data == slot_data[32 * write_addr[2:0] +: 32])
        else $error("rx_writer: word %h differs from the slot register", write_addr);
    end
    if (detect) begin
      assert (!running)
        else $error("rx_writer: strobe while slot %0d is still being written", strobe_slot);
    end
  end

endmodule
