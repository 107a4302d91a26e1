// Transmit engine: reads the entries and bytes of one output slot per strobe and writes them to the FIFOs.
module tx_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        strobe,
  input  logic [7:0]  strobe_slot,
  input  logic        strobe_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        strobe_multiframe,  // swap decision is taken by the register block
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        write_done,
  input  logic [31:0] tx_enable,
  input  logic [31:0] bit_delay_nonzero,
  output logic        frame_boundary,
  output logic        engine_busy,
  output logic        conn_read,
  output logic [7:0]  conn_slot,
  output logic [2:0]  conn_group,
  output logic [3:0]  conn_lanes,
  input  logic [63:0] conn_data,
  output logic        data_read,
  output logic [11:0] data_addr,
  input  logic [31:0] data_word,
  output logic [31:0] fifo_write,
  output logic [71:0] fifo_entry,         // group g in bits 9g+8:9g
  output logic        slot_done
);

  localparam int DEADLINE = 46;  // clk cycles from the strobe to slot_done

  typedef struct packed {
    logic       from_memory;
    logic       page;
    logic       enable;
    logic [7:0] field;  // source slot, or the message byte
    logic [4:0] source;
  } decoded_entry_t;

  typedef struct packed {
    logic       last;
    logic [4:0] stream;
    logic       from_memory;
    logic [1:0] lane;
    logic [8:0] value;
  } byte_stage_t;

  // STROBE AND CLOCK GATE

  logic running;
  logic start;
  logic engine_clk;

  assign frame_boundary = strobe & (&strobe_slot);

  // Start on every frame boundary as well, because the enables applied there are not visible until the next cycle
  assign start = strobe & ((|tx_enable) | (&strobe_slot));

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | running),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // SLOT STATE

  logic       capture;
  logic [7:0] output_slot;
  logic       output_frame;
  logic       write_seen;
  logic [7:0] groups_left;
  logic [7:0] group_enables;
  logic       go;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_enables[g] = |tx_enable[4*g +: 4];
    end
  end

  assign go = write_seen | write_done;
  assign engine_busy = running;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      capture <= 1'b0;
      write_seen <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      capture <= 1'b1;
      write_seen <= write_done;
    end else begin
      capture <= 1'b0;
      write_seen <= go;
      if (capture && group_enables == '0) begin
        running <= 1'b0;
      end
      if (slot_done) begin
        running <= 1'b0;
      end
    end
  end

  // Registers that load at only a few cycles of the busy time have gates of their own under the
  // engine gate, so the engine clock itself reaches only the sequencing flops.

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (engine_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_slot <= '0;
      output_frame <= 1'b0;
    end else begin
      output_slot <= strobe_slot + 8'd1;
      output_frame <= strobe_frame ^ (&strobe_slot);
    end
  end

  // CONNECTION READS

  // A read waits for the one before it to be decoded, except when every word ahead of it holds a
  // single stream. Those words leave the decode stage one a cycle, so the new word can be taken as
  // it returns, and with one stream per group the reads go back to back.
  logic [1:0] conn_flight;      // read issued one and two cycles ago
  logic       conn_ready;       // read data held at conn_data, not yet decoded
  logic [2:0] flight_group [2];
  logic [2:0] ready_group;
  logic       conn_busy;
  logic       load_decode;
  logic       decode_ending;
  logic       back_to_back;
  logic [7:0] groups_after;
  logic [7:0] single_stream;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      single_stream[g] = $countones(tx_enable[4*g +: 4]) == 1;
    end
  end

  assign conn_busy = (|conn_flight) | conn_ready;
  assign back_to_back = go & decode_ending & (~conn_ready | (load_decode & single_stream[ready_group])) &
                        (~conn_flight[0] | single_stream[flight_group[0]]) &
                        (~conn_flight[1] | single_stream[flight_group[1]]);
  assign conn_read = (|groups_left) & (~conn_busy | (load_decode & ~(|conn_flight)) | back_to_back);
  assign conn_slot = output_slot;
  assign conn_lanes = tx_enable[4*conn_group +: 4];
  assign groups_after = groups_left & (groups_left - 8'd1);

  always_comb begin
    conn_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (groups_left[g]) begin
        conn_group = 3'(g);
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (engine_clk),
    .enable      (capture | conn_read),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_left <= '0;
    end else if (capture) begin
      groups_left <= group_enables;
    end else begin
      groups_left <= groups_after;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_flight <= '0;
      conn_ready <= 1'b0;
    end else begin
      conn_flight <= {conn_flight[0], conn_read};
      conn_ready <= conn_flight[1] | (conn_ready & ~load_decode);
    end
  end

  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (engine_clk),
    .enable      (conn_read | (|conn_flight)),
    .test_enable (test_mode),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_group <= '{default: '0};
      ready_group <= '0;
    end else begin
      flight_group[0] <= conn_group;
      flight_group[1] <= flight_group[0];
      if (conn_flight[1]) begin
        ready_group <= flight_group[1];
      end
    end
  end

  // ENTRY DECODE

  decoded_entry_t decoded [4];

  for (genvar m = 0; m < 4; m++) begin : g_decode
    logic [15:0] entry;
    logic [8:0]  distance;
    logic        one_slot_later;
    logic        two_slots_later;
    logic        delayed;
    logic        current_frame;
    logic        frame_wrap;
    logic        same_page;

    assign entry = conn_data[16*m +: 16];
    assign distance = {1'b0, output_slot} - {1'b0, entry[7:0]};
    assign one_slot_later = ~distance[8] & (distance[7:0] != '0);
    assign two_slots_later = ~distance[8] & (distance[7:1] != '0);
    assign delayed = bit_delay_nonzero[entry[12:8]];
    assign current_frame = one_slot_later & (~delayed | two_slots_later);

    // Output slot 0 from input slot 255 with a bit delay takes frame F - 2, which shares the page of frame F
    assign frame_wrap = (output_slot == '0) & (&entry[7:0]) & delayed;
    assign same_page = ~entry[13] & (current_frame | frame_wrap);

    assign decoded[m].from_memory = entry[15] & ~entry[14];
    assign decoded[m].page = same_page ? output_frame : ~output_frame;
    assign decoded[m].enable = entry[15];
    assign decoded[m].field = (entry[15] | entry[14]) ? entry[7:0] : 8'h00;
    assign decoded[m].source = entry[12:8];
  end

  // DECODE STAGE

  logic           decode_valid;
  logic [2:0]     decode_group;
  logic [3:0]     decode_streams;
  decoded_entry_t decode_entries [4];
  logic           issue;
  logic [1:0]     position;
  logic [3:0]     streams_after;
  logic           group_last;
  logic           slot_last;
  decoded_entry_t selected;

  assign issue = decode_valid & go;
  assign streams_after = decode_streams & (decode_streams - 4'd1);
  assign group_last = (streams_after == '0);
  assign decode_ending = ~decode_valid | (issue & group_last);
  assign load_decode = conn_ready & decode_ending;
  assign slot_last = group_last & (groups_left == '0) & ~conn_busy;

  always_comb begin
    position = '0;
    for (int m = 3; m >= 0; m--) begin
      if (decode_streams[m]) begin
        position = 2'(m);
      end
    end
  end

  assign selected = decode_entries[position];

  logic       decode_clk;
  logic [3:0] pending_streams;

  assign pending_streams = tx_enable[4*ready_group +: 4];

  clock_gate u_decode_gate (
    .clk         (engine_clk),
    .enable      (load_decode | issue),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_group <= '0;
      decode_streams <= '0;
    end else if (load_decode) begin
      decode_valid <= 1'b1;
      decode_group <= ready_group;
      decode_streams <= pending_streams;
    end else begin
      decode_streams <= streams_after;
      if (group_last) begin
        decode_valid <= 1'b0;
      end
    end
  end

  // Only the entries of enabled streams are taken, so the decode work follows the stream count
  // and not the group count. The entry of a disabled stream keeps a stale value that is never
  // selected.
  for (genvar m = 0; m < 4; m++) begin : g_entry
    logic           entry_clk;
    decoded_entry_t entry_q;

    clock_gate u_gate (
      .clk         (engine_clk),
      .enable      (load_decode & pending_streams[m]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= decoded[m];
      end
    end

    assign decode_entries[m] = entry_q;
  end

  // DATA READS

  assign data_read = issue & selected.from_memory;
  assign data_addr = {selected.page, selected.field, selected.source[4:2]};

  // BYTE PIPELINE

  // Three stages match the data memory read latency. A stage's payload loads only when a byte
  // enters it.
  logic [2:0]  stage_valid;
  logic [2:0]  stage_load;
  byte_stage_t stages [3];
  byte_stage_t stage_input [3];
  byte_stage_t issued_stream;

  assign issued_stream.last = slot_last;
  assign issued_stream.stream = {decode_group, position};
  assign issued_stream.from_memory = selected.from_memory;
  assign issued_stream.lane = selected.source[1:0];
  assign issued_stream.value = {selected.enable, selected.field};
  assign stage_load = {stage_valid[1:0], issue};

  // The pipeline has a gate of its own, open from an issue until the last byte has left
  logic pipe_clk;
  logic write_valid;
  logic final_write;

  clock_gate u_pipe_gate (
    .clk         (engine_clk),
    .enable      (issue | (|stage_valid) | write_valid | final_write | slot_done),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  assign stage_input[0] = issued_stream;
  assign stage_input[1] = stages[0];
  assign stage_input[2] = stages[1];

  for (genvar n = 0; n < 3; n++) begin : g_stage
    logic        stage_clk;
    byte_stage_t stage_q;

    clock_gate u_gate (
      .clk         (pipe_clk),
      .enable      (stage_load[n]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_q <= '0;
      end else begin
        stage_q <= stage_input[n];
      end
    end

    assign stages[n] = stage_q;
  end

  // FIFO WRITE

  logic [7:0] lane_byte;
  logic       write_clk;
  logic [4:0] write_stream;
  logic [8:0] write_value;

  assign lane_byte = data_word[8*stages[2].lane +: 8];
  assign write_value = stages[2].from_memory ? {1'b1, lane_byte} : stages[2].value;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      final_write <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      write_valid <= stage_valid[2];
      final_write <= stage_valid[2] & stages[2].last;
      slot_done <= final_write;
    end
  end

  clock_gate u_write_gate (
    .clk         (pipe_clk),
    .enable      (stage_valid[2]),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stream <= '0;
    end else begin
      write_stream <= stages[2].stream;
    end
  end

  // One entry register per FIFO group, so a write moves the data inputs of four FIFOs and not
  // of all 32.
  for (genvar g = 0; g < 8; g++) begin : g_group_entry
    logic       entry_clk;
    logic [8:0] entry_q;

    clock_gate u_gate (
      .clk         (pipe_clk),
      .enable      (stage_valid[2] && stages[2].stream[4:2] == 3'(g)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_value;
      end
    end

    assign fifo_entry[9*g +: 9] = entry_q;
  end

  // The stream number is held instead of the one-hot vector, which would take 32 flops. The
  // decoded strobes feed clock gate enables only, and those are latched while the clock is low.
  assign fifo_write = write_valid ? (32'd1 << write_stream) : '0;

  // CHECKS

  logic [5:0] elapsed;  // cycles since the strobe, for the deadline check only

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (start) begin
      elapsed <= 6'd1;
    end else if (elapsed != '1) begin
      elapsed <= elapsed + 6'd1;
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

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(strobe && running))
        else $error("tx_engine: strobe while the previous slot is still in progress");
      assert (!data_read || go)
        else $error("tx_engine: data read before write_done of this strobe");
      assert (!running || elapsed <= 6'(DEADLINE))
        else $error("tx_engine: slot not done %0d cycles after the strobe", DEADLINE);
      assert (!(conn_flight[1] && conn_ready && !load_decode))
        else $error("tx_engine: connection word returned over one not yet decoded");
    end
  end

endmodule
