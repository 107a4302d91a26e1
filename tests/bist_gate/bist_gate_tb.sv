// Memory BIST on the routed netlist, started and read back over SPI at the pads.
`timescale 1ns/1ps

module bist_gate_tb #(
  parameter int StuckMacro = -1,         // none
  parameter int StuckAddress = 517,
  parameter int StuckBit = 9,
  parameter bit StuckValue = 1'b0,
  parameter int IdValue = 'h7510         // release 1.2; the revision reads 'h7511
);

  localparam logic [6:0] RegId = 7'h00;
  localparam logic [6:0] RegControl = 7'h01;
  localparam logic [6:0] RegStatus = 7'h02;
  localparam logic [6:0] RegBistResult = 7'h03;
  localparam logic [6:0] RegBistConfig = 7'h04;

  localparam logic [15:0] ControlBistStart = 16'h0002;

  localparam int StatusBistBusy = 3;
  localparam int StatusBistDone = 4;
  localparam int StatusBistRefused = 5;

  localparam int BistCycles = 12295;       // accepted start to BIST_DONE
  localparam int BistLimit = 100000;       // CLK cycles allowed to software
  localparam real C16iPeriod = 61.035;     // 16.384 MHz
  localparam real SclkPeriod = 50.0;       // 20 MHz
  localparam int ClocksStart = 20;         // CLK periods in reset before the clocks run
  localparam int ResetCycles = 100;        // CLK periods in reset with the clocks running

  // CLOCKS

  // The three clocks come from one time base. C16I rises and SCLK rises half a CLK period or a
  // little more after a CLK edge, so data that crosses into CLK never changes inside a setup and
  // hold window. The design treats the clocks as asynchronous, but under timing checks a drifting
  // phase would sooner or later make a synchronizer's first flop unknown. For the same reason C16I
  // and SCLK are rounded up to whole CLK periods (70 ns and 50 ns at 100 MHz), which only adds
  // slack on their paths.
  function automatic real period_from_plusargs();
    real value = 10.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real period = period_from_plusargs();
  real c16i_period = period * $ceil(C16iPeriod / period);
  real sclk_period = period * $ceil(SclkPeriod / period);
  real sclk_offset = 0.6 * period;

  logic        clk = 1'b0;
  logic        c16i = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        ode = 1'b1;
  logic        fpi = 1'b0;
  logic        mfi = 1'b0;
  logic        cs_n = 1'b1;
  logic        mosi = 1'b0;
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

  // The clocks start once the reset values have settled, so that the first edges meet no
  // input still on its way from unknown.
  initial begin
    #(ClocksStart * period);
    forever begin
      clk = 1'b1;
      #(period / 2) clk = 1'b0;
      #(period / 2);
    end
  end

  initial begin
    #((ClocksStart + 0.5) * period);
    forever begin
      c16i = 1'b1;
      #(c16i_period / 2) c16i = 1'b0;
      #(c16i_period / 2);
    end
  end

  // ERRORS

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("bist gate: ERROR at %0t: %s", $realtime, what);
  endtask

  // STUCK BIT

  // A stuck cell is held in the kit's behavioural array of one macro. Holding one bit of a
  // memory word is outside the language standard, and the simulator accepts it with a warning.
  task automatic plant_stuck_bit();
    case (StuckMacro)
      0: force dut.\u_core.u_data_memory.g_bank[0].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[StuckAddress][StuckBit] = StuckValue;
      1: force dut.\u_core.u_data_memory.g_bank[1].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[StuckAddress][StuckBit] = StuckValue;
      2: force dut.\u_core.u_data_memory.g_bank[2].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[StuckAddress][StuckBit] = StuckValue;
      3: force dut.\u_core.u_data_memory.g_bank[3].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[StuckAddress][StuckBit] = StuckValue;
      4: force dut.\u_core.u_connection_memory.g_macro[0].u_macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[StuckAddress][StuckBit] = StuckValue;
      5: force dut.\u_core.u_connection_memory.g_macro[1].u_macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[StuckAddress][StuckBit] = StuckValue;
      6: force dut.\u_core.u_connection_memory.g_macro[2].u_macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[StuckAddress][StuckBit] = StuckValue;
      7: force dut.\u_core.u_connection_memory.g_macro[3].u_macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[StuckAddress][StuckBit] = StuckValue;
      default: $fatal(1, "bist gate: no macro %0d", StuckMacro);
    endcase
    $display("bist gate: macro %0d holds bit %0d of word %0d at %b", StuckMacro, StuckBit, StuckAddress, StuckValue);
  endtask

  // SPI MASTER

  // Mode 0, one command per transfer. MOSI and cs_n change 20 ns after a rising edge, the
  // latest that the interface allows, and MISO is read 22 ns before the rising edge that samples
  // it, the earliest at which the chip must have it valid.
  realtime edge7_time;
  realtime edge31_time;

  task automatic spi_command(input bit write, input logic [6:0] address, input logic [15:0] data,
                             output logic [15:0] read_data);
    logic [31:0] word;
    logic [31:0] received;
    realtime rise;

    word = {write, address, 8'h00, data};
    @(posedge clk);
    #(sclk_offset);
    cs_n = 1'b0;
    mosi = word[31];
    #(sclk_period - 22.0);
    received[31] = miso;
    #(22.0);
    for (int n = 0; n < 32; n++) begin
      rise = $realtime;
      sclk = 1'b1;
      if (n == 7)
        edge7_time = rise;
      if (n == 31)
        edge31_time = rise;
      #(20.0);
      if (n < 31)
        mosi = word[30 - n];
      #(sclk_period / 2 - 20.0);
      sclk = 1'b0;
      #(rise + sclk_period - 22.0 - $realtime);
      if (n < 31)
        received[30 - n] = miso;
      #(22.0);
    end

    // cs_n rises one SCLK period after the last rising edge and stays high for two
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * sclk_period);

    if ($isunknown(received))
      fail($sformatf("MISO %b in the command to 0x%02h", received, address));
    if (received[31:16] !== 16'h0000 || (write && received[15:0] !== 16'h0000))
      fail($sformatf("MISO %b outside the data field of the command to 0x%02h", received, address));
    read_data = received[15:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_command(1'b1, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_command(1'b0, address, 16'h0000, data);
  endtask

  // START AND DONE INSIDE THE CORE

  // The exact count is taken from the register file's start pulse and the BIST's done flop,
  // which keep their names through synthesis. The pins alone resolve it only to one SPI read.
  realtime accept_time = -1;
  realtime done_time = -1;

  always @(posedge dut.\u_core.u_registers.bist_start ) begin
    if (accept_time < 0)
      accept_time = $realtime;
  end

  always @(posedge dut.\u_core.u_mbist.done ) begin
    if (done_time < 0)
      done_time = $realtime;
  end

  // STREAM PADS

  // No stream is enabled, so every stream pad stays in high impedance once reset is released.
  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching && sto !== 32'hzzzzzzzz)
      fail($sformatf("sto %b while no stream is enabled", sto));
  end

  // SEQUENCE

  logic [15:0] value;
  logic [7:0] expected;
  realtime start_time;
  realtime last_busy;
  realtime first_done;
  int core_cycles;
  int reads;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    expected = 8'hFF;
    if (StuckMacro >= 0) begin
      expected[StuckMacro] = 1'b0;
      plant_stuck_bit();
    end

    // Reset with both free clocks running, released a quarter period after a CLK edge
    #((ClocksStart + ResetCycles + 0.25) * period);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    watching = 1'b1;

    spi_read(RegId, value);
    if (value !== IdValue)
      fail($sformatf("ID 0x%04h, expected 0x%04h", value, IdValue));
    spi_read(RegStatus, value);
    if (value !== 16'h0000)
      fail($sformatf("STATUS 0x%04h after reset", value));

    // Start with the fail path off
    spi_write(RegBistConfig, 16'h0000);
    spi_write(RegControl, ControlBistStart);
    start_time = edge31_time;

    spi_read(RegStatus, value);
    if (value[StatusBistRefused] !== 1'b0)
      fail($sformatf("BIST_START refused, STATUS 0x%04h", value));
    if (value[StatusBistBusy] !== 1'b1 || value[StatusBistDone] !== 1'b0)
      fail($sformatf("STATUS 0x%04h after BIST_START, expected busy", value));
    last_busy = edge7_time;
    spi_read(RegBistResult, value);
    if (value !== 16'h0000)
      fail($sformatf("BIST_RESULT 0x%04h during the run, expected 0x0000", value));

    // Poll as software would, up to the interface's limit
    reads = 0;
    first_done = -1;
    while (first_done < 0 && $realtime - start_time < BistLimit * period) begin
      spi_read(RegStatus, value);
      reads++;
      if ($isunknown(value)) begin
        fail($sformatf("STATUS %b while polling", value));
        break;
      end else if (value[StatusBistDone]) begin
        first_done = edge7_time;
        if (value[StatusBistBusy])
          fail($sformatf("STATUS 0x%04h: busy and done together", value));
      end else begin
        last_busy = edge7_time;
        if (!value[StatusBistBusy])
          fail($sformatf("STATUS 0x%04h while polling: neither busy nor done", value));
      end
    end
    if (first_done < 0)
      fail("no STATUS read showed BIST_DONE");

    spi_read(RegBistResult, value);
    $display("bist gate: BIST_RESULT 0x%04h, expected 0x%04h", value, {8'h00, expected});
    if (value !== {8'h00, expected})
      fail("BIST_RESULT differs");
    spi_read(RegStatus, value);
    if (value !== 16'h0010)
      fail($sformatf("STATUS 0x%04h after the run, expected 0x0010 (done alone)", value));

    // Cycle counts
    if (accept_time < 0 || done_time < 0) begin
      fail("the core's start or done was never seen");
      core_cycles = -1;
    end else begin
      core_cycles = $rtoi((done_time - accept_time) / period + 0.5);
    end
    $display("bist gate: start accepted to BIST_DONE %0d CLK cycles (%0d expected)", core_cycles, BistCycles);
    if (core_cycles != BistCycles)
      fail("BIST run length differs");
    if (first_done >= 0)
      $display("bist gate: over SPI, busy at %0d and done at %0d CLK cycles after the start command, %0d polls",
               $rtoi((last_busy - start_time) / period), $rtoi((first_done - start_time) / period), reads);

    if (errors == 0) begin
      $display("bist gate: PASS, %0d CLK cycles, BIST_RESULT 0x%02h", core_cycles, expected);
      $finish;
    end
    $display("bist gate: FAIL, %0d %s", errors, errors == 1 ? "error" : "errors");
    $fatal(1, "bist gate: failed");
  end

  // Polling stops at the limit, so this ends only a run that hangs.
  initial begin
    #((BistLimit + 20000) * period);
    $display("bist gate: FAIL, time-out at %0t", $realtime);
    $fatal(1, "bist gate: time-out");
  end

endmodule
