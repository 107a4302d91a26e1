// Brookite-TSI core: receive, memories, transmit, control and the c16i clock structure.
module brookite_core #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        c16i,
  input  logic        rst_n,
  input  logic [31:0] sti,
  input  logic        fpi,
  input  logic        mfi,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,             // used by the scan chains inserted in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ode,
  output logic [31:0] sto_data,
  output logic [31:0] sto_enable,
  output logic        c16o_data,
  output logic        c16o_enable,
  output logic        fpo_data,
  output logic        fpo_enable,
  output logic        miso_data,
  output logic        miso_enable
);

  // RESETS

  logic rst_n_clk;
  logic rst_n_c16i;
  logic rst_n_sclk;

  reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_clk)
  );

  reset_sync u_reset_c16i (
    .clk        (c16i),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_c16i)
  );

  reset_sync u_reset_sclk (
    .clk        (sclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sclk)
  );

  // FRAME TIMER

  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] edge_count;                 // only the bit phase is used here
  /* verilator lint_on UNUSEDSIGNAL */
  logic        slot_edge;
  logic        slot_toggle;
  logic [7:0]  slot_number;
  logic        slot_frame;
  logic        slot_multiframe;
  logic        fpo;
  logic [31:0] rx_enable;
  logic [31:0] tx_enable;
  logic        enable_toggle;
  logic [31:0] tx_enable_now;
  logic        tx_running_now;
  logic [31:0] rx_stream_gate;
  logic [31:0] tx_stream_gate;
  logic [7:0]  rx_group_gate;
  logic [7:0]  tx_group_gate;
  logic        root_gate;
  logic        c16i_busy;

  /* verilator lint_off PINCONNECTEMPTY */
  frame_timer u_frame_timer (
    .c16i            (c16i),
    .rst_n           (rst_n_c16i),
    .test_mode       (test_mode),
    .fpi             (fpi),
    .mfi             (mfi),
    .edge_count      (edge_count),
    .slot_edge       (slot_edge),
    .frame_start     (),
    .slot_toggle     (slot_toggle),
    .slot_number     (slot_number),
    .slot_frame      (slot_frame),
    .slot_multiframe (slot_multiframe),
    .fpo             (fpo),
    .rx_enable       (rx_enable),
    .tx_enable       (tx_enable),
    .enable_toggle   (enable_toggle),
    .rx_active       (),
    .tx_active       (),
    .tx_enable_now   (tx_enable_now),
    .tx_running_now  (tx_running_now),
    .rx_stream_gate  (rx_stream_gate),
    .tx_stream_gate  (tx_stream_gate),
    .rx_group_gate   (rx_group_gate),
    .tx_group_gate   (tx_group_gate),
    .root_gate       (root_gate),
    .c16i_busy       (c16i_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // C16I CLOCK GATES

  logic        c16i_root;
  logic [7:0]  c16i_rx_group;
  logic [7:0]  c16i_tx_group;
  logic [31:0] c16i_rx_stream;
  logic [31:0] c16i_tx_stream;

  clock_gate u_c16i_root_gate (
    .clk         (c16i),
    .enable      (root_gate),
    .test_enable (test_mode),
    .gated_clk   (c16i_root)
  );

  for (genvar g = 0; g < 8; g++) begin : g_c16i_group
    clock_gate u_rx_gate (
      .clk         (c16i_root),
      .enable      (rx_group_gate[g]),
      .test_enable (test_mode),
      .gated_clk   (c16i_rx_group[g])
    );

    clock_gate u_tx_gate (
      .clk         (c16i_root),
      .enable      (tx_group_gate[g]),
      .test_enable (test_mode),
      .gated_clk   (c16i_tx_group[g])
    );
  end

  for (genvar k = 0; k < 32; k++) begin : g_c16i_stream
    clock_gate u_rx_gate (
      .clk         (c16i_rx_group[k / 4]),
      .enable      (rx_stream_gate[k]),
      .test_enable (test_mode),
      .gated_clk   (c16i_rx_stream[k])
    );

    clock_gate u_tx_gate (
      .clk         (c16i_tx_group[k / 4]),
      .enable      (tx_stream_gate[k]),
      .test_enable (test_mode),
      .gated_clk   (c16i_tx_stream[k])
    );
  end

  // RECEIVE

  logic [95:0]  bit_delay;
  logic [255:0] rx_bytes;
  logic [255:0] slot_data;

  // The edge phase and the slot edge reach a stream only while its clock gate is open, so the
  // logic of a stream that is off stays still.
  for (genvar k = 0; k < 32; k++) begin : g_rx_stream
    rx_stream u_rx_stream (
      .clk_stream (c16i_rx_stream[k]),
      .rst_n      (rst_n_c16i),
      .test_mode  (test_mode),
      .sti        (sti[k]),
      .edge_phase (edge_count[2:0] & {3{rx_stream_gate[k]}}),
      .bit_delay  (bit_delay[3 * k +: 3]),
      .byte_q     (rx_bytes[8 * k +: 8])
    );
  end

  rx_slot u_rx_slot (
    .clk_stream (c16i_rx_stream),
    .rst_n      (rst_n_c16i),
    .test_mode  (test_mode),
    .slot_edge  (slot_edge),
    .bytes      (rx_bytes),
    .slot_data  (slot_data)
  );

  logic        strobe;
  logic [7:0]  strobe_slot;
  logic        strobe_frame;
  logic        strobe_multiframe;
  logic        write_done;
  logic        writer_busy;
  logic        data_write;
  logic [11:0] data_write_addr;
  logic [31:0] data_write_data;
  logic [3:0]  data_write_lanes;

  rx_writer u_rx_writer (
    .clk               (clk),
    .rst_n             (rst_n_clk),
    .test_mode         (test_mode),
    .slot_toggle       (slot_toggle),
    .slot_number       (slot_number),
    .slot_frame        (slot_frame),
    .slot_multiframe   (slot_multiframe),
    .slot_data         (slot_data),
    .rx_enable         (rx_enable),
    .strobe            (strobe),
    .strobe_slot       (strobe_slot),
    .strobe_frame      (strobe_frame),
    .strobe_multiframe (strobe_multiframe),
    .write_done        (write_done),
    .writer_busy       (writer_busy),
    .write             (data_write),
    .write_addr        (data_write_addr),
    .write_data        (data_write_data),
    .write_lanes       (data_write_lanes)
  );

  // MEMORIES

  logic         bist_enable;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic         bist_port_b;
  logic [9:0]   bist_addr;
  logic [63:0]  bist_data;
  logic [127:0] data_bist_dout;
  logic [255:0] conn_bist_dout;

  logic         data_read;
  logic [11:0]  data_read_addr;
  logic [31:0]  data_read_data;

  data_memory u_data_memory (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_mode   (test_mode),
    .write       (data_write),
    .write_addr  (data_write_addr),
    .write_data  (data_write_data),
    .write_lanes (data_write_lanes),
    .read        (data_read),
    .read_addr   (data_read_addr),
    .read_data   (data_read_data),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_dout   (data_bist_dout)
  );

  logic         active_page;
  logic         conn_read;
  logic [7:0]   conn_read_slot;
  logic [2:0]   conn_read_group;
  logic [3:0]   conn_read_lanes;
  logic [63:0]  conn_read_data;
  logic         conn_write;
  logic [7:0]   conn_write_slot;
  logic [2:0]   conn_write_group;
  logic [63:0]  conn_write_data;
  logic [63:0]  conn_write_mask;
  logic         conn_write_busy;

  connection_memory u_connection_memory (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_mode   (test_mode),
    .active_page (active_page),
    .read        (conn_read),
    .read_slot   (conn_read_slot),
    .read_group  (conn_read_group),
    .read_lanes  (conn_read_lanes),
    .read_data   (conn_read_data),
    .write       (conn_write),
    .write_slot  (conn_write_slot),
    .write_group (conn_write_group),
    .write_data  (conn_write_data),
    .write_mask  (conn_write_mask),
    .write_busy  (conn_write_busy),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_dout   (conn_bist_dout)
  );

  logic       bist_start;
  logic [3:0] bist_inject;
  logic       bist_busy;
  logic       bist_done;
  logic [7:0] bist_pass;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_mode   (test_mode),
    .start       (bist_start),
    .inject      (bist_inject),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .data_dout   (data_bist_dout),
    .conn_dout   (conn_bist_dout)
  );

  // TRANSMIT ENGINE

  logic [31:0] bit_delay_nonzero;
  logic        frame_boundary;
  logic        engine_busy;
  logic [31:0] fifo_write;
  logic [71:0] fifo_entry;
  logic        slot_done;

  tx_engine u_tx_engine (
    .clk               (clk),
    .rst_n             (rst_n_clk),
    .test_mode         (test_mode),
    .strobe            (strobe),
    .strobe_slot       (strobe_slot),
    .strobe_frame      (strobe_frame),
    .strobe_multiframe (strobe_multiframe),
    .write_done        (write_done),
    .tx_enable         (tx_enable),
    .bit_delay_nonzero (bit_delay_nonzero),
    .frame_boundary    (frame_boundary),
    .engine_busy       (engine_busy),
    .conn_read         (conn_read),
    .conn_slot         (conn_read_slot),
    .conn_group        (conn_read_group),
    .conn_lanes        (conn_read_lanes),
    .conn_data         (conn_read_data),
    .data_read         (data_read),
    .data_addr         (data_read_addr),
    .data_word         (data_read_data),
    .fifo_write        (fifo_write),
    .fifo_entry        (fifo_entry),
    .slot_done         (slot_done)
  );

  // TRANSMIT FIFOS

  logic [2:0] fifo_write_index;
  logic [2:0] fifo_read_index;
  logic       fifo_read_valid;

  fifo_pointer #(.DEPTH(FIFO_DEPTH)) u_fifo_pointer (
    .clk           (clk),
    .rst_n_clk     (rst_n_clk),
    .test_mode     (test_mode),
    .advance_write (slot_done),
    .write_index   (fifo_write_index),
    .c16i          (c16i),
    .c16i_root     (c16i_root),
    .rst_n_c16i    (rst_n_c16i),
    .advance_read  (slot_edge & tx_running_now),
    .read_index    (fifo_read_index),
    .read_valid    (fifo_read_valid)
  );

  logic         clk_fifo;
  logic [7:0]   clk_fifo_group;
  logic [287:0] fifo_read_entry;

  // The group gates sit under one gate for all FIFO writes, so between writes only that one
  // gate sees the free clk.
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (|fifo_write),
    .test_enable (test_mode),
    .gated_clk   (clk_fifo)
  );

  for (genvar g = 0; g < 8; g++) begin : g_fifo_group
    clock_gate u_gate (
      .clk         (clk_fifo),
      .enable      (|fifo_write[4 * g +: 4]),
      .test_enable (test_mode),
      .gated_clk   (clk_fifo_group[g])
    );
  end

  for (genvar k = 0; k < 32; k++) begin : g_tx_fifo
    tx_fifo #(.DEPTH(FIFO_DEPTH)) u_tx_fifo (
      .clk_group   (clk_fifo_group[k / 4]),
      .rst_n       (rst_n_clk),
      .test_mode   (test_mode),
      .write       (fifo_write[k]),
      .write_entry (fifo_entry[9 * (k / 4) +: 9]),
      .write_index (fifo_write_index),
      .read_enable (tx_stream_gate[k]),
      .read_index  (fifo_read_index),
      .read_entry  (fifo_read_entry[9 * k +: 9])
    );
  end

  // SERIALIZERS

  logic [31:0] tx_data;
  logic [31:0] tx_oe;

  for (genvar k = 0; k < 32; k++) begin : g_tx_stream
    tx_stream u_tx_stream (
      .clk_stream (c16i_tx_stream[k]),
      .rst_n      (rst_n_c16i),
      .slot_edge  (slot_edge & tx_stream_gate[k]),
      .enable_now (tx_enable_now[k] & fifo_read_valid),
      .fifo_entry (fifo_read_entry[9 * k +: 9]),
      .sto_data   (tx_data[k]),
      .sto_oe     (tx_oe[k])
    );
  end

  // CONTROL

  logic        spi_read_toggle;
  logic [6:0]  spi_read_address;
  logic        spi_write_toggle;
  logic [6:0]  spi_write_address;
  logic [15:0] spi_write_data;
  logic [15:0] spi_read_data;

  spi_slave u_spi_slave (
    .sclk          (sclk),
    .rst_n         (rst_n_sclk),
    .test_mode     (test_mode),
    .cs_n          (cs_n),
    .mosi          (mosi),
    .miso          (miso_data),
    .read_toggle   (spi_read_toggle),
    .read_address  (spi_read_address),
    .write_toggle  (spi_write_toggle),
    .write_address (spi_write_address),
    .write_data    (spi_write_data),
    .read_data     (spi_read_data)
  );

  logic        register_write;
  logic [6:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  spi_bridge u_spi_bridge (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .test_mode           (test_mode),
    .read_toggle         (spi_read_toggle),
    .read_address        (spi_read_address),
    .write_toggle        (spi_write_toggle),
    .write_address       (spi_write_address),
    .write_data          (spi_write_data),
    .read_data           (spi_read_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  registers u_registers (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .test_mode           (test_mode),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .rx_enable           (rx_enable),
    .tx_enable           (tx_enable),
    .enable_toggle       (enable_toggle),
    .bit_delay           (bit_delay),
    .bit_delay_nonzero   (bit_delay_nonzero),
    .frame_boundary      (frame_boundary),
    .strobe_multiframe   (strobe_multiframe),
    .engine_busy         (engine_busy),
    .writer_busy         (writer_busy),
    .c16i_busy           (c16i_busy),
    .active_page         (active_page),
    .conn_write          (conn_write),
    .conn_write_slot     (conn_write_slot),
    .conn_write_group    (conn_write_group),
    .conn_write_data     (conn_write_data),
    .conn_write_mask     (conn_write_mask),
    .conn_write_busy     (conn_write_busy),
    .bist_start          (bist_start),
    .bist_inject         (bist_inject),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass)
  );

  // SCAN OUTPUTS

  logic [7:0] scan_out;

  for (genvar k = 0; k < 8; k++) begin : g_scan_point
    scan_point u_scan_point (
      .a (sti[k]),
      .y (scan_out[k])
    );
  end

  // PAD DRIVE

  // The scan outputs pass a kit multiplexer, so synthesis cannot fold the stream data into a
  // term that test_mode does not reach
  for (genvar k = 0; k < 8; k++) begin : g_scan_mux
    scan_mux u_scan_mux (
      .stream    (tx_data[k]),
      .scan      (scan_out[k]),
      .test_mode (test_mode),
      .y         (sto_data[k])
    );
  end

  assign sto_data[31:8] = tx_data[31:8];

  // ode low turns off every stream, c16o and fpo pad at once, with no clock
  always_comb begin
    sto_enable = tx_oe & {32{ode}};
    if (test_mode) begin
      sto_enable[7:0] = 8'hFF;
    end
  end

  assign c16o_data = c16i;
  assign c16o_enable = ode;
  assign fpo_data = fpo;
  assign fpo_enable = ode;
  assign miso_enable = ~cs_n;

endmodule
