// Shift test: a pseudo-random pattern goes through every scan chain from sti to sto.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Margin = 64;
  localparam int MaxLength = 8192;
  localparam real HalfPeriod = 25.0;  // 20 MHz, as the tester drives shift

  // DEVICE
  logic        clk = 1'b0;
  logic        c16i = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        ode = 1'b0;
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

  // CHAIN LENGTHS
  // Taken from the stitcher's chain report: chain, domain, length, first and last flop.
  int    length [Chains];
  string domain [Chains];

  task automatic read_report(input string path);
    int    file;
    int    chain;
    int    count;
    int    fields;
    string name;
    string first;
    string last;
    string header;
    bit    seen [Chains];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the chain report %s", path);
    end
    void'($fgets(header, file));
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %s %s\n", chain, name, count, first, last);
      if (fields != 5) begin
        break;
      end
      if (chain < 0 || chain >= Chains || seen[chain] || count < 1 || count > MaxLength) begin
        $fatal(1, "scan shift: bad row for chain %0d in %s", chain, path);
      end
      seen[chain] = 1'b1;
      length[chain] = count;
      domain[chain] = name;
    end
    $fclose(file);
    foreach (seen[k]) begin
      if (!seen[k]) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", k, path);
      end
    end
  endtask

  // PATTERN
  // One 31-bit LFSR per chain, each with its own seed, so that chains that are
  // swapped or joined show as errors too.
  logic pattern  [Chains][2 * MaxLength + Margin];
  logic observed [Chains][2 * MaxLength + Margin];

  task automatic make_patterns();
    logic [30:0] state;
    for (int k = 0; k < Chains; k++) begin
      state = 31'h1234567 ^ (31'h2545f491 * (k + 1));
      for (int i = 0; i < 2 * MaxLength + Margin; i++) begin
        pattern[k][i] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the shift edge.
  int cycles;
  int failures;

  initial begin
    string report_path;

    if (!$value$plusargs("chain_report=%s", report_path)) begin
      $fatal(1, "scan shift: give +chain_report=FILE");
    end
    read_report(report_path);
    make_patterns();

    cycles = 0;
    foreach (length[k]) begin
      cycles = (2 * length[k] + Margin > cycles) ? 2 * length[k] + Margin : cycles;
    end

    for (int k = 0; k < Chains; k++) begin
      sti[k] = pattern[k][0];
    end
    #(HalfPeriod);
    for (int n = 1; n <= cycles; n++) begin
      {clk, c16i, sclk} = 3'b111;
      #(HalfPeriod);
      {clk, c16i, sclk} = 3'b000;
      for (int k = 0; k < Chains; k++) begin
        observed[k][n] = sto[k];
        sti[k] = (n < length[k] + Margin) ? pattern[k][n] : 1'b0;
      end
      #(HalfPeriod);
    end

    // After shift edge n the last flop of a chain of length L holds bit n - L.
    failures = 0;
    for (int k = 0; k < Chains; k++) begin
      int errors;
      int first_error;
      errors = 0;
      first_error = -1;
      for (int i = 0; i < length[k] + Margin; i++) begin
        if (observed[k][length[k] + i] !== pattern[k][i]) begin
          errors++;
          if (first_error < 0) begin
            first_error = i;
          end
        end
      end
      if (errors == 0) begin
        $display("scan shift: chain %0d (%s, %0d flops): %0d bits arrived unchanged",
                 k, domain[k], length[k], length[k] + Margin);
      end else begin
        failures++;
        $display("scan shift: chain %0d (%s, %0d flops): %0d of %0d bits wrong, first at bit %0d, delay seen %0d",
                 k, domain[k], length[k], errors, length[k] + Margin, first_error, seen_delay(k));
      end
    end

    if (failures > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains broken", failures, Chains);
    end else begin
      $display("scan shift: PASS, %0d chains", Chains);
    end
    $finish;
  end

  // Shift count at which the pattern shows at sto, or -1
  function automatic int seen_delay(input int k);
    for (int delay = 0; delay <= length[k] + Margin; delay++) begin
      bit match;
      match = 1'b1;
      for (int i = 0; i < Margin; i++) begin
        if (observed[k][delay + i] !== pattern[k][i]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

endmodule
