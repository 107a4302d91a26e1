--- a/rtl/registers.sv
+++ b/rtl/registers.sv
@@ -1,4 +1,4 @@
-// Register file, stream enables, connection writes, block fill, page swap and BIST start.
+// Register file, stream enables, connection writes, block fill, page swap and cancel, and BIST start.
 module registers (
   input  logic         clk,
   input  logic         rst_n,
@@ -56,7 +56,7 @@
   localparam logic [6:0] ADDR_FILL_DATA = 7'h22;
   localparam logic [6:0] ADDR_FILL_MODE = 7'h23;
 
-  localparam logic [15:0] CHIP_ID = 16'h7510;
+  localparam logic [15:0] CHIP_ID = 16'h7511;
   localparam logic [10:0] FILL_LAST = 11'd2047;
 
   // STATE
@@ -118,11 +118,13 @@
   logic request_bist;
   logic request_fill;
   logic request_clear;
+  logic request_cancel;
 
   assign request_swap = write_control & register_write_data[0];
   assign request_bist = write_control & register_write_data[1];
   assign request_fill = write_control & register_write_data[2];
   assign request_clear = write_control & register_write_data[8];
+  assign request_cancel = write_control & register_write_data[3];
 
   // ACCEPT AND REFUSE
 
@@ -269,6 +271,8 @@
     end else if (swap_apply) begin
       swap_pending <= 1'b0;
       active_page <= ~active_page;
+    end else if (request_cancel) begin
+      swap_pending <= 1'b0;
     end else if (swap_accept) begin
       swap_pending <= 1'b1;
     end
