--- a/rtl/epq_regfile.sv
+++ b/rtl/epq_regfile.sv
@@ -66,7 +66,7 @@
   localparam logic [9:0] ADDR_WEIGHT_ADDR = 10'h020;
   localparam logic [6:0] ADDR_WEIGHT_DATA = 7'h05;   // 0x0A0 to 0x0BC, paddr[11:5]
 
-  localparam logic [31:0] ID_VALUE = 32'h4550_5101;   // [7:0] is the base revision
+  localparam logic [31:0] ID_VALUE = 32'h4550_5102;   // [7:0] is the metal revision
 
   localparam logic [1:0] LOADER_HALTED = 2'd0;
 
@@ -95,7 +95,7 @@
 
   // Registers
   logic [8:0]     channels_q;
-  logic [2:0]     events_q;
+  logic [3:0]     events_q;
   logic [2:0]     irq_enable_q;
   logic [15:0]    tile_count_q;
   logic [15:0]    drop_count_q;
@@ -293,7 +293,7 @@
     if (hit_id)          register_rdata = {ID_VALUE[31:8], revision};
     if (hit_channels)    register_rdata[8:0] = channels_q;
     if (hit_status)      register_rdata[12:0] = {next_octet, 4'd0, stop_pending, engine_busy, loader_state};
-    if (hit_events)      register_rdata[2:0] = events_q;
+    if (hit_events)      register_rdata[3:0] = events_q;
     if (hit_irq_enable)  register_rdata[2:0] = irq_enable_q;
     if (hit_tile_count)  register_rdata[15:0] = tile_count_q;
     if (hit_drop_count)  register_rdata[15:0] = drop_count_q;
@@ -329,16 +329,16 @@
   end
 
   // EVENTS
-  // An event in the cycle of its clear wins, so no event is lost.
-  logic [2:0] events_clear;
+  // An event in the cycle of its clear wins, so no event is lost. DROP has no interrupt enable.
+  logic [3:0] events_clear;
 
-  assign events_clear = (write_strobe && hit_events) ? access_wdata_q[2:0] : 3'd0;
+  assign events_clear = (write_strobe && hit_events) ? access_wdata_q[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (rst_logic)
-      events_q <= 3'd0;
+      events_q <= 4'd0;
     else
-      events_q <= (events_q & ~events_clear) | {halt_entered, frame_error, tile_done};
+      events_q <= (events_q & ~events_clear) | {tile_dropped, halt_entered, frame_error, tile_done};
   end
 
   // Registered so that the APB side synchronizer sees a flop output
@@ -346,7 +346,7 @@
     if (rst_logic)
       irq_core_q <= 1'b0;
     else
-      irq_core_q <= |(events_q & irq_enable_q);
+      irq_core_q <= |(events_q[2:0] & irq_enable_q);
   end
 
   // COUNTERS
