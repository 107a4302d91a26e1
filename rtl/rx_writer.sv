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
  output logic [31:0]  write_data,
  output logic [3:0]   write_lanes   // lanes of the word that hold an enabled stream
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

  // The edge detect clocks only while the toggle differs from its copy or a strobe is out, so
  // between slots only the synchronizer sees the free clk.
  logic detect_clk;

  clock_gate u_detect_gate (
    .clk         (clk),
    .enable      ((toggle_sync ^ toggle_seen) | strobe),
    .test_enable (test_mode),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      strobe <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      strobe <= detect;
    end
  end

  logic settle_clk;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle != 2'd3),
    .test_enable (test_mode),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= settle + 2'd1;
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

  logic       load_word;
  logic [2:0] write_group;

  assign load_word = running & ~detect & remaining[next_group];

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      running <= 1'b0;
      write <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write <= 1'b0;
      write_done <= 1'b0;
      if (detect) begin
        remaining <= group_enabled;
        running <= 1'b1;
      end else if (running) begin
        if (remaining != 8'd0) begin
          write <= 1'b1;
          remaining[next_group] <= 1'b0;
        end else begin
          write_done <= 1'b1;
          running <= 1'b0;
        end
      end
    end
  end

  // The held slot fields and the slot register are stable for a whole slot after the toggle,
  // so they are taken here without synchronizers.
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (writer_clk),
    .enable      (detect),
    .test_enable (test_mode),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_slot <= '0;
      strobe_frame <= 1'b0;
      strobe_multiframe <= 1'b0;
    end else begin
      strobe_slot <= slot_number;
      strobe_frame <= slot_frame;
      strobe_multiframe <= slot_multiframe;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (writer_clk),
    .enable      (load_word),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      write_lanes <= '0;
    end else begin
      write_group <= next_group;
      write_lanes <= rx_enable[4 * next_group +: 4];
    end
  end

  // The frame and slot bits stay at the held fields, which change only at the next strobe while
  // no write is asserted.
  assign write_addr = {strobe_frame, strobe_slot, write_group};

  // A lane loads only for an enabled stream, so a disabled stream's lane keeps a stale byte
  for (genvar m = 0; m < 4; m++) begin : g_lane
    logic       lane_clk;
    logic [7:0] lane_q;

    clock_gate u_gate (
      .clk         (writer_clk),
      .enable      (load_word & rx_enable[4 * next_group + m]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= slot_data[32 * next_group + 8 * m +: 8];
    end

    assign write_data[8 * m +: 8] = lane_q;
  end

  assign writer_busy = (remaining != 8'd0) | write;

  // CHECKS

  // A slot toggle that differs from the one of the strobe means the slot register has
  // already captured the next slot, so the word came too late.
  logic [31:0] lanes_written;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lanes_written[8 * m +: 8] = {8{write_lanes[m]}};
    end
  end

  // Checks start at the first strobe out of reset. From a random start, flops behind a gate that
  // stayed closed miss the reset edge and hold their start values until then.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else if (strobe)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking && write) begin
      assert (slot_toggle == toggle_seen
              && (write_data & lanes_written)
                 == (slot_data[32 * write_addr[2:0] +: 32] & lanes_written))
        else $error("rx_writer: word %h differs from the slot register", write_addr);
    end
    if (rst_n && checking && detect) begin
      assert (!running)
        else $error("rx_writer: strobe while slot %0d is still being written", strobe_slot);
    end
  end

endmodule
