`timescale 1ns / 1ps

module fifo_pointer_tb #(
  parameter int DEPTH = 4
);

  localparam int STATES = 2 * DEPTH;
  localparam int WRITE = 0;
  localparam int READ = 1;

  // CLOCKS AND RESETS

  // Write clock fast in the first phases, read clock fast in the last
  bit   fast_writer;
  bit   active;  // both resets released
  logic clk;
  logic c16i_root;
  logic read_valid;
  logic rst_n_clk;
  logic rst_n_c16i;
  logic test_mode;  // holds the write pointer's clock gate open

  always begin
    if (fast_writer) begin
      #5.0;
    end else begin
      #18.65;
    end
    clk = ~clk;
  end

  always begin
    if (fast_writer) begin
      #30.5175;
    end else begin
      #3.05;
    end
    c16i_root = ~c16i_root;
  end

  // DUT

  logic       advance_write;
  logic       advance_read;
  logic [2:0] write_index;
  logic [2:0] read_index;

  fifo_pointer #(
    .DEPTH (DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n_clk     (rst_n_clk),
    .test_mode     (test_mode),
    .advance_write (advance_write),
    .write_index   (write_index),
    .c16i          (c16i_root),
    .c16i_root     (c16i_root),
    .rst_n_c16i    (rst_n_c16i),
    .advance_read  (advance_read),
    .read_index    (read_index),
    .read_valid    (read_valid)
  );

  // REFERENCE

  int errors;
  int write_taken;  // advances taken by the pointer flops
  int read_taken;
  bit checking;

  logic [DEPTH-1:0] states [2][STATES];
  logic [DEPTH-1:0] last_pointer [2];
  int               last_taken [2];
  bit               started [2];

  function automatic string side_name(int side);
    return (side == WRITE) ? "write" : "read";
  endfunction

  // Johnson code to entry index, written independently of the design's own decoder
  function automatic int index_ref(logic [DEPTH-1:0] pointer);
    int ones;
    ones = $countones(pointer);
    return pointer[DEPTH-1] ? (DEPTH - ones) % DEPTH : ones;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("DEPTH=%0d: %s", DEPTH, message);
  endtask

  always @(posedge clk) begin
    if (active && advance_write) begin
      write_taken <= write_taken + 1;
    end
  end

  always @(posedge c16i_root) begin
    if (active && advance_read) begin
      read_taken <= read_taken + 1;
    end
  end

  // SEQUENCE CHECK

  // Sampled on the pointer's own falling edge, when at most one step has been taken since the last sample
  task automatic check_pointer(int side, logic [DEPTH-1:0] pointer, logic [2:0] index, int taken);
    int step;
    step = taken % STATES;
    if (!started[side]) begin
      started[side] = 1'b1;
      if (taken != 0) begin
        fail($sformatf("%s pointer advanced before the first sample", side_name(side)));
      end
    end else if (taken == last_taken[side]) begin
      if (pointer != last_pointer[side]) begin
        fail($sformatf("%s pointer changed without an advance", side_name(side)));
      end
    end else if ($countones(pointer ^ last_pointer[side]) != 1) begin
      fail($sformatf("%s pointer changed %0d bits in one step (%b to %b)", side_name(side),
                     $countones(pointer ^ last_pointer[side]), last_pointer[side], pointer));
    end

    if (taken < STATES) begin
      for (int i = 0; i < step; i++) begin
        if (states[side][i] == pointer) begin
          fail($sformatf("%s pointer state %b repeats after %0d steps", side_name(side), pointer, step - i));
        end
      end
      states[side][step] = pointer;
    end else if (states[side][step] != pointer) begin
      fail($sformatf("%s pointer is %b after %0d steps, expected %b from the first lap", side_name(side),
                     pointer, taken, states[side][step]));
    end

    if (int'(index) != step % DEPTH) begin
      fail($sformatf("%s index %0d after %0d steps", side_name(side), index, taken));
    end
    if (index_ref(pointer) != step % DEPTH) begin
      fail($sformatf("%s pointer %b does not decode to index %0d", side_name(side), pointer, step % DEPTH));
    end
    last_pointer[side] = pointer;
    last_taken[side] = taken;
  endtask

  // SYNCHRONIZED COPIES

  // A copy must equal the source pointer at a recent step and decode to that step's index
  task automatic check_copy(int side, logic [DEPTH-1:0] copy, logic [DEPTH-1:0] current, int oldest, int newest);
    logic [DEPTH-1:0] state;
    bit found;
    found = 1'b0;
    for (int w = newest; w >= oldest && w >= 0; w--) begin
      state = (w == newest) ? current : states[side][w % STATES];
      if (!found && state == copy) begin
        found = 1'b1;
        if (index_ref(copy) != w % DEPTH) begin
          fail($sformatf("synchronized %s pointer %b decodes to %0d, expected %0d", side_name(side), copy,
                         index_ref(copy), w % DEPTH));
        end
      end
    end
    if (!found) begin
      fail($sformatf("synchronized %s pointer %b is not one of steps %0d to %0d", side_name(side), copy,
                     oldest, newest));
    end
  endtask

  int write_history [4];  // write_taken at the last four read-clock samples
  int read_history [4];   // read_taken at the last four write-clock samples

  // EMPTY AND FULL

  logic full_seen;
  logic empty_seen;
  int   occupancy;

  assign full_seen = (dut.write_pointer == ~dut.read_synced);
  assign empty_seen = (dut.read_pointer == dut.write_synced);
  assign occupancy = write_taken - read_taken;

  // An advance of the other side can be taken in the same time step as a check, so the bounds allow for it
  always @(negedge clk) begin
    if (checking) begin
      check_pointer(WRITE, dut.write_pointer, write_index, write_taken);
      check_copy(READ, dut.read_synced, dut.read_pointer, read_history[3] - 1, read_taken);
      if (!full_seen && occupancy - int'(advance_read) >= DEPTH) begin
        fail($sformatf("full not seen with %0d entries", occupancy));
      end
      if (occupancy - int'(advance_read) > DEPTH) begin
        fail($sformatf("overrun, %0d entries", occupancy));
      end
    end
    for (int n = 3; n > 0; n--) begin
      read_history[n] <= read_history[n-1];
    end
    read_history[0] <= read_taken;
  end

  always @(negedge c16i_root) begin
    if (checking) begin
      check_pointer(READ, dut.read_pointer, read_index, read_taken);
      if (read_valid == empty_seen) begin
        fail($sformatf("read_valid is %b with empty %b", read_valid, empty_seen));
      end
      check_copy(WRITE, dut.write_synced, dut.write_pointer, write_history[3] - 1, write_taken);
      if (!empty_seen && occupancy + int'(advance_write) <= 0) begin
        fail($sformatf("empty not seen with %0d entries", occupancy));
      end
      if (occupancy + int'(advance_write) < 0) begin
        fail($sformatf("underrun, %0d entries", occupancy));
      end
    end
    for (int n = 3; n > 0; n--) begin
      write_history[n] <= write_history[n-1];
    end
    write_history[0] <= write_taken;
  end

  // STIMULUS

  int write_percent;
  int read_percent;

  always @(negedge clk) begin
    advance_write <= active && !full_seen && ($urandom_range(99) < write_percent);
  end

  always @(negedge c16i_root) begin
    advance_read <= active && !empty_seen && ($urandom_range(99) < read_percent);
  end

  task automatic settle();
    write_percent = 0;
    read_percent = 0;
    repeat (6) @(posedge c16i_root);
    repeat (6) @(posedge clk);
  endtask

  task automatic expect_state(string when, bit full, bit empty, int entries);
    if (occupancy != entries) begin
      fail($sformatf("%s: %0d entries, expected %0d", when, occupancy, entries));
    end
    if (full_seen != full) begin
      fail($sformatf("%s: full is %b with %0d entries", when, full_seen, occupancy));
    end
    if (empty_seen != empty) begin
      fail($sformatf("%s: empty is %b with %0d entries", when, empty_seen, occupancy));
    end
    if (dut.write_synced != dut.write_pointer || dut.read_synced != dut.read_pointer) begin
      fail($sformatf("%s: synchronized copies differ from the pointers after settling", when));
    end
  endtask

  task automatic traffic(int cycles, int write_chance, int read_chance);
    write_percent = write_chance;
    read_percent = read_chance;
    repeat (cycles) @(posedge clk);
    settle();
  endtask

  initial begin
    fast_writer = 1'b1;
    active = 1'b0;
    checking = 1'b0;
    clk = 1'b0;
    c16i_root = 1'b0;
    rst_n_clk = 1'b0;
    rst_n_c16i = 1'b0;
    test_mode = 1'b0;
    advance_write = 1'b0;
    advance_read = 1'b0;
    errors = 0;
    write_taken = 0;
    read_taken = 0;
    write_percent = 0;
    read_percent = 0;
    write_history = '{default: 0};
    read_history = '{default: 0};
    repeat (3) @(posedge c16i_root);
    rst_n_clk = 1'b1;
    rst_n_c16i = 1'b1;
    active = 1'b1;
    checking = 1'b1;
    settle();
    expect_state("after reset", 1'b0, 1'b1, 0);

    // Fill with the reads stopped, one entry at a time
    for (int n = 1; n <= DEPTH; n++) begin
      if (full_seen) begin
        fail($sformatf("full after %0d of %0d writes", n - 1, DEPTH));
      end
      write_percent = 100;
      @(posedge clk iff advance_write);
      settle();
      expect_state($sformatf("after %0d writes", n), n == DEPTH, 1'b0, n);
    end

    // Drain with the writes stopped
    for (int n = 1; n <= DEPTH; n++) begin
      read_percent = 100;
      @(posedge c16i_root iff advance_read);
      settle();
      expect_state($sformatf("after %0d reads", n), 1'b0, n == DEPTH, DEPTH - n);
    end

    // Fast writer, as in the design
    traffic(20000, 30, 90);
    traffic(20000, 80, 100);

    // Fast reader
    fast_writer = 1'b0;
    settle();
    traffic(5000, 90, 40);
    traffic(5000, 100, 100);

    // Gate held open, so only the enable steps the write pointer
    test_mode = 1'b1;
    traffic(5000, 20, 60);
    fast_writer = 1'b1;
    settle();
    traffic(5000, 50, 100);
    test_mode = 1'b0;
    settle();

    if (write_taken < 4 * STATES || read_taken < 4 * STATES) begin
      fail($sformatf("only %0d write and %0d read steps taken", write_taken, read_taken));
    end

    checking = 1'b0;
    $display("fifo_pointer_tb DEPTH=%0d: %0d write steps, %0d read steps, %0d errors", DEPTH, write_taken,
             read_taken, errors);
    if (errors != 0) begin
      $fatal(1, "fifo_pointer_tb DEPTH=%0d: FAIL", DEPTH);
    end
    $display("fifo_pointer_tb DEPTH=%0d: PASS", DEPTH);
    $finish;
  end

endmodule
