// Frame timer: C16I edge numbering, slot strobe, FPO and the stream clock gate enables.
module frame_timer (
  input  logic        c16i,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fpi,
  input  logic        mfi,
  output logic [10:0] edge_count,
  output logic        slot_edge,
  output logic        frame_start,
  output logic        slot_toggle,
  output logic [7:0]  slot_number,
  output logic        slot_frame,
  output logic        slot_multiframe,
  output logic        fpo,
  input  logic [31:0] rx_enable,
  input  logic [31:0] tx_enable,
  input  logic        enable_toggle,
  output logic [31:0] rx_active,
  output logic [31:0] tx_active,
  output logic [31:0] tx_enable_now,
  output logic        tx_running_now,
  output logic [31:0] rx_stream_gate,
  output logic [31:0] tx_stream_gate,
  output logic [7:0]  rx_group_gate,
  output logic [7:0]  tx_group_gate,
  output logic        root_gate,
  output logic        c16i_busy
);

  // FRAME PULSE PORTS

  logic fpi_q;
  logic mfi_q;

  always_ff @(posedge c16i or negedge rst_n) begin
    if (!rst_n) begin
      fpi_q <= 1'b0;
      mfi_q <= 1'b0;
    end else begin
      fpi_q <= fpi;
      mfi_q <= mfi;
    end
  end

  // EDGE NUMBERING

  logic [10:0] count;
  logic        multiframe;  // MFI at the most recent FPI

  // FPI is known only after edge 0 has sampled it, so the port flop forces the coming edge to 1
  assign edge_count = fpi_q ? 11'd1 : count;
  assign slot_edge = edge_count[2:0] == 3'd7;
  assign frame_start = edge_count == 11'd23;

  always_ff @(posedge c16i or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      multiframe <= 1'b0;
      fpo <= 1'b0;
    end else begin
      count <= edge_count + 11'd1;
      if (fpi_q)
        multiframe <= mfi_q;
      fpo <= frame_start;
    end
  end

  // SLOT STROBE

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (c16i),
    .enable      (slot_edge),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  // Slot s is captured at edge 8s + 15, so slot 255 falls at edge 7 of the next frame and
  // the frame parity turns over at the capture of slot 0.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_toggle <= 1'b0;
      slot_number <= '0;
      slot_frame <= 1'b0;
      slot_multiframe <= 1'b0;
    end else begin
      slot_toggle <= !slot_toggle;
      slot_number <= edge_count[10:3] - 8'd1;
      slot_multiframe <= multiframe;
      if (edge_count[10:3] == 8'd1)
        slot_frame <= !slot_frame;
    end
  end

  // ENABLE CROSSING

  logic toggle_sync;
  logic toggle_seen;
  logic apply;      // held enables are copied at the coming frame start edge
  logic applied;

  synchronizer #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (c16i),
    .rst_n (rst_n),
    .d     (enable_toggle),
    .q     (toggle_sync)
  );

  assign apply = (toggle_sync != toggle_seen) & frame_start;

  always_ff @(posedge c16i or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 1'b0;
      c16i_busy <= 1'b0;
    end else begin
      applied <= apply;
      c16i_busy <= root_gate;
    end
  end

  // APPLIED ENABLES

  logic        active_clk;
  logic        delayed_clk;
  logic [31:0] rx_delayed;
  logic [31:0] tx_delayed;

  clock_gate u_active_gate (
    .clk         (c16i),
    .enable      (apply),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= '0;
      tx_active <= '0;
      toggle_seen <= 1'b0;
    end else begin
      rx_active <= rx_enable;
      tx_active <= tx_enable;
      toggle_seen <= toggle_sync;
    end
  end

  // The delayed copy equals the active one except in the period after an apply
  clock_gate u_delayed_gate (
    .clk         (c16i),
    .enable      (applied),
    .test_enable (test_mode),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_delayed <= '0;
      tx_delayed <= '0;
    end else begin
      rx_delayed <= rx_active;
      tx_delayed <= tx_active;
    end
  end

  // GATE ENABLES

  logic [31:0] rx_applying;
  logic [31:0] tx_applying;

  assign rx_applying = apply ? rx_enable : '0;
  assign tx_applying = apply ? tx_enable : '0;

  assign tx_enable_now = apply ? tx_enable : tx_active;
  assign tx_running_now = |tx_enable_now;

  // A stream gate opens for the applying edge and closes one period after a disable
  assign rx_stream_gate = rx_active | rx_delayed | rx_applying;
  assign tx_stream_gate = tx_active | tx_delayed | tx_applying;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      rx_group_gate[group] = |rx_stream_gate[4 * group +: 4];
      tx_group_gate[group] = |tx_stream_gate[4 * group +: 4];
    end
  end

  assign root_gate = |rx_group_gate | |tx_group_gate;

endmodule
