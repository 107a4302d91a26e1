--- a/tb/brookite_tb.sv
+++ b/tb/brookite_tb.sv
@@ -17,6 +17,9 @@
   localparam int SHOWN_ERRORS = 25;
   localparam int CROSS_LINES = 16384;
   localparam int CROSS_COMMANDS = 256;
+  localparam int SHORT_EDGES = 128;       // frame length of the swap cancel run, FPI off the cadence
+  localparam int SHORT_SLOTS = SHORT_EDGES / 8;
+  localparam int SHORT_FRAMES = 512;
 
   localparam realtime C16I_PERIOD = 61.035;
   localparam realtime C16I_HIGH = 30.517;
@@ -42,10 +45,11 @@
   localparam logic [6:0] REG_FILL_DATA = 7'h22;
   localparam logic [6:0] REG_FILL_MODE = 7'h23;
 
-  localparam logic [15:0] ID_VALUE = 16'h7510;
+  localparam logic [15:0] ID_VALUE = 16'h7511;
   localparam logic [15:0] CONTROL_SWAP = 16'h0001;
   localparam logic [15:0] CONTROL_BIST_START = 16'h0002;
   localparam logic [15:0] CONTROL_FILL_START = 16'h0004;
+  localparam logic [15:0] CONTROL_SWAP_CANCEL = 16'h0008;
   localparam logic [15:0] CONTROL_CLEAR = 16'h0100;
 
   localparam int STATUS_SWAP_PENDING = 0;
@@ -136,6 +140,10 @@
   bit      clk_stopped;
   bit      c16i_stopped;
   bit      crosscheck;
+  string   test_list;                     // +test=NAME or several names joined by commas
+  string   run_names [$];
+  int      cross_base;                    // edge of line 0 of the crosscheck vectors
+  realtime clk_rise_time;                 // last CLK rising edge
   bit      outputs_judged;                // off until reset has reached every flop
 
   // FRAME BOOKKEEPING
@@ -158,6 +166,23 @@
   int          known_bytes [MAX_FRAMES + 1];
   int          frame_errors [MAX_FRAMES + 1];
 
+  // SHORT FRAMES
+
+  bit          short_frames;              // FPI every SHORT_EDGES edges from short_origin
+  int          short_origin;
+  bit          short_mfi [SHORT_FRAMES];
+  bit          short_judged [SHORT_FRAMES];
+  int          short_page [SHORT_FRAMES];      // -1 until the run has read the boundary's outcome
+  logic [31:0] short_rx [SHORT_FRAMES];
+  logic [31:0] short_tx [SHORT_FRAMES];
+  realtime     short_edge7_time [SHORT_FRAMES];
+  logic [31:0] short_driven [SHORT_FRAMES][SHORT_SLOTS];
+  logic [31:0] short_floating [SHORT_FRAMES][SHORT_SLOTS];
+  logic [31:0] short_unknown [SHORT_FRAMES][SHORT_SLOTS];
+  bit          short_closed [SHORT_FRAMES][SHORT_SLOTS];
+  int          short_checked_slots;
+  int          sweep_frame;               // frame whose boundary outcome the run reads back
+
   // CONNECTION PAGES
 
   logic [15:0] page_entry [2][ENTRIES];
@@ -213,6 +238,7 @@
   bit          spi_guard;
   bit          spi_hold;
   bit          spi_cut;                   // cs_n rose inside the command, which is then discarded
+  logic [15:0] spi_raw_mask;              // read bits that the run judges itself
   int          spi_requests;
   int          spi_served;
   int          spi_rises;
@@ -245,6 +271,19 @@
     return edge_index - FRAME_EDGES * frame_of(edge_index);
   endfunction
 
+  // Frame and position in the cadence that the bench drives, normal or short
+  function automatic int cadence_frame(int edge_index);
+    if (short_frames)
+      return floor_div(edge_index - short_origin, SHORT_EDGES);
+    return frame_of(edge_index);
+  endfunction
+
+  function automatic int cadence_position(int edge_index);
+    if (short_frames)
+      return edge_index - short_origin - SHORT_EDGES * cadence_frame(edge_index);
+    return position_of(edge_index);
+  endfunction
+
   function automatic realtime time_of_edge(int edge_index);
     return edge_time + (edge_index - edge_number) * C16I_PERIOD;
   endfunction
@@ -253,6 +292,10 @@
   function automatic real position_at(realtime when);
     real edge_real;
     edge_real = edge_number + (when - edge_time) / C16I_PERIOD;
+    if (short_frames) begin
+      edge_real = edge_real - short_origin;
+      return edge_real - SHORT_EDGES * $floor(edge_real / SHORT_EDGES);
+    end
     return edge_real - FRAME_EDGES * $floor(edge_real / FRAME_EDGES);
   endfunction
 
@@ -316,9 +359,14 @@
     int position;
     int c16i_frame;
     bit c16i_active;
-    position = position_of(edge_number);
-    c16i_frame = frame_of(edge_number - OUTPUT_EDGE);
-    c16i_active = (rx_of(c16i_frame) | tx_of(c16i_frame)) != 0;
+    position = cadence_position(edge_number);
+    c16i_frame = cadence_frame(edge_number - OUTPUT_EDGE);
+    if (!short_frames)
+      c16i_active = (rx_of(c16i_frame) | tx_of(c16i_frame)) != 0;
+    else if (c16i_frame >= 0 && c16i_frame < SHORT_FRAMES)
+      c16i_active = (short_rx[c16i_frame] | short_tx[c16i_frame]) != 0;
+    else
+      c16i_active = 1'b0;
     value = (applied_rx | applied_tx) != 0 || c16i_active;
     sure = !(position >= 3 && position <= 12) && !(position >= 20 && position <= 32)
            && edge_number - release_edge > 12;
