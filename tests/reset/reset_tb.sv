// Four-state reset test: control outputs resolve after a minimum-length reset from an unknown state.
`timescale 1ns/1ps

module reset_tb;

  localparam real ClkHalf = 5.0;         // 100 MHz
  localparam real C16iHalf = 30.5176;    // 16.384 MHz
  localparam int  ResetNs = 300;         // minimum rst_n low time

  // DEVICE
  logic        clk = 1'b0;
  logic        c16i = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_n;                  // unknown until the sequence drives it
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

  always #(ClkHalf) clk = ~clk;

  // C16I runs from the start, or with +c16i_stop=low or high it is held at that level through the
  // reset and starts +c16i_start_ns after time 0, as when a chip leaves reset before the backplane
  // clock comes.
  string c16i_stop;
  int    c16i_start_ns;

  initial begin
    if (!$value$plusargs("c16i_stop=%s", c16i_stop)) begin
      c16i_stop = "none";
    end
    if (!$value$plusargs("c16i_start_ns=%d", c16i_start_ns)) begin
      c16i_start_ns = 0;
    end
    if (c16i_stop == "high") begin
      c16i = 1'b1;
    end else if (c16i_stop != "low" && c16i_stop != "none") begin
      $fatal(1, "reset: +c16i_stop=%s is not none, low or high", c16i_stop);
    end
    if (c16i_stop != "none") begin
      #(c16i_start_ns);
    end
    forever #(C16iHalf) c16i = ~c16i;
  end

  // OUTPUT CHECKS
  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;
  bit fpo_seen_high = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("reset: %0d ns: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      for (int k = 0; k < 32; k++) begin
        if (sto[k] !== 1'bz) begin
          fail($sformatf("sto[%0d] is %b, expected high impedance", k, sto[k]));
        end
      end
      if (miso !== 1'bz) begin
        fail($sformatf("miso is %b with cs_n high", miso));
      end
      if (ode === 1'b1 && fpo !== 1'b0 && fpo !== 1'b1) begin
        fail($sformatf("fpo is %b", fpo));
      end
      if (ode === 1'b0 && (fpo !== 1'bz || c16o !== 1'bz)) begin
        fail($sformatf("fpo %b and c16o %b with ode low", fpo, c16o));
      end
      if (fpo === 1'b1) begin
        fpo_seen_high = 1'b1;
      end
    end
  end

  // Forwarded clock, read 1 ns after each C16I edge
  always @(c16i) begin
    #1;
    if (checking && ode === 1'b1 && c16o !== c16i) begin
      fail($sformatf("c16o is %b while c16i is %b", c16o, c16i));
    end
  end

  // SEQUENCE
  int reset_ns;

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = ResetNs;
    end

    // Every register starts unknown, and CLK runs through the reset
    #1;
    if (reset_ns > 0) begin
      rst_n = 1'b0;
      #(reset_ns);
    end
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset: rst_n low for %0d ns, checks from %0d ns, C16I stopped: %s, starting at %0d ns",
             reset_ns, $time, c16i_stop, c16i_stop == "none" ? 0 : c16i_start_ns);

    // A frame pulse, so that FPO is driven high once
    @(negedge c16i);
    repeat (3) @(negedge c16i);
    fpi = 1'b1;
    mfi = 1'b1;
    @(negedge c16i);
    fpi = 1'b0;
    mfi = 1'b0;
    repeat (40) @(negedge c16i);

    // Output drive enable low turns every timed output off at once
    ode = 1'b0;
    #100;
    ode = 1'b1;
    repeat (10) @(negedge c16i);

    if (!fpo_seen_high) begin
      fail("fpo never went high after the frame pulse");
    end
    if (errors > 0) begin
      $error("reset: FAIL, %0d errors in %0d checks", errors, checks);
    end else begin
      $display("reset: PASS, %0d checks", checks);
    end
    $finish;
  end

endmodule
