// Self-checking top-level testbench of the Brookite-TSI switch.
`timescale 1ns/1ps

module brookite_tb;

  // SIZES AND TIMES

  localparam int STREAMS = 32;
  localparam int SLOTS = 256;
  localparam int ENTRIES = STREAMS * SLOTS;
  localparam int FRAME_EDGES = 2048;
  localparam int OUTPUT_EDGE = 23;
  localparam int CAPTURE_EDGE = 8;        // bench takes the boundary state one edge after the strobe edge
  localparam int FIRST_EDGE = -20;        // number of the first C16I rising edge
  localparam int MAX_FRAMES = 40;
  localparam int FILL_WORDS = 2048;
  localparam int SHOWN_ERRORS = 25;
  localparam int CROSS_LINES = 16384;
  localparam int CROSS_COMMANDS = 256;

  localparam realtime C16I_PERIOD = 61.035;
  localparam realtime C16I_HIGH = 30.517;
  localparam realtime C16I_LOW = 30.518;
  localparam realtime SCLK_HALF = 25.0;
  localparam realtime RESET_LENGTH = 300.0;
  localparam realtime RUN_LIMIT = 3.0e6;

  // REGISTER MAP

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_RESULT = 7'h03;
  localparam logic [6:0] REG_BIST_CONFIG = 7'h04;
  localparam logic [6:0] REG_RX_ENABLE_L = 7'h08;
  localparam logic [6:0] REG_RX_ENABLE_H = 7'h09;
  localparam logic [6:0] REG_TX_ENABLE_L = 7'h0A;
  localparam logic [6:0] REG_TX_ENABLE_H = 7'h0B;
  localparam logic [6:0] REG_BIT_DELAY = 7'h10;
  localparam logic [6:0] REG_CONN_ADDR = 7'h20;
  localparam logic [6:0] REG_CONN_DATA = 7'h21;
  localparam logic [6:0] REG_FILL_DATA = 7'h22;
  localparam logic [6:0] REG_FILL_MODE = 7'h23;

  localparam logic [15:0] ID_VALUE = 16'h7510;
  localparam logic [15:0] CONTROL_SWAP = 16'h0001;
  localparam logic [15:0] CONTROL_BIST_START = 16'h0002;
  localparam logic [15:0] CONTROL_FILL_START = 16'h0004;
  localparam logic [15:0] CONTROL_CLEAR = 16'h0100;

  localparam int STATUS_SWAP_PENDING = 0;
  localparam int STATUS_ACTIVE_PAGE = 1;
  localparam int STATUS_FILL_BUSY = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_REFUSED = 5;
  localparam int STATUS_WRITE_REFUSED = 6;
  localparam int STATUS_STREAMS_ACTIVE = 7;

  localparam logic [15:0] ENTRY_OE = 16'h8000;
  localparam logic [15:0] ENTRY_MESSAGE = 16'h4000;
  localparam logic [15:0] ENTRY_CONSTANT = 16'h2000;

  // pad expectation of one output bit
  localparam int PAD_OFF = 0;
  localparam int PAD_KNOWN = 1;
  localparam int PAD_ANY = 2;
  localparam int PAD_DRIVEN = 3;          // enabled, with an unspecified byte

  localparam int BIST_IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_FINISHED = 2;
  localparam int BIST_CYCLES = 12295;     // accepted start to BIST_DONE
  localparam int BIST_MARGIN = 20;        // CLK cycles of crossing on either side

  // PINS

  logic [31:0] sti;
  logic        c16i;
  logic        fpi;
  logic        mfi;
  logic        clk;
  logic        rst_n;
  logic        sclk;
  logic        cs_n;
  logic        mosi;
  logic        test_mode;
  logic        scan_en;
  logic        ode;
  wire  [31:0] sto;
  wire         c16o;
  wire         fpo;
  wire         miso;

  // Weak values on the tristate outputs show through only while the pad is disabled, so a
  // disabled pad is seen as exactly the pattern that the bench put there.
  logic [31:0] sto_weak;
  logic        c16o_weak;
  logic        fpo_weak;
  logic        miso_weak;

  assign (weak0, weak1) sto = sto_weak;
  assign (weak0, weak1) c16o = c16o_weak;
  assign (weak0, weak1) fpo = fpo_weak;
  assign (weak0, weak1) miso = miso_weak;

  brookite dut (
    .sti       (sti),
    .c16i      (c16i),
    .fpi       (fpi),
    .mfi       (mfi),
    .clk       (clk),
    .rst_n     (rst_n),
    .sto       (sto),
    .c16o      (c16o),
    .fpo       (fpo),
    .sclk      (sclk),
    .cs_n      (cs_n),
    .mosi      (mosi),
    .miso      (miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ode       (ode)
  );

  // RUN STATE

  string   test_name;
  int      seed;
  realtime clk_period;
  int      error_count;
  longint  driven_bits;                   // output bits checked against a known value
  longint  floating_bits;                 // output bits checked for high impedance
  bit      clk_run;
  bit      c16i_run;
  bit      clk_stopped;
  bit      c16i_stopped;
  bit      crosscheck;
  bit      outputs_judged;                // off until reset has reached every flop

  // FRAME BOOKKEEPING

  int      edge_number;                   // last C16I rising edge, 0 is edge 0 of bench frame 0
  realtime edge_time;                     // time of that edge
  bit      aligned;                       // the chip has seen FPI since its last reset
  int      release_edge;                  // edge at which rst_n last rose
  int      sclk_rises_after_release;
  int      clk_rises_after_release;
  bit      mfi_frame [MAX_FRAMES];
  logic [7:0] input_byte [4][STREAMS][SLOTS];   // ring of input frames, index frame mod 4

  // boundary state of each output frame, index frame + 1 so that frame -1 exists
  logic [31:0] frame_rx [MAX_FRAMES + 1];
  logic [31:0] frame_tx [MAX_FRAMES + 1];
  bit          frame_page [MAX_FRAMES + 1];
  realtime     edge7_time [MAX_FRAMES + 1];
  int          correct_bytes [MAX_FRAMES + 1];
  int          known_bytes [MAX_FRAMES + 1];
  int          frame_errors [MAX_FRAMES + 1];

  // CONNECTION PAGES

  logic [15:0] page_entry [2][ENTRIES];
  bit          entry_known [2][ENTRIES];

  // REGISTER MODEL

  logic [31:0] requested_rx;
  logic [31:0] requested_tx;
  logic [31:0] applied_rx;
  logic [31:0] applied_tx;
  logic [2:0]  bit_delay [STREAMS];
  logic [12:0] conn_addr;
  logic [15:0] fill_data;
  logic [1:0]  fill_mode;
  logic [3:0]  bist_config;
  logic [3:0]  bist_inject;
  bit          active_page;
  bit          swap_pending;
  bit          write_refused;
  bit          bist_refused;
  int          bist_state;
  realtime     bist_start_time;
  bit          fill_started;
  realtime     fill_command_time;

  // OUTPUT EXPECTATION OF THE CURRENT SLOT

  int          current_frame;
  int          current_slot;
  int          current_bit;
  int          pad_kind [STREAMS];
  logic [7:0]  pad_byte [STREAMS];
  bit          slot_good [STREAMS];
  bit          fpo_checked;
  logic        fpo_expected;

  // CROSSCHECK DATA

  logic [35:0] cross_inputs [CROSS_LINES];
  logic [99:0] cross_outputs [CROSS_LINES];
  logic [55:0] cross_commands [CROSS_COMMANDS];
  int          cross_length;

  // SPI MASTER STATE

  logic [31:0] spi_command [256];
  logic [15:0] spi_result [256];
  int          spi_count;
  realtime     spi_select;
  realtime     spi_lag;
  realtime     spi_high;
  bit          spi_guard;
  bit          spi_hold;
  bit          spi_cut;                   // cs_n rose inside the command, which is then discarded
  int          spi_requests;
  int          spi_served;
  int          spi_rises;

  // ERRORS

  function automatic void fail(string text);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void schedule_fail(string text);
    fail({"bench schedule: ", text});
  endfunction

  // EDGE ARITHMETIC

  function automatic int floor_div(int value, int divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int frame_of(int edge_index);
    return floor_div(edge_index, FRAME_EDGES);
  endfunction

  function automatic int position_of(int edge_index);
    return edge_index - FRAME_EDGES * frame_of(edge_index);
  endfunction

  function automatic realtime time_of_edge(int edge_index);
    return edge_time + (edge_index - edge_number) * C16I_PERIOD;
  endfunction

  // Frame position (in edges, fractional) at a future time, assuming C16I keeps running
  function automatic real position_at(realtime when);
    real edge_real;
    edge_real = edge_number + (when - edge_time) / C16I_PERIOD;
    return edge_real - FRAME_EDGES * $floor(edge_real / FRAME_EDGES);
  endfunction

  function automatic int state_index(int frame);
    if (frame < -1)
      return 0;
    if (frame >= MAX_FRAMES) begin
      schedule_fail($sformatf("frame %0d beyond the bench's table", frame));
      return MAX_FRAMES;
    end
    return frame + 1;
  endfunction

  function automatic logic [31:0] rx_of(int frame);
    return frame_rx[state_index(frame)];
  endfunction

  function automatic logic [31:0] tx_of(int frame);
    return frame_tx[state_index(frame)];
  endfunction

  // FILL TIMING

  // 0: no fill running, 1: fill running, 2: the fill may have just started or ended
  function automatic int fill_state(realtime when);
    realtime fill_end;
    if (!fill_started)
      return 0;
    fill_end = fill_command_time + FILL_WORDS * clk_period;
    if (when < fill_command_time + 100.0)
      return 2;
    if (when < fill_end - 100.0)
      return 1;
    if (when < fill_end + 400.0)
      return 2;
    return 0;
  endfunction

  // BIST TIMING

  // 0: surely running, 1: may be finishing, 2: surely done. The start is taken a few CLK cycles
  // after the last edge of its command, and a read's value a few cycles after its edge 7.
  function automatic int bist_phase(realtime when);
    realtime elapsed;
    elapsed = when - bist_start_time;
    if (elapsed < (BIST_CYCLES - BIST_MARGIN) * clk_period)
      return 0;
    if (elapsed < (BIST_CYCLES + BIST_MARGIN) * clk_period)
      return 1;
    return 2;
  endfunction

  function automatic void update_bist(realtime when);
    if (bist_state == BIST_RUNNING && bist_phase(when) == 2)
      bist_state = BIST_FINISHED;
  endfunction

  // STREAM ACTIVITY SEEN BY STATUS

  function automatic void streams_active(output bit value, output bit sure);
    int position;
    int c16i_frame;
    bit c16i_active;
    position = position_of(edge_number);
    c16i_frame = frame_of(edge_number - OUTPUT_EDGE);
    c16i_active = (rx_of(c16i_frame) | tx_of(c16i_frame)) != 0;
    value = (applied_rx | applied_tx) != 0 || c16i_active;
    sure = !(position >= 3 && position <= 12) && !(position >= 20 && position <= 32)
           && edge_number - release_edge > 12;
  endfunction

  // CONNECTION PAGE MODEL

  function automatic void fill_page(int page);
    logic [15:0] value;
    for (int k = 0; k < STREAMS; k++)
      for (int j = 0; j < SLOTS; j++) begin
        value = fill_data;
        if (fill_mode[0])
          value[12:8] = value[12:8] ^ 5'(k);
        if (fill_mode[1])
          value[7:0] = value[7:0] ^ 8'(j);
        page_entry[page][k * SLOTS + j] = value;
        entry_known[page][k * SLOTS + j] = 1'b1;
      end
  endfunction

  function automatic void forget_page(int page);
    for (int index = 0; index < ENTRIES; index++)
      entry_known[page][index] = 1'b0;
  endfunction

  // REGISTER WRITES

  function automatic void model_write(logic [6:0] address, logic [15:0] value, realtime when);
    int stream;
    logic [2:0] delay;
    bit quiet;
    bit active_value;
    bit active_sure;
    update_bist(when);
    if (bist_state == BIST_RUNNING && bist_phase(when) != 0)
      schedule_fail("register write at the end of a BIST run");
    case (address)
      REG_CONTROL: begin
        if (value[8]) begin
          write_refused = 1'b0;
          bist_refused = 1'b0;
        end
        if (value[2]) begin
          if (fill_state(when) == 2)
            schedule_fail("FILL_START at the edge of a fill");
          if (swap_pending || fill_state(when) != 0 || bist_state == BIST_RUNNING)
            write_refused = 1'b1;
          else begin
            fill_page(!active_page);
            fill_started = 1'b1;
            fill_command_time = when;
          end
        end
        if (value[0]) begin
          if (bist_state == BIST_RUNNING)
            write_refused = 1'b1;
          else
            swap_pending = 1'b1;
        end
        if (value[1]) begin
          streams_active(active_value, active_sure);
          if (!active_sure && requested_rx == 0 && requested_tx == 0 && applied_rx == 0 && applied_tx == 0)
            schedule_fail("BIST_START while the C16I side may be stopping");
          quiet = requested_rx == 0 && requested_tx == 0 && !active_value && fill_state(when) == 0
                  && !swap_pending && bist_state != BIST_RUNNING;
          if (quiet) begin
            bist_state = BIST_RUNNING;
            bist_start_time = when;
            bist_inject = bist_config;
            forget_page(0);
            forget_page(1);
          end else
            bist_refused = 1'b1;
        end
      end
      REG_BIST_CONFIG:
        bist_config = value[3:0];
      REG_RX_ENABLE_L, REG_RX_ENABLE_H, REG_TX_ENABLE_L, REG_TX_ENABLE_H: begin
        if (bist_state == BIST_RUNNING)
          write_refused = 1'b1;
        else if (address == REG_RX_ENABLE_L)
          requested_rx[15:0] = value;
        else if (address == REG_RX_ENABLE_H)
          requested_rx[31:16] = value;
        else if (address == REG_TX_ENABLE_L)
          requested_tx[15:0] = value;
        else
          requested_tx[31:16] = value;
      end
      REG_CONN_ADDR:
        conn_addr = value[12:0];
      REG_CONN_DATA: begin
        if (fill_state(when) == 2)
          schedule_fail("CONN_DATA at the edge of a fill");
        if (swap_pending || fill_state(when) != 0 || bist_state == BIST_RUNNING)
          write_refused = 1'b1;
        else begin
          page_entry[!active_page][conn_addr] = value;
          entry_known[!active_page][conn_addr] = 1'b1;
          conn_addr = conn_addr + 13'd1;
        end
      end
      REG_FILL_DATA:
        fill_data = value;
      REG_FILL_MODE:
        fill_mode = value[1:0];
      default: begin
        if (address >= REG_BIT_DELAY && address < REG_BIT_DELAY + 8) begin
          for (int m = 0; m < 4; m++) begin
            stream = 4 * (address - REG_BIT_DELAY) + m;
            delay = value[4 * m +: 3];
            if (delay != bit_delay[stream]) begin
              if (requested_rx[stream] || applied_rx[stream])
                write_refused = 1'b1;
              else
                bit_delay[stream] = delay;
            end
          end
        end
      end
    endcase
  endfunction

  // REGISTER READS

  // Value that a read taken now returns, with the bits that the bench can be sure of
  function automatic void model_read(logic [6:0] address, output logic [15:0] value,
                                     output logic [15:0] care);
    int state;
    bit active_value;
    bit active_sure;
    value = 16'h0000;
    care = 16'hFFFF;
    update_bist($realtime);
    case (address)
      REG_ID:
        value = ID_VALUE;
      REG_STATUS: begin
        value[STATUS_SWAP_PENDING] = swap_pending;
        value[STATUS_ACTIVE_PAGE] = active_page;
        state = fill_state($realtime);
        value[STATUS_FILL_BUSY] = state == 1;
        care[STATUS_FILL_BUSY] = state != 2;
        value[STATUS_BIST_BUSY] = bist_state == BIST_RUNNING;
        value[STATUS_BIST_DONE] = bist_state == BIST_FINISHED;
        if (bist_state == BIST_RUNNING && bist_phase($realtime) != 0) begin
          care[STATUS_BIST_BUSY] = 1'b0;
          care[STATUS_BIST_DONE] = 1'b0;
        end
        value[STATUS_BIST_REFUSED] = bist_refused;
        value[STATUS_WRITE_REFUSED] = write_refused;
        streams_active(active_value, active_sure);
        value[STATUS_STREAMS_ACTIVE] = active_value;
        care[STATUS_STREAMS_ACTIVE] = active_sure;
      end
      REG_BIST_RESULT: begin
        if (bist_state == BIST_FINISHED)
          value[7:0] = bist_inject[3] ? ~(8'd1 << bist_inject[2:0]) : 8'hFF;
        if (bist_state == BIST_RUNNING && bist_phase($realtime) != 0)
          care = 16'h0000;
      end
      REG_BIST_CONFIG:
        value[3:0] = bist_config;
      REG_RX_ENABLE_L:
        value = requested_rx[15:0];
      REG_RX_ENABLE_H:
        value = requested_rx[31:16];
      REG_TX_ENABLE_L:
        value = requested_tx[15:0];
      REG_TX_ENABLE_H:
        value = requested_tx[31:16];
      REG_CONN_ADDR:
        value[12:0] = conn_addr;
      REG_FILL_DATA:
        value = fill_data;
      REG_FILL_MODE:
        value[1:0] = fill_mode;
      default: begin
        if (address >= REG_BIT_DELAY && address < REG_BIT_DELAY + 8)
          for (int m = 0; m < 4; m++)
            value[4 * m +: 3] = bit_delay[4 * (address - REG_BIT_DELAY) + m];
      end
    endcase
  endfunction

  // RESET MODEL

  function automatic void model_reset();
    int frame;
    if (fill_started && fill_state($realtime) != 0)
      forget_page(!active_page);
    requested_rx = '0;
    requested_tx = '0;
    applied_rx = '0;
    applied_tx = '0;
    for (int i = 0; i < STREAMS; i++)
      bit_delay[i] = 3'd0;
    conn_addr = '0;
    fill_data = '0;
    fill_mode = '0;
    bist_config = '0;
    bist_inject = '0;
    active_page = 1'b0;
    swap_pending = 1'b0;
    write_refused = 1'b0;
    bist_refused = 1'b0;
    if (bist_state == BIST_RUNNING) begin
      forget_page(0);
      forget_page(1);
    end
    bist_state = BIST_IDLE;
    fill_started = 1'b0;
    aligned = 1'b0;

    // every output from the current frame on is disabled
    frame = current_frame < -1 ? -1 : current_frame;
    for (int index = state_index(frame); index <= MAX_FRAMES; index++) begin
      frame_rx[index] = '0;
      frame_tx[index] = '0;
      frame_page[index] = 1'b0;
    end
    for (int k = 0; k < STREAMS; k++)
      pad_kind[k] = PAD_OFF;
  endfunction

  // BOUNDARY

  task automatic capture_boundary(int frame);
    int index;
    int state;
    index = state_index(frame);
    if (swap_pending && mfi_frame[frame] && aligned) begin
      state = fill_state(edge7_time[index] + 60.0);
      if (state == 2)
        schedule_fail($sformatf("swap pending while a fill ends at the boundary of frame %0d", frame));
      if (state == 0) begin
        active_page = !active_page;
        swap_pending = 1'b0;
      end
    end
    if (bist_state != BIST_RUNNING) begin
      applied_rx = requested_rx;
      applied_tx = requested_tx;
    end
    frame_rx[index] = applied_rx;
    frame_tx[index] = applied_tx;
    frame_page[index] = active_page;
  endtask

  // EXPECTED OUTPUT OF ONE SLOT

  // A byte is defined when its stream was applied at the boundaries of its frame and the one
  // before, and for slot 255 also at the next boundary, whose strobe writes that slot.
  function automatic bit byte_defined(int stream, int slot, int frame);
    if (frame < 0)
      return 1'b0;
    if (!rx_of(frame - 1)[stream] || !rx_of(frame)[stream])
      return 1'b0;
    if (slot == SLOTS - 1 && !rx_of(frame + 1)[stream])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int source_frame(int frame, int slot, int source_slot, int delay, bit constant);
    if (constant)
      return frame - 1;
    if (slot >= source_slot + 1 && (delay == 0 || slot >= source_slot + 2))
      return frame;
    if (slot == 0 && source_slot == SLOTS - 1 && delay > 0)
      return frame - 2;
    return frame - 1;
  endfunction

  function automatic void expect_slot(int frame, int slot);
    logic [31:0] tx;
    int page;
    int index;
    logic [15:0] entry;
    int source;
    int source_slot;
    int read_frame;
    tx = tx_of(frame);
    page = frame_page[state_index(frame)];
    for (int k = 0; k < STREAMS; k++) begin
      index = k * SLOTS + slot;
      pad_byte[k] = 8'h00;
      if (!tx[k])
        pad_kind[k] = PAD_OFF;
      else if (!entry_known[page][index])
        pad_kind[k] = PAD_ANY;
      else begin
        entry = page_entry[page][index];
        if (!entry[15])
          pad_kind[k] = PAD_OFF;
        else if (entry[14]) begin
          pad_kind[k] = PAD_KNOWN;
          pad_byte[k] = entry[7:0];
        end else begin
          source = entry[12:8];
          source_slot = entry[7:0];
          read_frame = source_frame(frame, slot, source_slot, bit_delay[source], entry[13]);
          if (byte_defined(source, source_slot, read_frame)) begin
            pad_kind[k] = PAD_KNOWN;
            pad_byte[k] = input_byte[read_frame & 3][source][source_slot];
          end else
            pad_kind[k] = PAD_DRIVEN;
        end
      end
      slot_good[k] = 1'b1;
    end
  endfunction

  // CROSSCHECK EXPECTATION

  // Line n of the output file is what a receiver samples at edge n, launched at edge n - 1
  function automatic void expect_cross(int edge_index);
    logic [99:0] line;
    if (edge_index + 1 < 0 || edge_index + 1 >= cross_length) begin
      for (int k = 0; k < STREAMS; k++)
        pad_kind[k] = PAD_ANY;
      fpo_checked = 1'b0;
      return;
    end
    line = cross_outputs[edge_index + 1];
    for (int k = 0; k < STREAMS; k++) begin
      pad_byte[k] = {7'd0, line[k]};
      if (line[64 + k])
        pad_kind[k] = PAD_ANY;
      else if (line[32 + k])
        pad_kind[k] = PAD_OFF;
      else
        pad_kind[k] = PAD_KNOWN;
    end
    fpo_checked = line[97:96] != 2'd3;
    fpo_expected = line[97:96] == 2'd2 ? 1'bz : line[96];
  endfunction

  function automatic logic expected_bit(int k);
    if (crosscheck)
      return pad_byte[k][0];
    return pad_byte[k][7 - current_bit];
  endfunction

  // WEAK VALUES FOR THE COMING EDGE

  function automatic void prepare_edge(int edge_index);
    int q;
    logic [31:0] noise;
    q = edge_index - OUTPUT_EDGE;
    current_frame = frame_of(q);
    current_slot = position_of(q) >> 3;
    current_bit = position_of(q) & 7;
    if (crosscheck)
      expect_cross(edge_index);
    else begin
      if (current_bit == 0)
        expect_slot(current_frame, current_slot);
      fpo_checked = aligned && edge_index >= 0;
      fpo_expected = position_of(edge_index) == OUTPUT_EDGE;
    end
    noise = $urandom;
    for (int k = 0; k < STREAMS; k++)
      sto_weak[k] = pad_kind[k] == PAD_KNOWN ? ~expected_bit(k) : noise[k];
    fpo_weak = fpo_checked && fpo_expected !== 1'bz ? ~fpo_expected : noise[0];
  endfunction

  // OUTPUT CHECKS

  // In test mode sto[7:0] carry the scan outputs, which a stitched netlist takes from the last
  // flop of each chain, so those pads are not judged against the streams
  function automatic bit scan_tap(int k);
    return test_mode && k < 8;
  endfunction

  function automatic void check_streams(string where);
    logic [31:0] seen;
    int kind;
    if (!outputs_judged)
      return;
    seen = sto;
    for (int k = 0; k < STREAMS; k++) begin
      if (scan_tap(k))
        continue;
      kind = ode ? pad_kind[k] : PAD_OFF;
      if (kind == PAD_OFF)
        floating_bits++;
      if (kind == PAD_KNOWN)
        driven_bits++;
      if (kind == PAD_OFF && seen[k] !== sto_weak[k]) begin
        slot_good[k] = 1'b0;
        frame_errors[state_index(current_frame)]++;
        fail($sformatf("%s sto[%0d] frame %0d slot %0d bit %0d: expected high impedance, seen %b driven",
                       where, k, current_frame, current_slot, current_bit, seen[k]));
      end
      if (kind == PAD_KNOWN && seen[k] !== expected_bit(k)) begin
        slot_good[k] = 1'b0;
        frame_errors[state_index(current_frame)]++;
        fail($sformatf("%s sto[%0d] frame %0d slot %0d bit %0d: expected %b (byte %h), seen %b",
                       where, k, current_frame, current_slot, current_bit, expected_bit(k),
                       pad_byte[k], seen[k]));
      end
    end
  endfunction

  function automatic void check_fpo(string where);
    if (!outputs_judged)
      return;
    if (!ode) begin
      if (fpo !== fpo_weak)
        fail($sformatf("%s fpo driven while ode is low", where));
    end else if (fpo_checked) begin
      if (fpo_expected === 1'bz ? fpo !== fpo_weak : fpo !== fpo_expected)
        fail($sformatf("%s fpo at edge %0d: expected %b, seen %b", where, edge_number, fpo_expected, fpo));
    end else if (rst_n && fpo === 1'bx)
      fail($sformatf("%s fpo unknown", where));
  endfunction

  function automatic void check_c16o(logic level);
    logic wanted;
    wanted = ode ? level : c16o_weak;
    if (c16o !== wanted)
      fail($sformatf("c16o: expected %b (ode %b, c16i %b), seen %b", wanted, ode, level, c16o));
  endfunction

  // A second look late in the bit with the weak values inverted: a disabled pad follows them, a
  // driven one holds its bit, whatever the byte is
  logic [31:0] first_sample;
  logic        first_ode;

  function automatic void flip_weak();
    first_sample = sto;
    first_ode = ode;
    for (int k = 0; k < STREAMS; k++)
      if (pad_kind[k] != PAD_KNOWN)
        sto_weak[k] = ~sto_weak[k];
  endfunction

  function automatic void check_second_sample();
    logic [31:0] seen;
    int kind;
    seen = sto;
    if (ode != first_ode || crosscheck || !outputs_judged)
      return;
    for (int k = 0; k < STREAMS; k++) begin
      if (scan_tap(k))
        continue;
      kind = ode ? pad_kind[k] : PAD_OFF;
      if (kind == PAD_OFF && seen[k] !== sto_weak[k]) begin
        slot_good[k] = 1'b0;
        frame_errors[state_index(current_frame)]++;
        fail($sformatf("late in the bit sto[%0d] frame %0d slot %0d bit %0d: expected high impedance",
                       k, current_frame, current_slot, current_bit));
      end
      if (kind == PAD_DRIVEN && seen[k] !== first_sample[k]) begin
        frame_errors[state_index(current_frame)]++;
        fail($sformatf("late in the bit sto[%0d] frame %0d slot %0d bit %0d: expected a driven bit",
                       k, current_frame, current_slot, current_bit));
      end
    end
  endfunction

  // Count the byte when its last bit has been checked
  function automatic void close_slot();
    if (crosscheck || current_bit != 7)
      return;
    for (int k = 0; k < STREAMS; k++)
      if (pad_kind[k] == PAD_KNOWN) begin
        known_bytes[state_index(current_frame)]++;
        if (slot_good[k])
          correct_bytes[state_index(current_frame)]++;
      end
  endfunction

  // Every defined byte of the frame arrived intact, and there were at least `least` of them
  task automatic check_frame(int frame, int least, string what);
    int index;
    index = state_index(frame);
    if (known_bytes[index] < least || correct_bytes[index] != known_bytes[index])
      fail($sformatf("%s: output frame %0d carried %0d correct of %0d defined bytes, %0d expected",
                     what, frame, correct_bytes[index], known_bytes[index], least));
  endtask

  // INPUT STREAMS

  function automatic void new_payload(int frame);
    logic [31:0] word;
    for (int i = 0; i < STREAMS; i++)
      for (int s = 0; s < SLOTS; s += 4) begin
        word = $urandom;
        input_byte[frame & 3][i][s] = word[7:0];
        input_byte[frame & 3][i][s + 1] = word[15:8];
        input_byte[frame & 3][i][s + 2] = word[23:16];
        input_byte[frame & 3][i][s + 3] = word[31:24];
      end
  endfunction

  // Values sampled at edge `edge_index`
  function automatic void drive_inputs(int edge_index);
    int point;
    int frame;
    int position;
    logic [35:0] line;
    if (crosscheck) begin
      line = edge_index >= 0 && edge_index < cross_length ? cross_inputs[edge_index] : 36'd0;
      sti = line[31:0];
      fpi = line[32];
      mfi = line[33];
      return;
    end
    if (edge_index >= 0 && position_of(edge_index) == FRAME_EDGES - 8)
      new_payload(frame_of(edge_index) + 1);
    for (int i = 0; i < STREAMS; i++) begin
      point = edge_index - bit_delay[i];
      frame = frame_of(point);
      position = position_of(point);
      sti[i] = input_byte[frame & 3][i][position >> 3][7 - (position & 7)];
    end
    fpi = edge_index >= 0 && position_of(edge_index) == 0;
    mfi = fpi && frame_of(edge_index) < MAX_FRAMES && mfi_frame[frame_of(edge_index)];
  endfunction

  // C16I AND ITS EDGE WORK

  task automatic service_edge(int edge_index);
    int position;
    check_streams("at the sample point");
    check_fpo("at the sample point");
    check_c16o(1'b1);
    close_slot();

    position = position_of(edge_index);
    if (position == 7)
      edge7_time[state_index(frame_of(edge_index))] = edge_time;
    if (position == 0 && rst_n && edge_index - release_edge >= 3 && fpi)
      aligned = 1'b1;
    if (position == CAPTURE_EDGE && edge_index >= 0 && !crosscheck)
      capture_boundary(frame_of(edge_index));

    drive_inputs(edge_index + 1);
  endtask

  task automatic c16i_generator();
    forever begin
      if (!c16i_run) begin
        c16i_stopped = 1'b1;
        wait (c16i_run);
        c16i_stopped = 1'b0;
      end
      prepare_edge(edge_number + 1);
      c16o_weak = 1'b0;
      c16i = 1'b1;
      edge_number++;
      edge_time = $realtime;
      #(C16I_HIGH);
      service_edge(edge_number);
      flip_weak();
      c16o_weak = 1'b1;
      c16i = 1'b0;
      #(C16I_LOW);
      check_c16o(1'b0);
      check_second_sample();
    end
  endtask

  task automatic clk_generator();
    forever begin
      if (!clk_run) begin
        clk_stopped = 1'b1;
        wait (clk_run);
        clk_stopped = 1'b0;
      end
      #(clk_period / 2.0);
      clk = 1'b1;
      if (rst_n)
        clk_rises_after_release++;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  // WAITING

  task automatic wait_edge(int edge_index);
    wait (edge_number >= edge_index);
  endtask

  task automatic wait_frame(int frame, int position);
    wait_edge(frame * FRAME_EDGES + position);
  endtask

  function automatic int this_frame();
    return frame_of(edge_number);
  endfunction

  // First output frame whose boundary state is not yet taken
  function automatic int next_boundary();
    if (position_of(edge_number) < CAPTURE_EDGE)
      return this_frame();
    return this_frame() + 1;
  endfunction

  // RESET

  task automatic pulse_reset(realtime length);
    rst_n = 1'b0;
    model_reset();
    #(length);
    rst_n = 1'b1;
    release_edge = edge_number;
    sclk_rises_after_release = 0;
    clk_rises_after_release = 0;
  endtask

  // SCLK periods with cs_n high, so that the SCLK reset synchronizer releases
  task automatic pulse_sclk(int count);
    for (int n = 0; n < count; n++) begin
      #(SCLK_HALF);
      sclk = 1'b1;
      #(SCLK_HALF);
      sclk = 1'b0;
    end
  endtask

  // SPI MASTER

  task automatic spi_add_write(logic [6:0] address, logic [15:0] value);
    spi_command[spi_count] = {1'b1, address, 8'h00, value};
    spi_count++;
  endtask

  task automatic spi_add_read(logic [6:0] address);
    spi_command[spi_count] = {1'b0, address, 8'h00, 16'h0000};
    spi_count++;
  endtask

  // Commands whose outcome depends on the frame boundary, a fill end or C16I activity
  function automatic bit timing_sensitive(logic [31:0] command);
    logic [6:0] address;
    address = command[30:24];
    if (!command[31])
      return address == REG_STATUS;
    return address == REG_CONTROL || address == REG_CONN_DATA
           || (address >= REG_RX_ENABLE_L && address <= REG_TX_ENABLE_H)
           || (address >= REG_BIT_DELAY && address < REG_BIT_DELAY + 8);
  endfunction

  function automatic bit unsafe_time(realtime when);
    real position;
    realtime fill_end;
    position = position_at(when);
    if (position >= 2.0 && position <= 13.0)
      return 1'b1;
    if (position >= 19.0 && position <= 33.0)
      return 1'b1;
    if (fill_started) begin
      fill_end = fill_command_time + FILL_WORDS * clk_period;
      if (when > fill_end - 400.0 && when < fill_end + 700.0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Rising edge n of command c, for a transfer that starts now
  function automatic realtime spi_edge_time(realtime start, int command_index, int n);
    return start + spi_select + (32 * command_index + n) * 2.0 * SCLK_HALF + SCLK_HALF;
  endfunction

  function automatic bit transfer_unsafe(realtime start);
    bit sensitive;
    sensitive = 1'b0;
    for (int c = 0; c < spi_count; c++) begin
      if (!timing_sensitive(spi_command[c]))
        continue;
      sensitive = 1'b1;
      if (unsafe_time(spi_edge_time(start, c, 7)) || unsafe_time(spi_edge_time(start, c, 31)))
        return 1'b1;
    end
    return sensitive && !aligned;
  endfunction

  // CLK releases its reset on its second edge and SCLK on its second edge within a transfer
  function automatic bit clk_in_reset();
    return !rst_n || clk_rises_after_release < 3;
  endfunction

  function automatic bit command_dropped();
    return clk_in_reset() || sclk_rises_after_release < 3;
  endfunction

  // One server process runs every transfer, so its body and the register model are built once
  task automatic spi_send();
    spi_requests++;
    wait (spi_served == spi_requests);
  endtask

  task automatic spi_server();
    forever begin
      wait (spi_requests > spi_served);
      spi_transfer();
      spi_served++;
    end
  endtask

  task automatic spi_transfer();
    logic [31:0] command;
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] care;
    logic seen;
    bit last;
    if (spi_guard)
      while (transfer_unsafe($realtime))
        #(150.0);
    miso_weak = 1'b1;
    cs_n = 1'b0;
    #(spi_select);
    for (int c = 0; c < spi_count; c++) begin
      command = spi_command[c];
      data = 16'h0000;
      expected = 16'h0000;
      care = 16'h0000;
      spi_cut = 1'b0;
      for (int n = 0; n < 32; n++) begin
        mosi = command[31 - n];
        #(SCLK_HALF);
        wait (!spi_hold);
        seen = miso;
        if (!command[31] && n >= 16)
          data[31 - n] = seen;
        else if (seen !== 1'b0)
          fail($sformatf("miso at bit %0d of command %h: expected 0, seen %b", 31 - n, command, seen));
        sclk = 1'b1;
        spi_rises++;
        if (rst_n)
          sclk_rises_after_release++;
        if (n == 7 && !command[31]) begin
          model_read(command[30:24], expected, care);
          if (clk_in_reset()) begin
            expected = 16'h0000;
            care = 16'hFFFF;
          end
        end
        if (n == 31 && command[31] && !command_dropped() && !spi_cut)
          model_write(command[30:24], command[15:0], $realtime);
        last = c == spi_count - 1 && n == 31;
        #(SCLK_HALF);
        if (!last || spi_lag >= SCLK_HALF)
          sclk = 1'b0;
      end
      if (!command[31]) begin
        spi_result[c] = data;
        if (((data ^ expected) & care) != 0 || $isunknown(data))
          fail($sformatf("read of register %h: expected %h (mask %h), seen %h",
                         command[30:24], expected, care, data));
      end
    end
    if (spi_lag > SCLK_HALF)
      #(spi_lag - SCLK_HALF);
    cs_n = 1'b1;
    sclk = 1'b0;
    spi_count = 0;

    // miso must float between transfers
    #(10.0);
    miso_weak = 1'b0;
    #(2.0);
    if (miso !== 1'b0)
      fail("miso driven while cs_n is high");
    miso_weak = 1'b1;
    #(2.0);
    if (miso !== 1'b1)
      fail("miso driven while cs_n is high");
    if (spi_high > 14.0)
      #(spi_high - 14.0);
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    spi_add_write(address, value);
    spi_send();
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    spi_add_read(address);
    spi_send();
    value = spi_result[0];
  endtask

  task automatic check_register(logic [6:0] address);
    logic [15:0] value;
    spi_read(address, value);
  endtask

  // CONFIGURATION

  task automatic set_enables(logic [31:0] rx, logic [31:0] tx);
    spi_add_write(REG_RX_ENABLE_L, rx[15:0]);
    spi_add_write(REG_RX_ENABLE_H, rx[31:16]);
    spi_add_write(REG_TX_ENABLE_L, tx[15:0]);
    spi_add_write(REG_TX_ENABLE_H, tx[31:16]);
    spi_send();
  endtask

  task automatic set_bit_delays(logic [2:0] delays [STREAMS]);
    logic [15:0] value;
    for (int n = 0; n < 8; n++) begin
      value = 16'h0000;
      for (int m = 0; m < 4; m++)
        value[4 * m +: 3] = delays[4 * n + m];
      spi_add_write(REG_BIT_DELAY + 7'(n), value);
    end
    spi_send();
  endtask

  task automatic random_bit_delays();
    logic [2:0] delays [STREAMS];
    for (int i = 0; i < STREAMS; i++)
      delays[i] = 3'($urandom_range(0, 7));
    set_bit_delays(delays);
  endtask

  task automatic wait_fill();
    logic [15:0] status;
    realtime limit;
    limit = $realtime + FILL_WORDS * clk_period + 5000.0;
    do begin
      #(1000.0);
      spi_read(REG_STATUS, status);
      if ($realtime > limit) begin
        fail("fill still busy 5 us after its 2048 cycles");
        break;
      end
    end while (status[STATUS_FILL_BUSY] || fill_state($realtime) != 0);
  endtask

  // Fill the shadow page and wait until the fill has finished
  task automatic load_page(logic [15:0] data, logic [1:0] mode);
    spi_add_write(REG_FILL_DATA, data);
    spi_add_write(REG_FILL_MODE, {14'd0, mode});
    spi_add_write(REG_CONTROL, CONTROL_FILL_START);
    spi_send();
    wait_fill();
  endtask

  task automatic write_entries(int stream, int slot, logic [15:0] values [$]);
    spi_add_write(REG_CONN_ADDR, 16'(stream * SLOTS + slot));
    foreach (values[n])
      spi_add_write(REG_CONN_DATA, values[n]);
    spi_send();
  endtask

  function automatic logic [15:0] data_entry(int stream, int slot, bit constant);
    return ENTRY_OE | (constant ? ENTRY_CONSTANT : 16'h0000) | 16'(stream << 8) | 16'(slot);
  endfunction

  function automatic logic [15:0] message_entry(logic [7:0] value, bit oe);
    return (oe ? ENTRY_OE : 16'h0000) | ENTRY_MESSAGE | 16'(value);
  endfunction

  function automatic logic [15:0] random_entry();
    logic [15:0] entry;
    entry = 16'($urandom);
    entry[15] = 1'b1;
    if ($urandom_range(0, 7) != 0)
      entry[14] = 1'b0;
    return entry;
  endfunction

  task automatic request_swap();
    spi_write(REG_CONTROL, CONTROL_SWAP);
  endtask

  task automatic wait_swap(int limit_frame);
    while (swap_pending) begin
      if (this_frame() > limit_frame) begin
        fail($sformatf("swap still pending after frame %0d", limit_frame));
        break;
      end
      wait_edge(edge_number + 1);
    end
    check_register(REG_STATUS);
  endtask

  task automatic clear_sticky();
    spi_write(REG_CONTROL, CONTROL_CLEAR);
  endtask

  task automatic check_all_registers();
    check_register(REG_ID);
    check_register(REG_CONTROL);
    check_register(REG_STATUS);
    check_register(REG_BIST_RESULT);
    check_register(REG_BIST_CONFIG);
    check_register(REG_RX_ENABLE_L);
    check_register(REG_RX_ENABLE_H);
    check_register(REG_TX_ENABLE_L);
    check_register(REG_TX_ENABLE_H);
    for (int n = 0; n < 8; n++)
      check_register(REG_BIT_DELAY + 7'(n));
    check_register(REG_CONN_ADDR);
    check_register(REG_CONN_DATA);
    check_register(REG_FILL_DATA);
    check_register(REG_FILL_MODE);
  endtask

  // Start the bench's own traffic: one page loaded and swapped in, streams enabled at one boundary
  task automatic start_traffic(logic [31:0] rx, logic [31:0] tx, logic [15:0] data, logic [1:0] mode,
                               output int first_frame);
    wait (aligned);
    random_bit_delays();
    load_page(data, mode);
    swap_with_enables(rx, tx, first_frame);
    wait_swap(first_frame);
  endtask

  // The swap and the enables land between the same two boundaries, since the guard keeps the
  // whole transfer away from edge 7; both of the next two frames carry MFI.
  task automatic swap_with_enables(logic [31:0] rx, logic [31:0] tx, output int first_frame);
    mfi_frame[this_frame() + 1] = 1'b1;
    mfi_frame[this_frame() + 2] = 1'b1;
    spi_add_write(REG_CONTROL, CONTROL_SWAP);
    spi_add_write(REG_RX_ENABLE_L, rx[15:0]);
    spi_add_write(REG_RX_ENABLE_H, rx[31:16]);
    spi_add_write(REG_TX_ENABLE_L, tx[15:0]);
    spi_add_write(REG_TX_ENABLE_H, tx[31:16]);
    spi_send();
    first_frame = next_boundary();
  endtask

  // RUNS

  task automatic run_workload();
    int enable_frame;
    int window;
    int fewest;
    logic [15:0] block [$];
    realtime start_time;
    realtime end_time;

    // page 1: every channel to another stream and slot, constant delay, with a short block
    wait (aligned);
    random_bit_delays();
    load_page(ENTRY_OE | ENTRY_CONSTANT | 16'($urandom_range(0, 8191)), 2'b11);
    block = {};
    for (int n = 0; n < 12; n++)
      block.push_back(random_entry());
    write_entries(9, 250, block);
    swap_with_enables('1, '1, enable_frame);
    wait_swap(enable_frame);

    // page 0: one source per slot for all 32 outputs, so every slot's reads fall in one bank
    load_page(ENTRY_OE | 16'($urandom_range(0, 8191)), 2'b10);

    window = enable_frame + 3;
    mfi_frame[window + 1] = 1'b1;
    wait_frame(window, OUTPUT_EDGE);
    start_time = edge_time;

    // block writes into the shadow page until late in the frame, then a swap at the next multiframe
    while (position_of(edge_number) < 1650) begin
      block = {};
      for (int n = 0; n < 12; n++)
        block.push_back(random_entry());
      write_entries($urandom_range(0, 31), $urandom_range(0, 240), block);
    end
    if (next_boundary() != window + 1)
      schedule_fail("workload swap request after its multiframe");
    request_swap();
    wait_swap(window + 1);

    // the new shadow page is written for the rest of the window
    while (this_frame() < window + 2 || position_of(edge_number) < 1600) begin
      block = {};
      for (int n = 0; n < 12; n++)
        block.push_back(random_entry());
      write_entries($urandom_range(0, 31), $urandom_range(0, 240), block);
    end

    wait_frame(window + 3, OUTPUT_EDGE);
    end_time = edge_time;
    wait_frame(window + 3, OUTPUT_EDGE + 8);
    fewest = ENTRIES;
    for (int frame = window; frame < window + 3; frame++) begin
      check_frame(frame, ENTRIES, "full load");
      if (correct_bytes[state_index(frame)] < fewest)
        fewest = correct_bytes[state_index(frame)];
    end
    $display("FIGURE bytes_per_frame %0d", fewest);
    $display("FIGURE full_load_start_ns %0d", longint'(start_time));
    $display("FIGURE full_load_end_ns %0d", longint'(end_time));
    if (fewest != ENTRIES)
      fail($sformatf("full load carried only %0d correct bytes in one frame", fewest));
  endtask

  task automatic run_quarter(logic [31:0] streams);
    int enable_frame;
    int window;
    realtime start_time;
    realtime end_time;

    // every enabled output takes its own input stream, output slot j from input slot 255 - j with
    // minimum delay, so about half of the first window frame is already defined
    start_traffic(streams, streams, ENTRY_OE | 16'h00FF, 2'b11, enable_frame);
    window = enable_frame + 1;
    wait_frame(window, OUTPUT_EDGE);
    start_time = edge_time;
    wait_frame(window + 1, OUTPUT_EDGE);
    end_time = edge_time;
    wait_frame(window + 1, OUTPUT_EDGE + 8);
    $display("FIGURE quarter_start_ns %0d", longint'(start_time));
    $display("FIGURE quarter_end_ns %0d", longint'(end_time));
    check_frame(window, 900, "quarter load");
  endtask

  task automatic run_idle();
    realtime start_time;
    realtime end_time;
    wait (aligned);
    wait_frame(this_frame(), OUTPUT_EDGE);
    start_time = edge_time;
    wait_edge(edge_number + FRAME_EDGES);
    end_time = edge_time;
    $display("FIGURE idle_start_ns %0d", longint'(start_time));
    $display("FIGURE idle_end_ns %0d", longint'(end_time));
    check_register(REG_ID);
    check_register(REG_STATUS);
  endtask

  task automatic run_delay_edges();
    logic [2:0] delays [STREAMS];
    logic [15:0] block [$];
    int enable_frame;
    int last;

    // every frame is a multiframe here; streams 0 and 4 without delay, 1 and 3 with 7, and the
    // last group without delay
    for (int frame = 0; frame < MAX_FRAMES; frame++)
      mfi_frame[frame] = 1'b1;
    wait (aligned);
    for (int i = 0; i < STREAMS; i++)
      delays[i] = 3'($urandom_range(0, 7));
    delays[0] = 3'd0;
    delays[1] = 3'd7;
    delays[2] = 3'd1;
    delays[3] = 3'd7;
    delays[4] = 3'd0;
    for (int i = 28; i < STREAMS; i++)
      delays[i] = 3'd0;
    set_bit_delays(delays);
    set_enables('1, '0);

    // base page: output slot j of stream k from input slot j ^ 1 of stream k, minimum delay,
    // so every odd slot leaves exactly 3 slots after arrival
    load_page(ENTRY_OE | 16'h0001, 2'b11);

    // outputs 0 to 3: minimum and constant delay from streams 0 (b = 0) and 1 (b = 7)
    for (int k = 0; k < 4; k++) begin
      automatic int source = k & 1;
      automatic bit constant = k >= 2;
      block = {data_entry(source, 255, constant), data_entry(source, 255, constant),
               data_entry(source, 0, constant), data_entry(source, 0, constant)};
      write_entries(k, 0, block);
      block = {data_entry(source, 99, constant), data_entry(source, 99, constant),
               data_entry(source, 102, constant), data_entry(source, 104, constant)};
      write_entries(k, 100, block);
      block = {data_entry(source, 253, constant), data_entry(source, 0, constant)};
      write_entries(k, 254, block);
    end

    // output 4: messages, with and without OE, and input slot 255 of streams 3 and 4
    block = {message_entry(8'h00, 1'b1), message_entry(8'hFF, 1'b1), message_entry(8'hA5, 1'b0),
             message_entry(8'h3C, 1'b1), data_entry(3, 255, 1'b0), data_entry(4, 255, 1'b0),
             data_entry(3, 255, 1'b1), data_entry(2, 1, 1'b0)};
    write_entries(4, 0, block);
    block = {data_entry(3, 254, 1'b0), data_entry(4, 254, 1'b0), message_entry(8'h81, 1'b1)};
    write_entries(4, 253, block);
    block = {16'h0000, data_entry(2, 8, 1'b0), data_entry(2, 8, 1'b0), data_entry(2, 8, 1'b0)};
    write_entries(5, 8, block);

    // Outputs 0 and 1, the engine's first reads of a slot, take input slot j - 1 of the last
    // group with minimum delay. That word is the writer's last of the same strobe, so a data read
    // issued before write_done finds the byte of two frames before.
    for (int k = 0; k < 2; k++) begin
      block = {};
      for (int j = 8; j < 16; j++)
        block.push_back(data_entry(28 + ((j + k) & 3), j - 1, 1'b0));
      write_entries(k, 8, block);
    end

    // a bit delay change of an enabled stream is refused, the same value is not a change
    spi_write(REG_BIT_DELAY, {1'b0, delays[3], 1'b0, delays[2], 1'b0, delays[1], 1'b0, 3'd5});
    check_register(REG_BIT_DELAY);
    check_register(REG_STATUS);
    clear_sticky();

    request_swap();
    spi_add_write(REG_TX_ENABLE_L, 16'h00FF);
    spi_send();
    enable_frame = next_boundary();
    wait_swap(enable_frame);

    last = enable_frame + 3;
    wait_frame(last + 1, OUTPUT_EDGE + 8);
    check_frame(last, 8 * SLOTS - 16, "delay edges");
  endtask

  task automatic run_swap_pending();
    int enable_frame;
    int fill_frame;
    int swap_frame;

    start_traffic('1, '1, ENTRY_OE | ENTRY_CONSTANT | 16'($urandom_range(0, 8191)), 2'b11, enable_frame);

    // fill the shadow page so that an MFI boundary falls inside the fill, and ask for the swap
    // during the fill: it must wait for the fill and then for the next MFI frame
    fill_frame = enable_frame + 2;
    mfi_frame[fill_frame] = 1'b1;
    mfi_frame[fill_frame + 1] = 1'b0;
    swap_frame = fill_frame + 2;
    mfi_frame[swap_frame] = 1'b1;
    spi_add_write(REG_FILL_DATA, ENTRY_OE | ENTRY_MESSAGE | 16'h005A);
    spi_add_write(REG_FILL_MODE, 16'h0002);
    spi_send();
    wait_frame(fill_frame - 1, FRAME_EDGES - 200);
    spi_guard = 1'b0;
    spi_write(REG_CONTROL, CONTROL_FILL_START);
    spi_write(REG_CONTROL, CONTROL_SWAP);
    spi_guard = 1'b1;
    check_register(REG_STATUS);
    wait_frame(fill_frame, 40);
    check_register(REG_STATUS);
    wait_fill();

    // the pending page is frozen: entry writes and a fill are refused, a second swap does nothing
    spi_write(REG_CONN_ADDR, 16'h0510);
    spi_write(REG_CONN_DATA, data_entry(7, 7, 1'b0));
    check_register(REG_CONN_ADDR);
    spi_add_write(REG_FILL_DATA, 16'h0000);
    spi_add_write(REG_CONTROL, CONTROL_FILL_START);
    spi_add_read(REG_STATUS);
    spi_send();
    request_swap();
    check_register(REG_STATUS);
    clear_sticky();
    check_register(REG_STATUS);
    if (this_frame() >= swap_frame)
      schedule_fail("swap checks ran past the multiframe");

    wait_swap(swap_frame);
    if (active_page != 1'b0 || swap_pending)
      fail("swap was not applied at the expected multiframe");

    // the new page holds 0x5A ^ j in every slot of every stream
    wait_frame(swap_frame + 1, OUTPUT_EDGE + 8);
    check_frame(swap_frame, ENTRIES, "first frame after the swap");
  endtask

  task automatic run_resets();
    int enable_frame;
    logic [15:0] value;

    // access in the first cycles after the first, minimum-length reset
    spi_guard = 1'b0;
    spi_add_read(REG_ID);
    spi_add_write(REG_FILL_DATA, 16'h1357);
    spi_add_read(REG_FILL_DATA);
    spi_add_read(REG_STATUS);
    spi_send();
    check_all_registers();
    spi_guard = 1'b1;

    // repeated resets, each at the minimum length
    spi_guard = 1'b0;
    for (int n = 0; n < 3; n++) begin
      pulse_reset(RESET_LENGTH);
      #($urandom_range(20, 200));
    end
    check_register(REG_STATUS);
    check_register(REG_FILL_DATA);

    // a command completing in the middle of a reset is dropped, the transfer is then restarted
    spi_add_write(REG_CONN_ADDR, 16'h0123);
    spi_add_write(REG_FILL_DATA, 16'h4321);
    spi_rises = 0;
    fork
      spi_send();
      begin
        wait (spi_rises == 32 + 28);
        pulse_reset(RESET_LENGTH);
      end
    join
    check_register(REG_FILL_DATA);
    check_register(REG_CONN_ADDR);

    // a reset between commands repeats none of them and makes no phantom command
    spi_add_write(REG_CONN_DATA, 16'h1111);
    spi_add_write(REG_FILL_MODE, 16'h0002);
    spi_add_write(REG_CONN_DATA, 16'h2222);
    spi_add_write(REG_FILL_DATA, 16'hBEEF);
    spi_rises = 0;
    fork
      spi_send();
      begin
        wait (spi_rises == 3 * 32 + 10);
        spi_hold = 1'b1;
        #(20.0);
        pulse_reset(RESET_LENGTH);
        #(100.0);
        spi_cut = 1'b1;
        cs_n = 1'b1;
        #(100.0);
        cs_n = 1'b0;
        #(spi_select);
        spi_hold = 1'b0;
      end
    join
    check_register(REG_CONN_ADDR);
    check_register(REG_FILL_MODE);
    check_register(REG_FILL_DATA);

    // an odd number of commands right after a reset gives exactly that many
    pulse_reset(RESET_LENGTH);
    spi_add_write(REG_CONN_DATA, 16'h0001);
    spi_add_write(REG_CONN_DATA, 16'h0002);
    spi_add_write(REG_CONN_DATA, 16'h0003);
    spi_send();
    check_register(REG_CONN_ADDR);
    check_register(REG_STATUS);
    spi_guard = 1'b1;

    // a reset in the middle of a fill stops it
    wait (aligned);
    spi_write(REG_CONTROL, CONTROL_FILL_START);
    #(5000.0);
    pulse_reset(RESET_LENGTH);
    spi_guard = 1'b0;
    check_register(REG_STATUS);
    spi_guard = 1'b1;

    // a reset in each CLK cycle of the command crossing after the last SCLK edge: the write is
    // either taken or dropped, and reset clears it, so nothing may show after release
    spi_guard = 1'b0;
    for (int cycle = 0; cycle < 10; cycle++) begin
      spi_rises = 0;
      spi_add_write(REG_FILL_DATA, 16'h1000 + 16'(cycle));
      fork
        spi_send();
        begin
          wait (spi_rises == 32);
          #(cycle * clk_period + 1.0);
          pulse_reset(RESET_LENGTH);
        end
      join
      check_register(REG_FILL_DATA);
      check_register(REG_STATUS);
    end
    spi_guard = 1'b1;

    // CLK alone in reset, in mid-traffic: C16I runs on, every pad is released, a command that
    // completes meanwhile is dropped and a read returns 0
    start_traffic('1, '1, ENTRY_OE | 16'($urandom_range(0, 8191)), 2'b11, enable_frame);
    wait_frame(enable_frame, $urandom_range(40, 1500));
    clk_run = 1'b0;
    wait (clk_stopped);
    pulse_reset(RESET_LENGTH);
    spi_guard = 1'b0;
    #(1000.0);
    spi_add_write(REG_FILL_DATA, 16'h5555);
    spi_add_read(REG_ID);
    spi_add_read(REG_FILL_DATA);
    spi_send();
    #(2000.0);
    clk_run = 1'b1;
    #(100.0);
    check_register(REG_FILL_DATA);
    check_register(REG_ID);
    spi_guard = 1'b1;

    // C16I alone in reset, in mid-traffic: the register file keeps taking commands, the stream
    // pads are released and FPO is held low
    start_traffic('1, '1, ENTRY_OE | ENTRY_CONSTANT | 16'($urandom_range(0, 8191)), 2'b11, enable_frame);
    wait_frame(enable_frame, $urandom_range(40, 1500));
    c16i_run = 1'b0;
    wait (c16i_stopped);
    pulse_reset(RESET_LENGTH);
    spi_guard = 1'b0;
    #(200.0);
    check_streams("C16I stopped in reset");
    fpo_weak = 1'b1;
    #(1.0);
    if (fpo !== 1'b0)
      fail($sformatf("fpo is %b with C16I in reset, expected 0", fpo));
    spi_write(REG_FILL_DATA, 16'h2468);
    check_register(REG_FILL_DATA);
    check_register(REG_ID);
    spi_read(REG_STATUS, value);
    if (value !== 16'h0000)
      fail($sformatf("STATUS %h with C16I in reset, expected 0", value));
    c16i_run = 1'b1;
    wait (!c16i_stopped);
    spi_guard = 1'b1;

    // traffic again after all of this. Output slot j takes input slot 255 - j with minimum delay,
    // so the first full frame holds about half the bytes from the frame after the enables.
    start_traffic('1, '1, ENTRY_OE | 16'($urandom_range(0, 31) << 8) | 16'h00FF, 2'b11, enable_frame);
    wait_frame(enable_frame + 2, OUTPUT_EDGE + 8);
    check_frame(enable_frame + 1, 3500, "after the resets");

    // then a reset with every clock running, at a random point of a frame
    wait_frame(enable_frame + 2, $urandom_range(40, 2000));
    #($urandom_range(0, 60));
    pulse_reset(RESET_LENGTH);
    spi_guard = 1'b0;
    check_register(REG_ID);
    check_all_registers();
    wait_edge(edge_number + 100);
  endtask

  task automatic wait_bist();
    logic [15:0] status;
    realtime limit;
    limit = $realtime + 100000.0 * clk_period;
    do begin
      #(5000.0);
      spi_read(REG_STATUS, status);
      if ($realtime > limit) begin
        fail("BIST not done within 100,000 cycles");
        break;
      end
    end while (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]);
    if (bist_state == BIST_RUNNING)
      bist_state = BIST_FINISHED;
  endtask

  task automatic run_bist();
    int enable_frame;
    int stop_frame;
    int macro;
    logic [15:0] value;
    realtime bist_time;

    start_traffic(32'h0000_00FF, 32'h0000_00FF, ENTRY_OE | ENTRY_MESSAGE | 16'h00C3, 2'b11, enable_frame);

    // a start soon after the streams are disabled is refused, outputs go on to the boundary
    wait_frame(enable_frame + 1, 600);
    set_enables('0, '0);
    stop_frame = next_boundary();
    spi_write(REG_CONTROL, CONTROL_BIST_START);
    check_register(REG_STATUS);
    clear_sticky();

    // with an input enable only requested, a start is still refused
    wait_frame(stop_frame, 80);
    spi_write(REG_RX_ENABLE_L, 16'h0001);
    spi_write(REG_CONTROL, CONTROL_BIST_START);
    check_register(REG_STATUS);
    spi_write(REG_RX_ENABLE_L, 16'h0000);
    clear_sticky();
    if (this_frame() != stop_frame)
      schedule_fail("enable request crossed a boundary");

    // a start while a fill runs is refused
    spi_write(REG_CONTROL, CONTROL_FILL_START);
    spi_write(REG_CONTROL, CONTROL_BIST_START);
    check_register(REG_STATUS);
    wait_fill();
    clear_sticky();

    // a clean run, with every refused request tried while it runs
    spi_write(REG_CONTROL, CONTROL_BIST_START);
    bist_time = $realtime;
    if (bist_state != BIST_RUNNING)
      fail("BIST start refused with every stream idle");
    spi_add_read(REG_STATUS);
    spi_add_write(REG_TX_ENABLE_L, 16'hFFFF);
    spi_add_write(REG_RX_ENABLE_H, 16'h8000);
    spi_add_write(REG_CONN_DATA, 16'h8001);
    spi_add_write(REG_CONTROL, CONTROL_FILL_START);
    spi_add_write(REG_CONTROL, CONTROL_SWAP);
    spi_add_write(REG_BIST_CONFIG, 16'h000B);
    spi_add_write(REG_CONTROL, CONTROL_BIST_START);
    spi_add_read(REG_TX_ENABLE_L);
    spi_add_read(REG_RX_ENABLE_H);
    spi_add_read(REG_CONN_ADDR);
    spi_add_read(REG_BIST_CONFIG);
    spi_send();
    spi_read(REG_STATUS, value);
    if (!value[STATUS_BIST_BUSY] || !value[STATUS_WRITE_REFUSED] || !value[STATUS_BIST_REFUSED])
      fail($sformatf("STATUS %h during BIST: expected busy and both refusals", value));
    wait_bist();
    $display("BIST took %0d ns", longint'($realtime - bist_time));
    check_register(REG_BIST_RESULT);
    check_register(REG_STATUS);
    clear_sticky();

    // fail path on a data bank, then on a connection macro; the configuration written during the
    // clean run did not act on either
    for (int run = 0; run < 2; run++) begin
      macro = run == 0 ? $urandom_range(0, 3) : $urandom_range(4, 7);
      spi_write(REG_BIST_CONFIG, 16'(8 + macro));
      spi_write(REG_CONTROL, CONTROL_BIST_START);
      check_register(REG_BIST_RESULT);
      check_register(REG_STATUS);
      wait_bist();
      check_register(REG_BIST_RESULT);
      check_register(REG_BIST_CONFIG);
      check_register(REG_STATUS);
    end

    // both pages are lost, so reload one and run traffic again
    start_traffic('1, 32'h0F00_00F0, ENTRY_OE | 16'($urandom_range(0, 31) << 8) | 16'h00FF, 2'b11,
                  enable_frame);
    wait_frame(enable_frame + 2, OUTPUT_EDGE + 8);
    check_frame(enable_frame + 1, 850, "after BIST");
  endtask

  task automatic run_spi_timing();
    logic [15:0] pattern;
    wait (aligned);

    // single-command transfers back to back at the shortest lag and high time
    spi_lag = 40.0;
    spi_high = 40.0;
    for (int n = 0; n < 12; n++) begin
      pattern = 16'($urandom);
      spi_write(REG_FILL_DATA, pattern);
      check_register(REG_FILL_DATA);
      spi_write(REG_FILL_MODE, 16'(n));
      check_register(REG_FILL_MODE);
    end

    // several commands in one transfer, reads right after writes
    for (int n = 0; n < 6; n++) begin
      spi_add_write(REG_FILL_DATA, 16'($urandom));
      spi_add_read(REG_FILL_DATA);
      spi_add_write(REG_BIST_CONFIG, 16'($urandom));
      spi_add_read(REG_BIST_CONFIG);
      spi_add_read(REG_ID);
      spi_add_write(REG_CONN_ADDR, 16'($urandom));
      spi_add_read(REG_CONN_ADDR);
      spi_send();
    end

    // odd numbers of commands: CONN_ADDR counts each one exactly once
    spi_write(REG_CONN_ADDR, 16'h00FE);
    spi_write(REG_CONN_DATA, 16'h8000);
    check_register(REG_CONN_ADDR);
    spi_add_write(REG_CONN_DATA, 16'h8001);
    spi_add_write(REG_CONN_DATA, 16'h8002);
    spi_add_write(REG_CONN_DATA, 16'h8003);
    spi_send();
    check_register(REG_CONN_ADDR);
    spi_write(REG_CONN_ADDR, 16'h1FFF);
    spi_write(REG_CONN_DATA, 16'h8004);
    check_register(REG_CONN_ADDR);
    for (int n = 0; n < 5; n++)
      spi_write(REG_CONN_DATA, 16'h8005);
    check_register(REG_CONN_ADDR);

    // unlisted and write-only addresses read 0, read-only ones ignore writes
    spi_add_write(REG_ID, 16'h0000);
    spi_add_write(REG_STATUS, 16'hFFFF);
    spi_add_read(REG_ID);
    spi_add_read(REG_STATUS);
    spi_add_read(REG_CONN_DATA);
    spi_add_read(7'h05);
    spi_add_read(7'h7F);
    spi_send();
    check_register(REG_STATUS);

    // cs_n falling only 25 ns before the first rising edge
    spi_select = 0.0;
    for (int n = 0; n < 3; n++) begin
      spi_add_write(REG_FILL_DATA, 16'($urandom));
      spi_add_read(REG_FILL_DATA);
      spi_send();
    end

    // a longer lag, high time and select time
    spi_lag = 180.0;
    spi_high = 300.0;
    spi_select = 60.0;
    spi_write(REG_FILL_DATA, 16'h0F0F);
    check_register(REG_FILL_DATA);
    spi_lag = 40.0;
    spi_high = 40.0;
    spi_select = 25.0;

    // request bits of one write act as CLEAR, FILL_START, SWAP, BIST_START: a fill, then a
    // pending swap, and the BIST start refused
    spi_write(REG_CONTROL, CONTROL_FILL_START | CONTROL_SWAP | CONTROL_BIST_START);
    check_register(REG_STATUS);
    spi_write(REG_CONN_DATA, 16'h8000);
    spi_write(REG_CONTROL, CONTROL_CLEAR | CONTROL_FILL_START);
    check_register(REG_STATUS);
    check_register(REG_CONN_ADDR);
  endtask

  task automatic stop_clocks();
    c16i_run = 1'b0;
    wait (c16i_stopped);
    clk_run = 1'b0;
    wait (clk_stopped);
  endtask

  task automatic start_clocks();
    clk_run = 1'b1;
    c16i_run = 1'b1;
    wait (!c16i_stopped);
  endtask

  task automatic run_enables();
    int enable_frame;
    realtime switch_time;

    start_traffic('1, 32'h0000_FFFF, ENTRY_OE | 16'($urandom_range(0, 8191)), 2'b11, enable_frame);

    // ode low with both clocks stopped, in the middle of a driven slot
    wait_frame(enable_frame, 1000 + $urandom_range(0, 7));
    stop_clocks();
    #(200.0);
    ode = 1'b0;
    #(1.0);
    check_streams("ode low");
    check_fpo("ode low");
    check_c16o(1'b0);
    #(700.0);
    check_streams("ode low");
    ode = 1'b1;
    #(1.0);
    check_streams("ode high again");
    check_fpo("ode high again");
    check_c16o(1'b0);
    #(300.0);
    start_clocks();

    // ode low for about three slots with the clocks running
    wait_frame(enable_frame, 1500);
    #($urandom_range(0, 60));
    ode = 1'b0;
    #(1500.0);
    ode = 1'b1;

    // enable stream 20 so that the write lands at frame position 2 while others run
    wait_frame(enable_frame, FRAME_EDGES - 40);
    switch_time = time_of_edge((enable_frame + 1) * FRAME_EDGES + 16)
                  - spi_select - 31 * 2.0 * SCLK_HALF - SCLK_HALF;
    #(switch_time - $realtime);
    spi_guard = 1'b0;
    spi_write(REG_TX_ENABLE_H, 16'h0010);
    spi_guard = 1'b1;
    if (next_boundary() != enable_frame + 2)
      schedule_fail("stream 20 enable missed frame position 2");

    // disable group 0 and stream 5, all with OE set in every slot
    wait_frame(enable_frame + 2, 900);
    spi_write(REG_TX_ENABLE_L, 16'hFFD0);

    // disable everything, so the root gate closes
    wait_frame(enable_frame + 3, 900);
    set_enables('0, '0);
    wait_frame(enable_frame + 4, 100);
    check_register(REG_STATUS);
    wait_frame(enable_frame + 5, OUTPUT_EDGE + 8);
    check_register(REG_STATUS);
  endtask

  // Capture with every clock running: test_mode holds the reset synchronizer outputs inactive, so
  // an rst_n pulse must leave the frame timing, FPO and every register as they were
  task automatic capture_reset();
    wait (aligned);
    spi_add_write(REG_FILL_DATA, 16'hC3A5);
    spi_add_write(REG_FILL_MODE, 16'h0002);
    spi_add_write(REG_BIST_CONFIG, 16'h000D);
    spi_add_write(REG_CONN_ADDR, 16'h1234);
    spi_add_write(REG_BIT_DELAY + 7'd5, 16'h0615);
    spi_send();

    wait_frame(this_frame(), 200);
    test_mode = 1'b1;
    wait_edge(edge_number + 16);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    // SCLK runs a few periods, so that its synchronizer has released before test_mode falls
    #(100.0);
    pulse_sclk(3);
    wait_edge(edge_number + 100);
    test_mode = 1'b0;

    // cs_n high clears the SPI bit counter only from here on, so it gets its high time again
    #(spi_high);
    check_all_registers();
  endtask

  // In test mode sto[k] follows sti[k] for k < 8, directly in the RTL and through scan chain k in
  // a stitched netlist. Every clock shifts at 20 MHz with scan_en high, and each path must repeat
  // its input after one fixed number of shifts.
  task automatic run_test_passthrough();
    localparam int SHIFTS = 2560;
    localparam int WINDOW = 512;
    logic [SHIFTS - 1:0] scan_in [8];
    logic [WINDOW - 1:0] scan_out [8];
    logic [31:0] noise;
    logic [31:0] seen;
    int delay;

    capture_reset();
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int t = 0; t < SHIFTS; t++) begin
      noise = $urandom;
      sti[7:0] = noise[7:0];
      sto_weak = $urandom;
      for (int k = 0; k < 8; k++)
        scan_in[k][t] = noise[k];
      #(SCLK_HALF);
      seen = sto;
      if (t >= SHIFTS - WINDOW)
        for (int k = 0; k < 8; k++)
          scan_out[k][t - (SHIFTS - WINDOW)] = seen[k];
      clk = 1'b1;
      c16i = 1'b1;
      sclk = 1'b1;
      #(SCLK_HALF);
      clk = 1'b0;
      c16i = 1'b0;
      sclk = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      delay = -1;
      for (int d = 0; d <= SHIFTS - WINDOW && delay < 0; d++)
        if (scan_out[k] === scan_in[k][SHIFTS - WINDOW - d +: WINDOW])
          delay = d;
      if (delay < 0)
        fail($sformatf("test mode: sto[%0d] does not follow sti[%0d]", k, k));
      else
        $display("test mode path %0d: %0d shifts", k, delay);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic run_crosscheck();
    int next_command;
    logic [55:0] line;
    realtime start;
    spi_guard = 1'b0;
    next_command = 0;
    while (next_command < CROSS_COMMANDS && cross_commands[next_command][55:32] != 24'hFFFFFF) begin
      line = cross_commands[next_command];
      wait_edge(int'(line[55:32]) - 40);
      start = time_of_edge(int'(line[55:32])) - 250.0 - (spi_select + 31 * 2.0 * SCLK_HALF + SCLK_HALF);
      if (start < $realtime)
        schedule_fail($sformatf("crosscheck command %0d starts late", next_command));
      else
        #(start - $realtime);
      spi_command[0] = line[31:0];
      spi_count = 1;
      spi_send();
      next_command++;
    end
    wait_edge(cross_length + 2);
    if (driven_bits < 100000 || floating_bits < 100000)
      fail($sformatf("crosscheck compared only %0d driven and %0d floating bits", driven_bits, floating_bits));
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    error_count = 0;
    driven_bits = 0;
    floating_bits = 0;
    crosscheck = test_name == "crosscheck";
    edge_number = FIRST_EDGE - 1;
    edge_time = 0.0;
    aligned = 1'b0;
    release_edge = FIRST_EDGE;
    sclk_rises_after_release = 0;
    clk_rises_after_release = 0;
    current_frame = -2;
    current_slot = 0;
    current_bit = 0;
    fpo_checked = 1'b0;
    fpo_expected = 1'b0;
    spi_count = 0;
    spi_select = 25.0;
    spi_lag = 40.0;
    spi_high = 40.0;
    spi_guard = 1'b1;
    spi_hold = 1'b0;
    spi_cut = 1'b0;
    spi_rises = 0;
    spi_requests = 0;
    spi_served = 0;
    bist_state = BIST_IDLE;
    bist_start_time = 0.0;
    for (int frame = 0; frame < MAX_FRAMES; frame++)
      mfi_frame[frame] = 1'b0;
    for (int index = 0; index <= MAX_FRAMES; index++) begin
      frame_rx[index] = '0;
      frame_tx[index] = '0;
      frame_page[index] = 1'b0;
      edge7_time[index] = 0.0;
      correct_bytes[index] = 0;
      known_bytes[index] = 0;
      frame_errors[index] = 0;
    end
    for (int frame = 0; frame < 4; frame++)
      for (int i = 0; i < STREAMS; i++)
        for (int s = 0; s < SLOTS; s++)
          input_byte[frame][i][s] = 8'h00;
    new_payload(0);
    for (int page = 0; page < 2; page++)
      forget_page(page);
    for (int k = 0; k < STREAMS; k++) begin
      pad_kind[k] = PAD_OFF;
      pad_byte[k] = 8'h00;
      slot_good[k] = 1'b1;
    end
    model_reset();
    if (crosscheck) begin
      for (int n = 0; n < CROSS_LINES; n++) begin
        cross_inputs[n] = '0;
        cross_outputs[n] = {2'b11, 98'd0};
      end
      for (int n = 0; n < CROSS_COMMANDS; n++)
        cross_commands[n] = {24'hFFFFFF, 32'd0};
      $readmemh("tests/cases/crosscheck_inputs.hex", cross_inputs);
      $readmemh("tests/cases/crosscheck_outputs.hex", cross_outputs);
      $readmemh("tests/cases/crosscheck_commands.hex", cross_commands);
      cross_length = 0;
      while (cross_length < CROSS_LINES && cross_outputs[cross_length][99:98] == 2'b00)
        cross_length++;
      if (cross_length < FRAME_EDGES)
        fail($sformatf("crosscheck vectors hold only %0d edges", cross_length));
    end

    // pins and clocks
    sti = '0;
    fpi = 1'b0;
    mfi = 1'b0;
    clk = 1'b0;
    c16i = 1'b0;
    sclk = 1'b0;
    mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ode = 1'b1;
    sto_weak = '0;
    c16o_weak = 1'b1;
    fpo_weak = 1'b0;
    miso_weak = 1'b1;

    // Reset twice from a random start. A synchronized reset that starts low has no falling edge,
    // so flops behind a closed clock gate would keep their start values in simulation; the first
    // pulse releases every synchronizer and the second one reaches every flop. SCLK runs a few
    // periods with cs_n high in between, since its synchronizer releases only on its own edges.
    // cs_n gets a rising edge for the same reason, to clear the SPI bit counter and shift register.
    outputs_judged = 1'b0;
    rst_n = 1'b1;
    cs_n = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    cs_n = 1'b1;
    clk_run = 1'b1;
    c16i_run = 1'b1;
    clk_stopped = 1'b0;
    c16i_stopped = 1'b0;
    fork
      clk_generator();
      c16i_generator();
      spi_server();
    join_none

    #(RESET_LENGTH);
    rst_n = 1'b1;
    pulse_sclk(3);
    #(100.0);
    rst_n = 1'b0;
    #(1.0);
    outputs_judged = 1'b1;

    // the resets run starts from the minimum length, the others from a longer one
    #(test_name == "resets" ? RESET_LENGTH - 1.0 : 400.0);
    rst_n = 1'b1;
    release_edge = edge_number;

    case (test_name)
      "workload": run_workload();
      "quarter_spread": run_quarter(32'h1111_1111);
      "quarter_grouped": run_quarter(32'h0000_00FF);
      "idle": run_idle();
      "delay_edges": run_delay_edges();
      "swap_pending": run_swap_pending();
      "resets": run_resets();
      "bist": run_bist();
      "spi_timing": run_spi_timing();
      "enables": run_enables();
      "crosscheck": run_crosscheck();
      "test_passthrough": run_test_passthrough();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = 0;
    for (int index = 0; index <= MAX_FRAMES; index++)
      total += correct_bytes[index];
    $display("%s: %0d correct output bytes, %0d driven and %0d floating bits checked, %0d errors at %0d ns",
             test_name, total, driven_bits, floating_bits, error_count, longint'($realtime));
    for (int index = 0; index <= MAX_FRAMES; index++)
      if (frame_errors[index] != 0)
        $display("output frame %0d: %0d wrong bits, %0d correct bytes", index - 1, frame_errors[index],
                 correct_bytes[index]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG

  initial begin
    #(RUN_LIMIT);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