@@ -394,6 +442,8 @@
           end else
             bist_refused = 1'b1;
         end
+        if (value[3])
+          swap_pending = 1'b0;
       end
       REG_BIST_CONFIG:
         bist_config = value[3:0];
@@ -543,6 +593,16 @@
     end
     for (int k = 0; k < STREAMS; k++)
       pad_kind[k] = PAD_OFF;
+
+    // a short frame whose output the reset cuts is not judged
+    if (short_frames) begin
+      frame = cadence_frame(edge_number - OUTPUT_EDGE);
+      for (int index = frame < 0 ? 0 : frame; index < SHORT_FRAMES; index++) begin
+        short_rx[index] = '0;
+        short_tx[index] = '0;
+        short_judged[index] = 1'b0;
+      end
+    end
   endfunction
 
   // BOUNDARY
@@ -569,6 +629,34 @@
     frame_page[index] = active_page;
   endtask
 
+  // The outcome at the boundary of the sweep frame is read back by the run
+  task automatic short_boundary(int frame);
+    int state;
+    bit open;
+    if (frame < 0 || frame >= SHORT_FRAMES) begin
+      schedule_fail($sformatf("short frame %0d beyond the bench's table", frame));
+      return;
+    end
+    open = sweep_frame == frame;
+    if (!open && swap_pending && short_mfi[frame] && aligned) begin
+      state = fill_state(short_edge7_time[frame] + 60.0);
+      if (state == 2)
+        schedule_fail($sformatf("swap pending while a fill ends at the boundary of short frame %0d", frame));
+      if (state == 0) begin
+        active_page = !active_page;
+        swap_pending = 1'b0;
+      end
+    end
+    if (bist_state != BIST_RUNNING) begin
+      applied_rx = requested_rx;
+      applied_tx = requested_tx;
+    end
+    short_rx[frame] = applied_rx;
+    short_tx[frame] = applied_tx;
+    short_page[frame] = open ? -1 : int'(active_page);
+    short_judged[frame] = aligned;
+  endtask
+
   // EXPECTED OUTPUT OF ONE SLOT
 
   // A byte is defined when its stream was applied at the boundaries of its frame and the one
@@ -637,13 +725,13 @@
   // Line n of the output file is what a receiver samples at edge n, launched at edge n - 1
   function automatic void expect_cross(int edge_index);
     logic [99:0] line;
-    if (edge_index + 1 < 0 || edge_index + 1 >= cross_length) begin
+    if (edge_index + 1 - cross_base < 0 || edge_index + 1 - cross_base >= cross_length) begin
       for (int k = 0; k < STREAMS; k++)
         pad_kind[k] = PAD_ANY;
       fpo_checked = 1'b0;
       return;
     end
