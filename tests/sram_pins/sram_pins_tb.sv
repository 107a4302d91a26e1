`timescale 1ns/1ps

module sram_pins_tb;

  localparam realtime CLK_HALF = 5.0;       // 100 MHz
  localparam realtime C16I_HALF = 30.5176;  // 16.384 MHz
  localparam realtime SCLK_HALF = 25.0;     // 20 MHz
  localparam realtime RESET_LENGTH = 300.0;
  localparam int SLOTS = 256;
  localparam int FRAME_EDGES = 2048;
  localparam int FILL_WORDS = 2048;
  localparam int OFFSETS = 12;
  localparam int FILL_STOP = 509;           // words of the fill written when rst_n falls
  localparam realtime SKEW = 0.3;

  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_RX_ENABLE_L = 7'h08;
  localparam logic [6:0] REG_RX_ENABLE_H = 7'h09;
  localparam logic [6:0] REG_TX_ENABLE_L = 7'h0A;
  localparam logic [6:0] REG_TX_ENABLE_H = 7'h0B;
  localparam logic [6:0] REG_CONN_ADDR = 7'h20;
  localparam logic [6:0] REG_CONN_DATA = 7'h21;
  localparam logic [6:0] REG_FILL_DATA = 7'h22;
  localparam logic [6:0] REG_FILL_MODE = 7'h23;
  localparam logic [15:0] CONTROL_SWAP = 16'h0001;
  localparam logic [15:0] CONTROL_FILL_START = 16'h0004;

  localparam int HOLD_FILL_BUSY = 1;
  localparam int HOLD_ACTIVE_PAGE = 2;
  localparam int HOLD_REGISTER_WRITE = 4;

  // PINS

  logic        clk = 1'b0;
  logic        c16i = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cs_n = 1'b1;
  logic        mosi = 1'b0;
  logic        fpi = 1'b0;
  logic        mfi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        ode = 1'b1;
  logic [31:0] sti = '0;
  wire  [31:0] sto;
  wire         c16o;
  wire         fpo;
  wire         miso;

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

  always #(CLK_HALF) clk = ~clk;
  always #(C16I_HALF) c16i = ~c16i;
  always #(SCLK_HALF) sclk = ~sclk;

  // FRAMES

  // FPI with MFI on every 2048th C16I edge and random stream bits, so that the data banks are busy
  int c16i_count;

  always @(negedge c16i) begin
    c16i_count++;
    fpi <= c16i_count % FRAME_EDGES == 0;
    mfi <= c16i_count % FRAME_EDGES == 0;
    sti <= $urandom;
  end

  // RESULTS

  string first_fault = "";
  int    connection_changes;              // control pin changes judged
  int    bank_changes;
  int    words_checked;
  int    resets;
  int    write_hits;                      // resets with a write held on the macro pins
  int    skewed_runs;
  int    skewed_written;

  function automatic void fail(string text);
    if (first_fault == "")
      first_fault = $sformatf("%s at %0.3f ns", text, $realtime);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // SRAM CONTROL PINS

  // A control pin may change only in the time step of a rising edge of its own macro's clock pin.
  // Changes before the first such edge, from power-up and the first reset, are not judged.
  function automatic void judge_pin(string macro, realtime rise_time, ref int changes);
    if (rise_time < 0.0)
      return;
    changes++;
    if ($realtime != rise_time)
      fail($sformatf("%s control pin changed without a clock edge (last rising edge at %0.3f ns)", macro,
                     rise_time));
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_connection_pins
    realtime rise_time = -1.0;

    always @(posedge dut.u_core.u_connection_memory.g_macro[m].u_macro.u_macro.A_CLK)
      rise_time = $realtime;

    always @(dut.u_core.u_connection_memory.g_macro[m].u_macro.u_macro.A_MEN
             or dut.u_core.u_connection_memory.g_macro[m].u_macro.u_macro.A_WEN
             or dut.u_core.u_connection_memory.g_macro[m].u_macro.u_macro.A_REN
             or dut.u_core.u_connection_memory.g_macro[m].u_macro.u_macro.A_BIST_EN)
      judge_pin($sformatf("connection macro %0d", m), rise_time, connection_changes);
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank_pins
    realtime rise_time_a = -1.0;
    realtime rise_time_b = -1.0;

    always @(posedge dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.A_CLK)
      rise_time_a = $realtime;

    always @(posedge dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.B_CLK)
      rise_time_b = $realtime;

    always @(dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.A_MEN
             or dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.A_WEN
             or dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.A_REN
             or dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.A_BIST_EN)
      judge_pin($sformatf("data bank %0d port A", m), rise_time_a, bank_changes);

    always @(dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.B_MEN
             or dut.u_core.u_data_memory.g_bank[m].u_bank.u_macro.B_BIST_EN)
      judge_pin($sformatf("data bank %0d port B", m), rise_time_b, bank_changes);
  end

  // POWER-UP STATE

  // Connection macro 0 and data bank 0 power up in a state that only the reset term of the port gate
  // clears (pins away from their reset value, the MEN, read and BIST_EN registers low). The forces are
  // held past the first CLK edges, because the gate enable is unknown until the reset reaches the
  // requests, and its unknown edges would clear the registers on any RTL. Released between edges, the
  // registers keep these values until their gate next opens.
  initial begin
    force dut.u_core.u_connection_memory.g_macro[0].u_macro.men_q = 1'b0;
    force dut.u_core.u_connection_memory.g_macro[0].u_macro.wen_q = 1'b1;
    force dut.u_core.u_connection_memory.g_macro[0].u_macro.ren_q = 1'b1;
    force dut.u_core.u_connection_memory.g_macro[0].u_macro.read_q = 1'b0;
    force dut.u_core.u_connection_memory.g_macro[0].u_macro.bist_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.a_men_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.a_wen_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.a_ren_q = 1'b1;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.a_read_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.a_bist_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.b_men_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.b_read_q = 1'b0;
    force dut.u_core.u_data_memory.g_bank[0].u_bank.b_bist_q = 1'b0;
    #(RESET_LENGTH / 2 + CLK_HALF / 2);
    release dut.u_core.u_connection_memory.g_macro[0].u_macro.men_q;
    release dut.u_core.u_connection_memory.g_macro[0].u_macro.wen_q;
    release dut.u_core.u_connection_memory.g_macro[0].u_macro.ren_q;
    release dut.u_core.u_connection_memory.g_macro[0].u_macro.read_q;
    release dut.u_core.u_connection_memory.g_macro[0].u_macro.bist_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.a_men_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.a_wen_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.a_ren_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.a_read_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.a_bist_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.b_men_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.b_read_q;
    release dut.u_core.u_data_memory.g_bank[0].u_bank.b_bist_q;
  end

  int pin_registers;                      // control pin registers checked after the first reset

  function automatic void check_pin_register(string name, logic value, logic reset_value);
    pin_registers++;
    if (value !== reset_value)
      fail($sformatf("%s is %b after the first reset, %b expected", name, value, reset_value));
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_connection_reset
    initial begin
      @(posedge rst_n);
      check_pin_register($sformatf("connection macro %0d men_q", m), dut.u_core.u_connection_memory.g_macro[m].u_macro.men_q, 1'b0);
      check_pin_register($sformatf("connection macro %0d wen_q", m), dut.u_core.u_connection_memory.g_macro[m].u_macro.wen_q, 1'b0);
      check_pin_register($sformatf("connection macro %0d ren_q", m), dut.u_core.u_connection_memory.g_macro[m].u_macro.ren_q, 1'b0);
      check_pin_register($sformatf("connection macro %0d read_q", m), dut.u_core.u_connection_memory.g_macro[m].u_macro.read_q, 1'b0);
      check_pin_register($sformatf("connection macro %0d bist_q", m), dut.u_core.u_connection_memory.g_macro[m].u_macro.bist_q, 1'b0);
    end
  end

  // Port A's WEN input is tied high outside BIST, so a_wen_q loads 1 in reset
  for (genvar m = 0; m < 4; m++) begin : g_bank_reset
    initial begin
      @(posedge rst_n);
      check_pin_register($sformatf("data bank %0d a_men_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.a_men_q, 1'b0);
      check_pin_register($sformatf("data bank %0d a_wen_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.a_wen_q, 1'b1);
      check_pin_register($sformatf("data bank %0d a_ren_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.a_ren_q, 1'b0);
      check_pin_register($sformatf("data bank %0d a_read_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.a_read_q, 1'b0);
      check_pin_register($sformatf("data bank %0d a_bist_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.a_bist_q, 1'b0);
      check_pin_register($sformatf("data bank %0d b_men_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.b_men_q, 1'b0);
      check_pin_register($sformatf("data bank %0d b_read_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.b_read_q, 1'b0);
      check_pin_register($sformatf("data bank %0d b_bist_q", m), dut.u_core.u_data_memory.g_bank[m].u_bank.b_bist_q, 1'b0);
    end
  end

  // CONNECTION MACRO CONTENTS

  logic [63:0] saved_word [4][1024];

  function automatic logic [63:0] connection_word(int macro, int address);
    case (macro)
      0: return dut.u_core.u_connection_memory.g_macro[0].u_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_core.u_connection_memory.g_macro[1].u_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_core.u_connection_memory.g_macro[2].u_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_core.u_connection_memory.g_macro[3].u_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // A write on the macro pins of page 1 in this CLK cycle
  function automatic bit shadow_writing();
    return dut.u_core.u_connection_memory.g_macro[2].u_macro.u_macro.A_MEN
           && dut.u_core.u_connection_memory.g_macro[2].u_macro.u_macro.A_WEN
           || dut.u_core.u_connection_memory.g_macro[3].u_macro.u_macro.A_MEN
           && dut.u_core.u_connection_memory.g_macro[3].u_macro.u_macro.A_WEN;
  endfunction

  function automatic void save_words();
    for (int macro = 0; macro < 4; macro++)
      for (int address = 0; address < 1024; address++)
        saved_word[macro][address] = connection_word(macro, address);
  endfunction

  // Word of a fill at a macro address {slot[6:0], group}, macros 2 * page + slot[7]
  function automatic logic [63:0] fill_word(logic [15:0] data, logic [1:0] mode, int macro, int address);
    logic [63:0] word;
    logic [15:0] entry;
    int slot;
    int stream;
    slot = 128 * (macro & 1) + (address >> 3);
    for (int lane = 0; lane < 4; lane++) begin
      stream = 4 * (address & 7) + lane;
      entry = data;
      if (mode[0])
        entry[12:8] = entry[12:8] ^ 5'(stream);
      if (mode[1])
        entry[7:0] = entry[7:0] ^ 8'(slot);
      word[16 * lane +: 16] = entry;
    end
    return word;
  endfunction

  // Words left by a reset in a fill of `page`: each is whole from before or whole from the fill
  function automatic int check_fill_words(int page, logic [15:0] data, logic [1:0] mode);
    logic [63:0] word;
    int written;
    written = 0;
    for (int macro = 0; macro < 4; macro++)
      for (int address = 0; address < 1024; address++) begin
        word = connection_word(macro, address);
        words_checked++;
        if (word === saved_word[macro][address])
          continue;
        if (macro >> 1 == page && word === fill_word(data, mode, macro, address)) begin
          written++;
          continue;
        end
        fail($sformatf("connection macro %0d word %0d: %h, before %h", macro, address, word,
                       saved_word[macro][address]));
      end
    return written;
  endfunction

  // Entry (stream, slot) of page 1 is old or `value`, and every other word is as it was
  function automatic bit check_entry_word(int stream, int slot, logic [15:0] value);
    logic [63:0] word;
    logic [63:0] wanted;
    int macro;
    int address;
    macro = 2 + slot / 128;
    address = 8 * (slot % 128) + stream / 4;
    wanted = saved_word[macro][address];
    wanted[16 * (stream % 4) +: 16] = value;
    word = connection_word(macro, address);
    if (word !== saved_word[macro][address] && word !== wanted)
      fail($sformatf("entry %0d of slot %0d after a reset: word %h, before %h, written %h", stream, slot,
                     word, saved_word[macro][address], wanted));
    saved_word[macro][address] = word;
    void'(check_fill_words(-1, '0, '0));
    return word === wanted;
  endfunction

  // Page 0 word that the interrupted fill or CONN_DATA write may leave instead of the old one
  logic [63:0] allowed_word [2][1024];
  bit          allowed [2][1024];

  // A fill that left some page 0 word as it was could hide a lost or torn write
  function automatic bit fill_changes_page_zero(logic [15:0] candidate);
    for (int macro = 0; macro < 2; macro++)
      for (int address = 0; address < 1024; address++)
        if (fill_word(candidate, 2'b11, macro, address) === saved_word[macro][address])
          return 1'b0;
    return 1'b1;
  endfunction

  // Page 1 was active before the reset, so none of its words may change
  function automatic void check_skewed_words(string name, output int written, output int untouched);
    logic [63:0] word;
    logic [63:0] old_word;
    written = 0;
    untouched = 0;
    for (int macro = 0; macro < 4; macro++)
      for (int address = 0; address < 1024; address++) begin
        word = connection_word(macro, address);
        old_word = saved_word[macro][address];
        words_checked++;
        if (word === old_word) begin
          untouched += macro >= 2;
          continue;
        end
        if (macro >= 2)
          fail($sformatf("%s: connection macro %0d word %0d of page 1, active before the reset, is %h (before %h)",
                         name, macro, address, word, old_word));
        else if (!allowed[macro][address])
          fail($sformatf("%s: connection macro %0d word %0d is %h (before %h, no write was due to it)", name, macro,
                         address, word, old_word));
        else if (word !== allowed_word[macro][address])
          fail($sformatf("%s: connection macro %0d word %0d is %h, neither before (%h) nor written (%h)", name,
                         macro, address, word, old_word, allowed_word[macro][address]));
        else
          written++;
      end
  endfunction

  // SPI

  int sclk_rises;

  always @(posedge sclk)
    sclk_rises++;

  // Commands of {write, address, 8'h00, data}, mosi set on the falling edge before each sample
  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [31:0] command;
    command = {1'b1, address, 8'h00, value};
    @(negedge sclk);
    cs_n = 1'b0;
    for (int n = 0; n < 32; n++) begin
      mosi = command[31 - n];
      @(negedge sclk);
    end
    cs_n = 1'b1;
    repeat (2) @(negedge sclk);
  endtask

  task automatic enable_streams();
    spi_write(REG_RX_ENABLE_L, 16'hFFFF);
    spi_write(REG_RX_ENABLE_H, 16'hFFFF);
    spi_write(REG_TX_ENABLE_L, 16'hFFFF);
    spi_write(REG_TX_ENABLE_H, 16'hFFFF);
  endtask

  // RESET

  // rst_n falls in the middle of a CLK cycle, with a note of whether page 1 was being written
  task automatic reset_mid_cycle(output bit writing);
    @(posedge clk);
    #(CLK_HALF);
    writing = shadow_writing();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    resets++;
  endtask

  // SKEWED RESET

  logic held_fill_busy;
  logic held_active_page;
  logic held_register_write;

  // The flops in `flops` keep their value for SKEW after their own reset net falls, then clear.
  // The net is watched rather than the pin, so the skew also lands right where that reset falls
  // after a CLK edge. REQUEST_RESET names the net that resets the write request flops, register_write
  // of the SPI bridge among them, where it is not the register file's rst_n.
`ifndef REQUEST_RESET
  `define REQUEST_RESET dut.u_core.u_registers.rst_n
`endif

  task automatic skew_reset(int flops);
    @(negedge `REQUEST_RESET);
    held_fill_busy = dut.u_core.u_registers.fill_busy;
    held_active_page = dut.u_core.u_registers.active_page;
    held_register_write = dut.u_core.u_registers.register_write;
    if (flops & HOLD_FILL_BUSY)
      force dut.u_core.u_registers.fill_busy = held_fill_busy;
    if (flops & HOLD_ACTIVE_PAGE)
      force dut.u_core.u_registers.active_page = held_active_page;
    if (flops & HOLD_REGISTER_WRITE)
      force dut.u_core.u_registers.register_write = held_register_write;

    // A released variable keeps the forced value until its flop next loads, so the flops are
    // forced clear and let go only when the reset ends
    #(SKEW);
    if (flops & HOLD_FILL_BUSY)
      force dut.u_core.u_registers.fill_busy = 1'b0;
    if (flops & HOLD_ACTIVE_PAGE)
      force dut.u_core.u_registers.active_page = 1'b0;
    if (flops & HOLD_REGISTER_WRITE)
      force dut.u_core.u_registers.register_write = 1'b0;

    @(posedge `REQUEST_RESET);
    if (flops & HOLD_FILL_BUSY)
      release dut.u_core.u_registers.fill_busy;
    if (flops & HOLD_ACTIVE_PAGE)
      release dut.u_core.u_registers.active_page;
    if (flops & HOLD_REGISTER_WRITE)
      release dut.u_core.u_registers.register_write;
  endtask

  // Called at a falling CLK edge, rst_n falls `lead` before the next rising one
  task automatic reset_before_edge(int flops, realtime lead);
    fork
      if (flops != 0)
        skew_reset(flops);
    join_none
    #(CLK_HALF - lead);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    resets++;
  endtask

  task automatic swap_to_page_one();
    spi_write(REG_CONTROL, CONTROL_SWAP);
    for (int edge_count = 0; edge_count < 2 * FRAME_EDGES && dut.u_core.u_registers.active_page !== 1'b1;
         edge_count++)
      @(negedge c16i);
    if (dut.u_core.u_registers.active_page !== 1'b1)
      fail("swap to page 1 not applied within two frames");
  endtask

  // Reset in a fill of page 0, with page 1 active
  task automatic skewed_fill_run(string name, int flops, realtime lead);
    logic [15:0] fill_data;
    int written;
    int untouched;
    swap_to_page_one();
    save_words();
    do
      fill_data = 16'($urandom);
    while (!fill_changes_page_zero(fill_data));
    for (int macro = 0; macro < 2; macro++)
      for (int address = 0; address < 1024; address++) begin
        allowed[macro][address] = 1'b1;
        allowed_word[macro][address] = fill_word(fill_data, 2'b11, macro, address);
      end

    spi_write(REG_FILL_DATA, fill_data);
    spi_write(REG_FILL_MODE, 16'h0003);
    spi_write(REG_CONTROL, CONTROL_FILL_START);
    for (int cycle = 0; cycle < 2 * FILL_WORDS && dut.u_core.u_registers.fill_count != 11'(FILL_STOP); cycle++)
      @(negedge clk);
    if (dut.u_core.u_registers.fill_count != 11'(FILL_STOP))
      fail($sformatf("%s: fill did not reach word %0d", name, FILL_STOP));
    reset_before_edge(flops, lead);
    #(2000.0);
    enable_streams();

    if ((flops & HOLD_FILL_BUSY) && held_fill_busy !== 1'b1)
      fail($sformatf("%s: fill_busy already clear when its reset net fell", name));
    if ((flops & HOLD_ACTIVE_PAGE) && held_active_page !== 1'b1)
      fail($sformatf("%s: active_page already clear when its reset net fell", name));
    check_skewed_words(name, written, untouched);
    $display("skewed reset, %s: %0d of %0d fill words written, %0d of %0d page 1 words untouched", name,
             written, FILL_WORDS, untouched, FILL_WORDS);
    if (written == 0 || written == FILL_WORDS)
      fail($sformatf("%s: reset missed the fill", name));
    skewed_runs++;
    skewed_written += written;
  endtask

  // Reset in a CONN_DATA write to page 0, with page 1 active, at the edge that takes the write
  task automatic skewed_conn_data_run(string name, int flops, realtime lead);
    int stream;
    int slot;
    int macro;
    int address;
    logic [15:0] value;
    int written;
    int untouched;
    swap_to_page_one();
    save_words();
    allowed = '{default: '0};
    stream = $urandom_range(0, 31);
    slot = $urandom_range(0, SLOTS - 1);
    macro = slot / 128;
    address = 8 * (slot % 128) + stream / 4;

    // Differs from the old entry and from entry 0 of slot 0 on page 1, where a torn write would go
    do
      value = 16'($urandom);
    while (value === saved_word[macro][address][16 * (stream % 4) +: 16] || value === saved_word[2][0][15:0]);
    allowed[macro][address] = 1'b1;
    allowed_word[macro][address] = saved_word[macro][address];
    allowed_word[macro][address][16 * (stream % 4) +: 16] = value;

    spi_write(REG_CONN_ADDR, 16'(stream * SLOTS + slot));
    fork
      spi_write(REG_CONN_DATA, value);
      begin
        wait (dut.u_core.u_registers.register_write === 1'b1
              && dut.u_core.u_registers.register_address === REG_CONN_DATA);
        @(negedge clk);
        reset_before_edge(flops, lead);
      end
    join
    #(2000.0);
    enable_streams();

    check_skewed_words(name, written, untouched);
    $display("skewed reset, %s: entry %0d of slot %0d %s, %0d of %0d page 1 words untouched", name, stream, slot,
             written != 0 ? "written" : "kept", untouched, FILL_WORDS);
    skewed_runs++;
    skewed_written += written;
  endtask

  // SEQUENCE

  logic [15:0] data;
  logic [15:0] value;
  int written;
  int stream;
  int slot;
  bit writing;
  int entries_new;

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(2000.0);

    // both pages filled, so that every word has a known old value
    for (int page = 0; page < 2; page++) begin
      spi_write(REG_FILL_DATA, 16'($urandom));
      spi_write(REG_FILL_MODE, 16'h0003);
      spi_write(REG_CONTROL, CONTROL_FILL_START);
      #(FILL_WORDS * 2 * CLK_HALF + 2000.0);
      if (page == 0)
        spi_write(REG_CONTROL, CONTROL_SWAP);
      wait (c16i_count % FRAME_EDGES == 100);
    end
    enable_streams();

    // page 0 active again after a reset, and no word changed by it
    save_words();
    reset_mid_cycle(writing);
    #(2000.0);
    enable_streams();
    void'(check_fill_words(-1, '0, '0));

    // reset in a fill of page 1, the shadow page after reset
    save_words();
    data = 16'($urandom);
    spi_write(REG_FILL_DATA, data);
    spi_write(REG_FILL_MODE, 16'h0003);
    spi_write(REG_CONTROL, CONTROL_FILL_START);
    #($urandom_range(1000, 19000));
    reset_mid_cycle(writing);
    #(2000.0);
    enable_streams();
    written = check_fill_words(1, data, 2'b11);
    write_hits += writing;
    $display("reset in a fill: %0d of %0d words written", written, FILL_WORDS);
    if (!writing || written == 0 || written == FILL_WORDS)
      fail("reset missed the fill");

    // at each CLK offset after the last SCLK edge of a CONN_DATA write
    save_words();
    entries_new = 0;
    for (int cycle = 0; cycle < OFFSETS; cycle++) begin
      stream = $urandom_range(0, 31);
      slot = $urandom_range(0, SLOTS - 1);
      value = 16'($urandom);
      spi_write(REG_CONN_ADDR, 16'(stream * SLOTS + slot));
      fork
        spi_write(REG_CONN_DATA, value);
        begin
          @(posedge cs_n);
          repeat (cycle) @(posedge clk);
          reset_mid_cycle(writing);
        end
      join
      #(2000.0);
      enable_streams();
      if (writing)
        $display("reset %0d CLK cycles after cs_n rose held a write on the pins", cycle);
      write_hits += writing;
      entries_new += check_entry_word(stream, slot, value);
    end
    $display("reset in a CONN_DATA write: %0d of %0d resets fell in the write cycle, %0d entries new",
             write_hits - 1, OFFSETS, entries_new);
    if (write_hits < 2)
      fail("no reset fell in a CONN_DATA write");

    // reset while every stream runs, then one more frame
    wait (c16i_count % FRAME_EDGES == 100);
    wait (c16i_count % FRAME_EDGES == 1000);
    save_words();
    reset_mid_cycle(writing);
    #(2000.0);
    enable_streams();
    void'(check_fill_words(-1, '0, '0));
    wait (c16i_count % FRAME_EDGES == 100);
    wait (c16i_count % FRAME_EDGES == 1000);

    // reset reaching a request flop late, and its controls
    skewed_fill_run("no skew", 0, 0.1);
    skewed_fill_run("fill_busy late, rst_n 0.4 ns ahead", HOLD_FILL_BUSY, 0.4);
    skewed_fill_run("fill_busy late", HOLD_FILL_BUSY, 0.1);
    skewed_fill_run("fill_busy and active_page late", HOLD_FILL_BUSY | HOLD_ACTIVE_PAGE, 0.1);
    skewed_conn_data_run("register_write late in CONN_DATA", HOLD_REGISTER_WRITE, 0.1);

    if (first_fault == "")
      $display("sram pins: PASS, %0d connection and %0d data bank control pin changes, %0d control pin registers at their reset value after power-up, %0d resets (%0d in a write cycle, %0d skewed with %0d words written), %0d words checked",
               connection_changes, bank_changes, pin_registers, resets, write_hits, skewed_runs, skewed_written,
               words_checked);
    else
      $display("sram pins: FAIL, %s", first_fault);
    $finish;
  end

endmodule
