// Register timing probe, bound into the testbench: three timings that the interface document gives.
//
// * STREAMS_ACTIVE: c16i_busy falls only at C16I edge 25, or at edge 9 or 17 after an FPI moved the
//   applying edge, and the STATUS bit then clears within 3 CLK cycles of that C16I pin edge.
// * A read's register value is taken 3 to 5 CLK cycles after SCLK edge 7 of the read command.
// * BIST_RESULT reads 0 while BIST_BUSY is set.
//
// Falls in a reset of their domain and anything in test_mode (scan shift) are not judged. The limits are plusargs so that the check can be
// seen to fail: +probe_status_ns (30), +probe_read_min_ns (30), +probe_read_max_ns (50).
`timescale 1ns/1ps

module register_timing_probe;

  localparam logic [6:0] AddrBistResult = 7'h03;

  real status_limit;
  real read_min;
  real read_max;

  initial begin
    if (!$value$plusargs("probe_status_ns=%f", status_limit)) status_limit = 30.0;
    if (!$value$plusargs("probe_read_min_ns=%f", read_min)) read_min = 30.0;
    if (!$value$plusargs("probe_read_max_ns=%f", read_max)) read_max = 50.0;
  end

  int  violations = 0;
  int  busy_falls = 0;
  int  status_clears = 0;
  int  reads = 0;
  int  busy_reads = 0;
  real read_first = 1.0e9;
  real read_last = 0.0;
  real status_worst = 0.0;

  task automatic violation(input string what);
    violations++;
    if (violations <= 10)
      $display("timing probe: %0t: %s", $realtime, what);
  endtask

  // STREAMS_ACTIVE

  real t_c16i_edge;
  int  c16i_edge_number;
  real t_busy_fall = -1.0;

  always @(posedge brookite_tb.dut.u_core.c16i) begin
    t_c16i_edge = $realtime;
    c16i_edge_number = brookite_tb.dut.u_core.u_frame_timer.edge_count;
  end

  always @(negedge brookite_tb.dut.u_core.u_frame_timer.c16i_busy) begin
    if (brookite_tb.dut.u_core.test_mode) begin
      t_busy_fall = -1.0;
    end else if (!brookite_tb.dut.u_core.rst_n_c16i) begin
      t_busy_fall = $realtime;
    end else begin
      busy_falls++;
      t_busy_fall = t_c16i_edge;
      if ($realtime != t_c16i_edge)
        violation("c16i_busy fell between C16I edges");
      if (c16i_edge_number != 25 && c16i_edge_number != 9 && c16i_edge_number != 17)
        violation($sformatf("c16i_busy fell at edge %0d", c16i_edge_number));
    end
  end

  always @(negedge brookite_tb.dut.u_core.u_registers.status[7]) begin
    if (brookite_tb.dut.u_core.rst_n_clk && !brookite_tb.dut.u_core.test_mode) begin
      real lag;
      lag = $realtime - t_busy_fall;
      status_clears++;
      if (t_busy_fall < 0.0 || lag > status_limit)
        violation($sformatf("STREAMS_ACTIVE cleared %0.3f ns after the C16I edge of the busy fall", lag));
      if (lag > status_worst)
        status_worst = lag;
    end
  end

  // READS

  real t_edge7 = -1.0;

  always @(posedge brookite_tb.dut.u_core.sclk) begin
    if (brookite_tb.dut.u_core.test_mode)
      t_edge7 = -1.0;
    else if (!brookite_tb.dut.u_core.cs_n && brookite_tb.dut.u_core.u_spi_slave.bit_count == 5'd7)
      t_edge7 = $realtime;
  end

  always @(posedge brookite_tb.dut.u_core.u_spi_bridge.storage_clk) begin
    if (brookite_tb.dut.u_core.rst_n_clk && !brookite_tb.dut.u_core.test_mode
        && brookite_tb.dut.u_core.u_spi_bridge.register_read) begin
      real lag;
      logic [15:0] status;
      lag = $realtime - t_edge7;
      reads++;
      if (t_edge7 < 0.0 || lag < read_min || lag > read_max)
        violation($sformatf("read value taken %0.3f ns after edge 7", lag));
      if (lag < read_first)
        read_first = lag;
      if (lag > read_last)
        read_last = lag;
      status = brookite_tb.dut.u_core.u_registers.status;
      if (status[3] && brookite_tb.dut.u_core.u_spi_bridge.register_address == AddrBistResult) begin
        busy_reads++;
        if (brookite_tb.dut.u_core.u_spi_bridge.register_read_data != 16'h0000)
          violation($sformatf("BIST_RESULT reads %h while BIST_BUSY is set",
                              brookite_tb.dut.u_core.u_spi_bridge.register_read_data));
      end
    end
  end

  final begin
    $display("timing probe: %s, %0d violations; %0d busy falls, %0d STREAMS_ACTIVE clears (worst %0.3f ns); %0d reads taken %0.3f to %0.3f ns after edge 7; %0d BIST_RESULT reads while busy",
             violations == 0 ? "PASS" : "FAIL", violations, busy_falls, status_clears, status_worst, reads,
             read_first, read_last, busy_reads);
  end

endmodule

bind brookite_tb register_timing_probe u_register_timing_probe ();