-    line = cross_outputs[edge_index + 1];
+    line = cross_outputs[edge_index + 1 - cross_base];
     for (int k = 0; k < STREAMS; k++) begin
       pad_byte[k] = {7'd0, line[k]};
       if (line[64 + k])
@@ -674,7 +762,12 @@
     current_bit = position_of(q) & 7;
     if (crosscheck)
       expect_cross(edge_index);
-    else begin
+    else if (short_frames) begin
+      for (int k = 0; k < STREAMS; k++)
+        pad_kind[k] = PAD_ANY;
+      fpo_checked = aligned;
+      fpo_expected = cadence_position(edge_index) == OUTPUT_EDGE;
+    end else begin
       if (current_bit == 0)
         expect_slot(current_frame, current_slot);
       fpo_checked = aligned && edge_index >= 0;
@@ -781,6 +874,67 @@
     end
   endfunction
 
+  // SHORT FRAME OUTPUTS
+
+  // A slot is judged against its frame's page once the run knows that page. Bytes in short frames
+  // are unspecified, so only the output enables are judged.
+  function automatic void judge_short_slot(int frame, int slot);
+    int page;
+    logic [31:0] expect_on;
+    logic [31:0] care;
+    logic [31:0] wrong;
+    page = short_page[frame];
+    for (int k = 0; k < STREAMS; k++) begin
+      care[k] = !scan_tap(k) && !(short_tx[frame][k] && !entry_known[page][k * SLOTS + slot]);
+      expect_on[k] = short_tx[frame][k] && page_entry[page][k * SLOTS + slot][15];
+    end
+    wrong = care & (short_unknown[frame][slot] | (short_driven[frame][slot] ^ expect_on)
+                    | ~(short_floating[frame][slot] ^ expect_on));
+    if (wrong != 0)
+      fail($sformatf("short frame %0d slot %0d, page %0d: streams %h driven, %h seen, %h floating, %h wrong",
+                     frame, slot, page, expect_on & care, short_driven[frame][slot],
+                     short_floating[frame][slot], wrong));
+    short_checked_slots++;
+  endfunction
+
+  function automatic void resolve_short(int frame, int page);
+    int slot;
+    short_page[frame] = page;
+    slot = 0;
+    while (slot < SHORT_SLOTS && short_closed[frame][slot]) begin
+      if (short_judged[frame])
+        judge_short_slot(frame, slot);
+      slot++;
+    end
+  endfunction
+
+  // The weak values were inverted between the two samples, so a driven pad shows the same bit twice
+  function automatic void observe_short();
+    int frame;
+    int position;
+    int slot;
+    logic [31:0] seen;
+    logic [31:0] unknown;
+    if (!short_frames || crosscheck || !outputs_judged || !ode || !first_ode)
+      return;
+    frame = cadence_frame(edge_number - OUTPUT_EDGE);
+    position = cadence_position(edge_number - OUTPUT_EDGE);
+    if (frame < 0 || frame >= SHORT_FRAMES || !short_judged[frame])
+      return;
+    slot = position >> 3;
+    seen = sto;
+    for (int k = 0; k < STREAMS; k++)
+      unknown[k] = $isunknown(seen[k]) || $isunknown(first_sample[k]);
+    short_unknown[frame][slot] |= unknown;
+    short_driven[frame][slot] |= ~(seen ^ first_sample) & ~unknown;
+    short_floating[frame][slot] |= (seen ^ first_sample) & ~unknown;
+    if ((position & 7) == 7) begin
+      short_closed[frame][slot] = 1'b1;
+      if (short_page[frame] >= 0)
+        judge_short_slot(frame, slot);
+    end
+  endfunction
+
   // Count the byte when its last bit has been checked
   function automatic void close_slot();
     if (crosscheck || current_bit != 7)
@@ -823,12 +977,20 @@
     int position;
     logic [35:0] line;
     if (crosscheck) begin
-      line = edge_index >= 0 && edge_index < cross_length ? cross_inputs[edge_index] : 36'd0;
+      line = edge_index >= cross_base && edge_index - cross_base < cross_length
+             ? cross_inputs[edge_index - cross_base] : 36'd0;
       sti = line[31:0];
       fpi = line[32];
       mfi = line[33];
       return;
     end
+    if (short_frames) begin
+      frame = cadence_frame(edge_index);
+      sti = $urandom;
+      fpi = edge_index >= short_origin && cadence_position(edge_index) == 0;
+      mfi = fpi && frame < SHORT_FRAMES && short_mfi[frame];
+      return;
+    end
     if (edge_index >= 0 && position_of(edge_index) == FRAME_EDGES - 8)
       new_payload(frame_of(edge_index) + 1);
     for (int i = 0; i < STREAMS; i++) begin
@@ -845,18 +1007,24 @@
 
   task automatic service_edge(int edge_index);
     int position;
+    int frame;
     check_streams("at the sample point");
     check_fpo("at the sample point");
     check_c16o(1'b1);
     close_slot();
 
-    position = position_of(edge_index);
-    if (position == 7)
-      edge7_time[state_index(frame_of(edge_index))] = edge_time;
+    position = cadence_position(edge_index);
+    frame = cadence_frame(edge_index);
+    if (position == 7 && !short_frames)
+      edge7_time[state_index(frame)] = edge_time;
+    if (position == 7 && short_frames && frame >= 0 && frame < SHORT_FRAMES)
+      short_edge7_time[frame] = edge_time;
     if (position == 0 && rst_n && edge_index - release_edge >= 3 && fpi)
       aligned = 1'b1;
-    if (position == CAPTURE_EDGE && edge_index >= 0 && !crosscheck)
-      capture_boundary(frame_of(edge_index));
+    if (position == CAPTURE_EDGE && edge_index >= 0 && !crosscheck && !short_frames)
+      capture_boundary(frame);
+    if (position == CAPTURE_EDGE && edge_index >= short_origin && !crosscheck && short_frames)
+      short_boundary(frame);
 
     drive_inputs(edge_index + 1);
   endtask
@@ -881,6 +1049,7 @@
       #(C16I_LOW);
       check_c16o(1'b0);
       check_second_sample();
+      observe_short();
     end
   endtask
 
@@ -893,6 +1062,7 @@
       end
       #(clk_period / 2.0);
       clk = 1'b1;
+      clk_rise_time = $realtime;
       if (rst_n)
         clk_rises_after_release++;
       #(clk_period / 2.0);
@@ -1061,6 +1231,7 @@
             expected = 16'h0000;
             care = 16'hFFFF;
           end
+          care = care & ~spi_raw_mask;
         end
         if (n == 31 && command[31] && !command_dropped() && !spi_cut)
           model_write(command[30:24], command[15:0], $realtime);
@@ -1964,16 +2135,21 @@
     test_mode = 1'b0;
   endtask
 
-  task automatic run_crosscheck();
+  task automatic run_crosscheck(longint least_driven, longint least_floating);
     int next_command;
     logic [55:0] line;
     realtime start;
+    longint driven_start;
+    longint floating_start;
     spi_guard = 1'b0;
     next_command = 0;
+    driven_start = driven_bits;
+    floating_start = floating_bits;
     while (next_command < CROSS_COMMANDS && cross_commands[next_command][55:32] != 24'hFFFFFF) begin
       line = cross_commands[next_command];
-      wait_edge(int'(line[55:32]) - 40);
-      start = time_of_edge(int'(line[55:32])) - 250.0 - (spi_select + 31 * 2.0 * SCLK_HALF + SCLK_HALF);
+      wait_edge(cross_base + int'(line[55:32]) - 40);
+      start = time_of_edge(cross_base + int'(line[55:32])) - 250.0
+              - (spi_select + 31 * 2.0 * SCLK_HALF + SCLK_HALF);
       if (start < $realtime)
         schedule_fail($sformatf("crosscheck command %0d starts late", next_command));
       else
@@ -1983,27 +2159,531 @@
       spi_send();
       next_command++;
     end
-    wait_edge(cross_length + 2);
-    if (driven_bits < 100000 || floating_bits < 100000)
-      fail($sformatf("crosscheck compared only %0d driven and %0d floating bits", driven_bits, floating_bits));
+    wait_edge(cross_base + cross_length + 2);
+    if (driven_bits - driven_start < least_driven || floating_bits - floating_start < least_floating)
+      fail($sformatf("crosscheck compared only %0d driven and %0d floating bits", driven_bits - driven_start,
+                     floating_bits - floating_start));
+  endtask
+
+  // Vectors of the reference model, named crosscheck_*.hex or crosscheck_cancel_*.hex
+  task automatic load_crosscheck(string name);
+    for (int n = 0; n < CROSS_LINES; n++) begin
+      cross_inputs[n] = '0;
+      cross_outputs[n] = {2'b11, 98'd0};
+    end
+    for (int n = 0; n < CROSS_COMMANDS; n++)
+      cross_commands[n] = {24'hFFFFFF, 32'd0};
+    $readmemh({"tests/cases/", name, "_inputs.hex"}, cross_inputs);
+    $readmemh({"tests/cases/", name, "_outputs.hex"}, cross_outputs);
+    $readmemh({"tests/cases/", name, "_commands.hex"}, cross_commands);
+    cross_length = 0;
+    while (cross_length < CROSS_LINES && cross_outputs[cross_length][99:98] == 2'b00)
+      cross_length++;
+    if (cross_length < FRAME_EDGES)
+      fail($sformatf("crosscheck vectors %s hold only %0d edges", name, cross_length));
+  endtask
+
+  // The cancel vectors start from a reset, and their line 0 comes two edges after its release like
+  // that of the first run of a simulation
+  task automatic run_crosscheck_cancel(bit first_run);
+    if (!first_run) begin
+      short_frames = 1'b0;
+      crosscheck = 1'b1;
+      cross_base = CROSS_LINES;
+      load_crosscheck("crosscheck_cancel");
+      pulse_reset(400.0);
+      cross_base = edge_number + 2;
+    end
+    run_crosscheck(60000, 20000);
+  endtask
+
+  // SWAP CANCEL
+
+  localparam int SWEEP_FIRST = -4;        // CLK cycles of the write around the boundary
+  localparam int SWEEP_LAST = 2;
+  localparam int OUTCOME_NONE = 0;
+  localparam int OUTCOME_WITHDRAWN = 1;
+  localparam int OUTCOME_APPLIED = 2;
+  localparam int OUTCOME_LATE = 3;        // a SWAP left pending for the next boundary
+  localparam int OUTCOME_REFUSED = 4;
+  localparam int OUTCOME_TAKEN = 5;
+
+  function automatic string outcome_name(int outcome);
+    case (outcome)
+      OUTCOME_WITHDRAWN: return "withdrawn";
+      OUTCOME_APPLIED: return "applied";
+      OUTCOME_LATE: return "pending";
+      OUTCOME_REFUSED: return "refused";
+      OUTCOME_TAKEN: return "taken";
+      default: return "neither outcome";
+    endcase
+  endfunction
+
+  // The run drives FPI every SHORT_EDGES edges, so that a boundary comes about every 8 us
+  task automatic enter_short_frames();
+    for (int frame = 0; frame < SHORT_FRAMES; frame++) begin
+      short_mfi[frame] = 1'b0;
+      short_judged[frame] = 1'b0;
+      short_page[frame] = 0;
+      short_rx[frame] = '0;
+      short_tx[frame] = '0;
+      short_edge7_time[frame] = 0.0;
+      for (int slot = 0; slot < SHORT_SLOTS; slot++) begin
+        short_driven[frame][slot] = '0;
+        short_floating[frame][slot] = '0;
+        short_unknown[frame][slot] = '0;
+        short_closed[frame][slot] = 1'b0;
+      end
+    end
+    short_checked_slots = 0;
+    sweep_frame = -1;
+    crosscheck = 1'b0;
+    pulse_reset(400.0);
+    short_origin = edge_number + 4;
+    short_frames = 1'b1;
+    wait (aligned);
+  endtask
+
+  function automatic int short_next_boundary();
+    if (cadence_position(edge_number) < CAPTURE_EDGE)
+      return cadence_frame(edge_number);
+    return cadence_frame(edge_number) + 1;
+  endfunction
+
+  function automatic void set_mfi(int first, int count, bit value);
+    for (int frame = first; frame < first + count && frame < SHORT_FRAMES; frame++)
+      short_mfi[frame] = value;
+  endfunction
+
+  task automatic wait_short(int frame, int position);
+    wait_edge(short_origin + frame * SHORT_EDGES + position);
+  endtask
+
+  // STATUS bits 0, 1, 5 and 6 against the outcome that the documents give
+  function automatic void check_swap_bits(logic [15:0] status, bit pending, bit page, bit write_refused_bit,
+                                          bit bist_refused_bit, string what);
+    logic [15:0] wanted;
+    wanted = '0;
+    wanted[STATUS_SWAP_PENDING] = pending;
+    wanted[STATUS_ACTIVE_PAGE] = page;
+    wanted[STATUS_WRITE_REFUSED] = write_refused_bit;
+    wanted[STATUS_BIST_REFUSED] = bist_refused_bit;
+    if ((status & 16'h0063) !== wanted)
+      fail($sformatf("%s: STATUS %h, expected pending %b, page %b, WRITE_REFUSED %b, BIST_REFUSED %b",
+                     what, status, pending, page, write_refused_bit, bist_refused_bit));
+  endfunction
+
+  task automatic read_status(output logic [15:0] status);
+    spi_read(REG_STATUS, status);
+  endtask
+
+  // First CLK rising edge after edge 7 of a short frame. A frame whose edge 7 falls within 0.5 ns
+  // of a CLK edge is not used, because the order of the two would then be a race.
+  function automatic realtime clk_anchor(int frame, output bit usable);
+    realtime edge7;
+    realtime anchor;
+    edge7 = time_of_edge(short_origin + frame * SHORT_EDGES + 7);
+    anchor = clk_rise_time + ($floor((edge7 - clk_rise_time) / clk_period) + 1.0) * clk_period;
+    usable = anchor - edge7 >= 0.5 && anchor - edge7 <= clk_period - 0.5;
+    return anchor;
+  endfunction
+
+  // The next frame with a usable anchor is made a multiframe, and the swap state that a sweep point
+  // needs is set up in the frame before it
+  task automatic sweep_setup(bit pending_before, output int frame, output realtime anchor);
+    bit usable;
+    frame = cadence_frame(edge_number) + (cadence_position(edge_number) <= 72 ? 1 : 2);
+    anchor = clk_anchor(frame, usable);
+    while (!usable) begin
+      frame++;
+      anchor = clk_anchor(frame, usable);
+    end
+    set_mfi(frame, 1, 1'b1);
+    wait_short(frame - 1, 34);
+    if (pending_before && (!swap_pending || write_refused))
+      spi_write(REG_CONTROL, CONTROL_CLEAR | CONTROL_SWAP);
+    if (!pending_before && swap_pending)
+      spi_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+  endtask
+
+  // The write queued first comes with its last SCLK edge half a CLK period after CLK rising edge
+  // `offset` counted from the anchor, and a STATUS read follows in the same transfer. The bench
+  // cannot know that boundary's outcome, so the read leaves bits 6 and 1:0 to the caller.
+  task automatic sweep_send(int frame, realtime anchor, int offset, string what, output logic [15:0] status);
+    realtime start;
+    start = anchor + (offset + 0.5) * clk_period - (spi_select + 31 * 2.0 * SCLK_HALF + SCLK_HALF);
+    if (start < $realtime || cadence_frame(edge_number) != frame - 1) begin
+      schedule_fail($sformatf("%s at CLK cycle %0d starts late", what, offset));
+      spi_count = 0;
+      status = 'x;
+      return;
+    end
+    #(start - $realtime);
+    spi_guard = 1'b0;
+    spi_raw_mask = 16'h0043;
+    sweep_frame = frame;
+    spi_add_read(REG_STATUS);
+    spi_send();
+    status = spi_result[1];
+    spi_raw_mask = 16'h0000;
+    spi_guard = 1'b1;
+    sweep_frame = -1;
+  endtask
+
+  // A CONTROL write at one CLK cycle around the boundary
+  task automatic sweep_point(int offset, logic [15:0] value, bit pending_before, string what,
+                             output int outcome);
+    int frame;
+    bit old_page;
+    logic [15:0] status;
+    realtime anchor;
+
+    sweep_setup(pending_before, frame, anchor);
+    old_page = active_page;
+    spi_add_write(REG_CONTROL, value);
+    sweep_send(frame, anchor, offset, what, status);
+
+    outcome = OUTCOME_NONE;
+    if (!status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_PAGE] == old_page && pending_before)
+      outcome = OUTCOME_WITHDRAWN;
+    if (!status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_PAGE] != old_page)
+      outcome = OUTCOME_APPLIED;
+    if (status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_PAGE] == old_page && !pending_before)
+      outcome = OUTCOME_LATE;
+    $display("%s at CLK cycle %0d of the boundary of short frame %0d: %s", what, offset, frame,
+             outcome_name(outcome));
+    if (outcome == OUTCOME_NONE || status[STATUS_WRITE_REFUSED] !== write_refused)
+      fail($sformatf("%s at CLK cycle %0d: STATUS %h after page %0d", what, offset, status, old_page));
+    active_page = status[STATUS_ACTIVE_PAGE];
+    swap_pending = status[STATUS_SWAP_PENDING];
+    resolve_short(frame, active_page);
+  endtask
+
+  // A CONN_DATA write at one CLK cycle around a boundary that applies a pending swap. A write that
+  // is taken goes into the page that the swap has just made the shadow page.
+  task automatic sweep_conn_data(int offset, logic [15:0] value, output int outcome);
+    int frame;
+    bit old_page;
+    logic [15:0] status;
+    realtime anchor;
+
+    sweep_setup(1'b1, frame, anchor);
+    old_page = active_page;
+    spi_add_write(REG_CONN_DATA, value);
+    sweep_send(frame, anchor, offset, "CONN_DATA", status);
+
+    outcome = status[STATUS_WRITE_REFUSED] ? OUTCOME_REFUSED : OUTCOME_TAKEN;
+    $display("CONN_DATA at CLK cycle %0d of the boundary of short frame %0d: %s", offset, frame,
+             outcome_name(outcome));
+    if (status[STATUS_SWAP_PENDING] || status[STATUS_ACTIVE_PAGE] == old_page)
+      fail($sformatf("CONN_DATA at CLK cycle %0d: STATUS %h, expected the swap applied", offset, status));
+    active_page = status[STATUS_ACTIVE_PAGE];
+    swap_pending = 1'b0;
+    write_refused = status[STATUS_WRITE_REFUSED];
+    if (!write_refused) begin
+      page_entry[!active_page][conn_addr] = value;
+      entry_known[!active_page][conn_addr] = 1'b1;
+      conn_addr = conn_addr + 13'd1;
+    end
+    resolve_short(frame, active_page);
+    check_register(REG_CONN_ADDR);
+  endtask
+
+  // Every outcome before the returned offset is `earlier`, every one from it on is `later`
+  function automatic int outcome_switch(int outcomes [$], int earlier, int later, string what);
+    int changes;
+    int switch_offset;
+    changes = 0;
+    switch_offset = SWEEP_FIRST;
+    foreach (outcomes[n]) begin
+      if (outcomes[n] != earlier && outcomes[n] != later)
+        fail($sformatf("%s offset %0d: %s", what, SWEEP_FIRST + n, outcome_name(outcomes[n])));
+      if (n > 0 && outcomes[n] != outcomes[n - 1]) begin
+        changes++;
+        switch_offset = SWEEP_FIRST + n;
+      end
+    end
+    if (changes != 1 || outcomes[0] != earlier)
+      fail($sformatf("%s: the outcome changed %0d times over CLK cycles %0d to %0d, once expected", what,
+                     changes, SWEEP_FIRST, SWEEP_LAST));
+    return switch_offset;
+  endfunction
+
+  task automatic run_swap_cancel(bit first_run);
+    logic [15:0] status;
+    int outcomes [$];
+    int outcome;
+    int cancel_switch;
+    int frame;
+
+    enter_short_frames();
+
+    // FIRST COMMANDS AFTER RESET
+
+    // A cancel first, then with nothing pending, alone and with SWAP, then SWAP and a combined
+    // write. Meanwhile a fill loads page 1 with a message and OE in every entry.
+    spi_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_add_read(REG_ID);
+    spi_send();
+    check_swap_bits(spi_result[0], 0, 0, 0, 0, "cancel as the first command after reset");
+    if (spi_result[1] !== ID_VALUE)
+      fail($sformatf("ID %h, expected %h", spi_result[1], ID_VALUE));
+    spi_add_write(REG_FILL_DATA, ENTRY_OE | ENTRY_MESSAGE | 16'h005A);
+    spi_add_write(REG_FILL_MODE, 16'h0002);
+    spi_add_write(REG_CONTROL, CONTROL_FILL_START);
+    spi_send();
+    spi_add_write(REG_CONTROL, CONTROL_SWAP | CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 0, 0, 0, 0, "SWAP and SWAP_CANCEL in one write, nothing pending");
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_read(REG_STATUS);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP | CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 1, 0, 0, 0, "SWAP");
+    check_swap_bits(spi_result[3], 0, 0, 0, 0, "SWAP and SWAP_CANCEL in one write, swap pending");
+
+    // PAGES
+
+    // page 1 goes active and every stream is enabled; page 0 will drive no channel
+    wait_fill();
+    set_mfi(short_next_boundary(), 3, 1'b1);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_TX_ENABLE_L, 16'hFFFF);
+    spi_add_write(REG_TX_ENABLE_H, 16'hFFFF);
+    spi_send();
+    frame = short_next_boundary();
+    while (swap_pending && cadence_frame(edge_number) <= frame + 2)
+      wait_edge(edge_number + 1);
+    check_register(REG_STATUS);
+    if (active_page != 1'b1 || swap_pending)
+      fail("page 1 was not swapped in");
+    set_mfi(0, SHORT_FRAMES, 1'b0);
+
+    // The first FILL_START after a cancel fills page 0, which stays the shadow page. A swap asked
+    // for behind the running fill is withdrawn, and entry writes and fills are refused until the fill
+    // ends. Every frame from the second command on is a multiframe.
+    spi_add_write(REG_FILL_DATA, 16'h0000);
+    spi_add_write(REG_FILL_MODE, 16'h0000);
+    spi_send();
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_write(REG_CONTROL, CONTROL_FILL_START);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[3], 0, 1, 0, 0, "first FILL_START after a cancel");
+    if (!spi_result[3][STATUS_FILL_BUSY])
+      fail("first FILL_START after a cancel was not taken");
+    set_mfi(short_next_boundary() + 1, 8, 1'b1);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_write(REG_CONN_DATA, 16'h8000);
+    spi_add_write(REG_CONTROL, CONTROL_FILL_START);
+    spi_add_read(REG_STATUS);
+    spi_add_read(REG_CONN_ADDR);
+    spi_send();
+    check_swap_bits(spi_result[4], 0, 1, 1, 0, "cancel while a fill runs with a swap pending behind it");
+    if (!spi_result[4][STATUS_FILL_BUSY])
+      fail("the fill stopped at a cancel");
+    wait_fill();
+    wait_short(short_next_boundary() + 1, 40);
+    check_register(REG_STATUS);
+    clear_sticky();
+    set_mfi(0, SHORT_FRAMES, 1'b0);
+
+    // A cancel as close behind a CONN_DATA write as the pins allow, then the first CONN_DATA after
+    // it. Both land in page 0, where stream 3 then drives slots 1 and 2.
+    spi_write(REG_CONN_ADDR, 16'(3 * SLOTS + 1));
+    spi_add_write(REG_CONN_DATA, ENTRY_OE | ENTRY_MESSAGE | 16'h003C);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_write(REG_CONN_DATA, ENTRY_OE | ENTRY_MESSAGE | 16'h00C3);
+    spi_send();
+    spi_add_read(REG_STATUS);
+    spi_add_read(REG_CONN_ADDR);
+    spi_send();
+    check_swap_bits(spi_result[0], 0, 1, 0, 0, "first CONN_DATA after a cancel");
+    if (spi_result[1] !== 16'(3 * SLOTS + 3))
+      fail($sformatf("first CONN_DATA after a cancel left CONN_ADDR at %h", spi_result[1]));
+
+    // FILL_START with a cancel, and SWAP with a cancel, each behind a pending swap; the withdrawn
+    // swaps leave page 1 in use over the next multiframes
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_CONTROL, CONTROL_FILL_START | CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[2], 0, 1, 1, 0, "FILL_START and SWAP_CANCEL in one write");
+    if (spi_result[2][STATUS_FILL_BUSY])
+      fail("FILL_START taken behind a pending swap");
+    clear_sticky();
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP | CONTROL_SWAP_CANCEL);
+    spi_send();
+    frame = short_next_boundary() + 1;
+    set_mfi(frame, 2, 1'b1);
+    wait_short(frame + 1, 40);
+    read_status(status);
+    check_swap_bits(status, 0, 1, 0, 0, "withdrawn swaps over two multiframes");
+
+    // BOUNDARY SWEEP
+
+    // A cancel swept over the CLK cycles around the boundary that would apply its swap
+    outcomes = {};
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      sweep_point(offset, CONTROL_SWAP_CANCEL, 1'b1, "SWAP_CANCEL", outcome);
+      outcomes.push_back(outcome);
+    end
+    cancel_switch = outcome_switch(outcomes, OUTCOME_WITHDRAWN, OUTCOME_APPLIED, "SWAP_CANCEL sweep");
+
+    // The boundary's own cycle is the first in which a SWAP comes too late for it
+    sweep_point(cancel_switch - 1, CONTROL_SWAP, 1'b0, "SWAP", outcome);
+    if (outcome != OUTCOME_APPLIED)
+      fail("a SWAP in the CLK cycle before the cancel's switch missed the boundary");
+    sweep_point(cancel_switch, CONTROL_SWAP, 1'b0, "SWAP", outcome);
+    if (outcome != OUTCOME_LATE)
+      fail("a SWAP in the CLK cycle of the cancel's switch was applied at that boundary");
+
+    // SWAP and SWAP_CANCEL in one write behave as the cancel alone
+    for (int offset = cancel_switch - 1; offset <= cancel_switch + 1; offset++) begin
+      sweep_point(offset, CONTROL_SWAP | CONTROL_SWAP_CANCEL, 1'b1, "SWAP and SWAP_CANCEL", outcome);
+      if (outcome != (offset < cancel_switch ? OUTCOME_WITHDRAWN : OUTCOME_APPLIED))
+        fail($sformatf("SWAP and SWAP_CANCEL at CLK cycle %0d: %s", offset, outcome_name(outcome)));
+    end
+
+    // CONN_DATA is refused up to the boundary's own cycle, and is taken into the new shadow page after it
+    spi_write(REG_CONN_ADDR, 16'(5 * SLOTS + 3));
+    for (int offset = cancel_switch - 1; offset <= cancel_switch + 1; offset++) begin
+      sweep_conn_data(offset, 16'h0000, outcome);
+      if (outcome != (offset <= cancel_switch ? OUTCOME_REFUSED : OUTCOME_TAKEN))
+        fail($sformatf("CONN_DATA at CLK cycle %0d: %s", offset, outcome_name(outcome)));
+    end
+    clear_sticky();
+    set_mfi(0, SHORT_FRAMES, 1'b0);
+    wait_short(short_next_boundary(), 40);
+    check_register(REG_STATUS);
+
+    // RESETS
+
+    // rst_n with every clock running: a cancel first finds nothing, then SWAP and a cancel as usual
+    spi_write(REG_CONTROL, CONTROL_SWAP);
+    pulse_reset(RESET_LENGTH);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 0, 0, 0, 0, "cancel after rst_n");
+    pulse_reset(RESET_LENGTH);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_read(REG_STATUS);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 1, 0, 0, 0, "SWAP as the first command after rst_n");
+    check_swap_bits(spi_result[3], 0, 0, 0, 0, "cancel after rst_n and SWAP");
+
+    // CLK alone in reset: a SWAP that completes meanwhile is dropped, and a cancel first finds nothing
+    spi_write(REG_CONTROL, CONTROL_SWAP);
+    clk_run = 1'b0;
+    wait (clk_stopped);
+    pulse_reset(RESET_LENGTH);
+    spi_guard = 1'b0;
+    #(1000.0);
+    spi_write(REG_CONTROL, CONTROL_SWAP);
+    #(2000.0);
+    clk_run = 1'b1;
+    #(100.0);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 0, 0, 0, 0, "cancel after a CLK reset");
+    spi_guard = 1'b1;
+
+    // C16I alone in reset: no boundary comes, so a swap stays pending and a cancel withdraws it
+    c16i_run = 1'b0;
+    wait (c16i_stopped);
+    pulse_reset(RESET_LENGTH);
+    spi_guard = 1'b0;
+    #(200.0);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    #(1000.0);
+    spi_add_read(REG_STATUS);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 1, 0, 0, 0, "SWAP with C16I in reset");
+    check_swap_bits(spi_result[0], 1, 0, 0, 0, "SWAP with C16I in reset, later");
+    check_swap_bits(spi_result[2], 0, 0, 0, 0, "cancel with C16I in reset");
+    c16i_run = 1'b1;
+    wait (!c16i_stopped);
+    spi_guard = 1'b1;
+
+    // BIST
+
+    // a cancel with BIST_START withdraws the swap that refuses the start
+    spi_add_write(REG_CONTROL, CONTROL_SWAP);
+    spi_add_write(REG_CONTROL, CONTROL_BIST_START | CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[2], 0, 0, 0, 1, "BIST_START and SWAP_CANCEL in one write");
+    if (spi_result[2][STATUS_BIST_BUSY])
+      fail("BIST started behind a pending swap");
+    clear_sticky();
+
+    // during BIST a cancel changes nothing, and with SWAP only the SWAP part is refused
+    spi_write(REG_CONTROL, CONTROL_BIST_START);
+    if (bist_state != BIST_RUNNING)
+      fail("BIST start refused with every stream idle");
+    spi_add_write(REG_CONTROL, CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_add_write(REG_CONTROL, CONTROL_SWAP | CONTROL_SWAP_CANCEL);
+    spi_add_read(REG_STATUS);
+    spi_send();
+    check_swap_bits(spi_result[1], 0, 0, 0, 0, "cancel during BIST");
+    check_swap_bits(spi_result[3], 0, 0, 1, 0, "SWAP and SWAP_CANCEL during BIST");
+    if (!spi_result[1][STATUS_BIST_BUSY] || !spi_result[3][STATUS_BIST_BUSY])
+      fail("BIST stopped at a cancel");
+    wait_bist();
+    check_register(REG_BIST_RESULT);
+    read_status(status);
+    check_swap_bits(status, 0, 0, 1, 0, "after BIST");
+
+    // every short frame that carried an output was judged against a known page
+    for (frame = 0; frame < SHORT_FRAMES; frame++)
+      if (short_judged[frame] && short_page[frame] < 0)
+        fail($sformatf("short frame %0d never got its page", frame));
+    $display("swap cancel: %0d short frame slots judged, cancel switch at CLK cycle %0d", short_checked_slots,
+             cancel_switch);
+    if (short_checked_slots < 400)
+      fail($sformatf("only %0d short frame slots judged", short_checked_slots));
   endtask
 
   // MAIN
 
   initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    split_names(test_list, run_names);
+    test_name = run_names[0];
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 10.0;
     void'($urandom(seed));
-    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
+    $display("run %s, seed %0d, clk period %0.3f ns", test_list, seed, clk_period);
 
     error_count = 0;
     driven_bits = 0;
     floating_bits = 0;
-    crosscheck = test_name == "crosscheck";
+    crosscheck = test_name == "crosscheck" || test_name == "crosscheck_cancel";
+    cross_base = 0;
+    short_frames = 1'b0;
+    short_origin = 0;
+    sweep_frame = -1;
+    spi_raw_mask = 16'h0000;
+    clk_rise_time = 0.0;
     edge_number = FIRST_EDGE - 1;
     edge_time = 0.0;
     aligned = 1'b0;
@@ -2051,22 +2731,8 @@
       slot_good[k] = 1'b1;
     end
     model_reset();
-    if (crosscheck) begin
-      for (int n = 0; n < CROSS_LINES; n++) begin
-        cross_inputs[n] = '0;
-        cross_outputs[n] = {2'b11, 98'd0};
-      end
-      for (int n = 0; n < CROSS_COMMANDS; n++)
-        cross_commands[n] = {24'hFFFFFF, 32'd0};
-      $readmemh("tests/cases/crosscheck_inputs.hex", cross_inputs);
-      $readmemh("tests/cases/crosscheck_outputs.hex", cross_outputs);
-      $readmemh("tests/cases/crosscheck_commands.hex", cross_commands);
-      cross_length = 0;
-      while (cross_length < CROSS_LINES && cross_outputs[cross_length][99:98] == 2'b00)
-        cross_length++;
-      if (cross_length < FRAME_EDGES)
-        fail($sformatf("crosscheck vectors hold only %0d edges", cross_length));
-    end
+    if (crosscheck)
+      load_crosscheck(test_name);
 
     // pins and clocks
     sti = '0;
@@ -2118,24 +2784,47 @@
     rst_n = 1'b1;
     release_edge = edge_number;
 
-    case (test_name)
-      "workload": run_workload();
-      "quarter_spread": run_quarter(32'h1111_1111);
-      "quarter_grouped": run_quarter(32'h0000_00FF);
-      "idle": run_idle();
-      "delay_edges": run_delay_edges();
-      "swap_pending": run_swap_pending();
-      "resets": run_resets();
-      "bist": run_bist();
-      "spi_timing": run_spi_timing();
-      "enables": run_enables();
-      "crosscheck": run_crosscheck();
-      "test_passthrough": run_test_passthrough();
-      default: fail({"unknown run ", test_name});
-    endcase
+    // Later names of a list run on in the same simulation. Only the swap cancel runs may follow
+    // another, because they start from a reset of their own.
+    foreach (run_names[n]) begin
+      test_name = run_names[n];
+      if (n > 0 && test_name != "swap_cancel" && test_name != "crosscheck_cancel") begin
+        fail({"run ", test_name, " cannot follow another run"});
+        break;
+      end
+      case (test_name)
+        "workload": run_workload();
+        "quarter_spread": run_quarter(32'h1111_1111);
+        "quarter_grouped": run_quarter(32'h0000_00FF);
+        "idle": run_idle();
+        "delay_edges": run_delay_edges();
+        "swap_pending": run_swap_pending();
+        "resets": run_resets();
+        "bist": run_bist();
+        "spi_timing": run_spi_timing();
+        "enables": run_enables();
+        "crosscheck": run_crosscheck(100000, 100000);
+        "test_passthrough": run_test_passthrough();
+        "swap_cancel": run_swap_cancel(n == 0);
+        "crosscheck_cancel": run_crosscheck_cancel(n == 0);
+        default: fail({"unknown run ", test_name});
+      endcase
+    end
+    test_name = test_list;
     finish_run();
   end
 
+  function automatic void split_names(string list, ref string names [$]);
+    int first;
+    names = {};
+    first = 0;
+    for (int n = 0; n <= list.len(); n++)
+      if (n == list.len() || list[n] == ",") begin
+        names.push_back(list.substr(first, n - 1));
+        first = n + 1;
+      end
+  endfunction
+
   task automatic finish_run();
     int total;
     total = 0;
