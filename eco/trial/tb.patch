--- a/tb/epq_tb.sv
+++ b/tb/epq_tb.sv
@@ -217,13 +217,13 @@
           if (stop_pending) enter_halted();
         end else begin
           drop_count = (drop_count + 1) & 32'hFFFF;
-          raise_event(EVENT_FRAME_ERR);
+          raise_event(EVENT_FRAME_ERR | EVENT_DROP);
           enter_halted();
         end
         loader_count = 0;
       end else if (loader_count == TILE_BEATS) begin
         drop_count = (drop_count + 1) & 32'hFFFF;
-        raise_event(EVENT_FRAME_ERR);
+        raise_event(EVENT_FRAME_ERR | EVENT_DROP);
         loader_state = LOADER_DISCARD;
         discard_then_run = 1'b0;
         discard_counts = 1'b0;
@@ -231,7 +231,10 @@
       end
     end else if (loader_state == LOADER_DISCARD) begin
       if (last) begin
-        if (discard_counts) drop_count = (drop_count + 1) & 32'hFFFF;
+        if (discard_counts) begin
+          drop_count = (drop_count + 1) & 32'hFFFF;
+          raise_event(EVENT_DROP);
+        end
         if (discard_then_run && !stop_pending) loader_state = LOADER_RUN;
         else enter_halted();
       end
@@ -387,7 +390,7 @@
         end
       end
       ADDR_EVENTS: begin
-        events = events & ~int'(value[2:0]);
+        events = events & ~int'(value[3:0]);
         note_irq();
       end
       ADDR_IRQ_ENABLE: begin
@@ -1720,6 +1723,60 @@
       if (epq_model::hit_index[index] == 0) fail($sformatf("stimulus reached no scale index %0d", index));
   endtask
 
+  // TEST: DROP EVENT
+  task automatic check_drop(bit expected, string when);
+    logic [31:0] data;
+    read_register(ADDR_EVENTS, data);
+    if (data[3] !== expected) fail($sformatf("EVENTS.DROP is %0d %s, expected %0d", data[3], when, expected));
+  endtask
+
+  task automatic test_drop_event();
+    write_register(ADDR_IRQ_ENABLE, 7);
+    check_registers();
+    check_drop(1'b0, "out of reset");
+
+    step("a run that RESTART.DISCARD skips sets DROP alone");
+    npu_paused = 1'b1;
+    push_tile(TILE_TYPICAL, 0, 40);
+    start_loader(8, 0, 1'b1);
+    npu_paused = 1'b0;
+    wait_drained();
+    check_drop(1'b1, "after a discard ended by npu_tlast");
+    check_registers();
+
+    step("DROP is cleared by its own bit only");
+    write_register(ADDR_EVENTS, 7);
+    check_drop(1'b1, "after a write of 7 to EVENTS");
+    write_register(ADDR_EVENTS, EVENT_DROP);
+    check_drop(1'b0, "after a write of 8 to EVENTS");
+    check_registers();
+
+    step("npu_tlast early sets DROP with FRAME_ERR");
+    push_tile(TILE_TYPICAL, 0, 3);
+    while (loader_state != LOADER_HALTED) tick();
+    tick(30);
+    check_drop(1'b1, "after an early npu_tlast");
+    check_registers();
+
+    step("a missing npu_tlast sets DROP with FRAME_ERR");
+    write_register(ADDR_EVENTS, 32'hFFFF_FFFF);
+    check_drop(1'b0, "after a write of all ones to EVENTS");
+    npu_paused = 1'b1;
+    push_tile(TILE_TYPICAL, 0, 530);
+    start_loader(8, 0);
+    npu_paused = 1'b0;
+    while (loader_state != LOADER_HALTED) tick();
+    tick(30);
+    check_drop(1'b1, "after a tile without npu_tlast");
+    check_registers();
+
+    step("a core reset clears DROP");
+    core_reset_pulse();
+    tick(4);
+    check_drop(1'b0, "after a core reset");
+    check_registers();
+  endtask
+
   // TEST: GOLDEN CASE
   function automatic bit golden_file_present(string name);
     int handle;
@@ -1866,6 +1923,7 @@
       "apb": test_apb();
       "edges": test_edges();
       "golden": test_golden();
+      "drop_event": test_drop_event();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/tb/epq_tb_pkg.sv
+++ b/tb/epq_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_WEIGHT_ADDR = 12'h080;
   localparam logic [11:0] ADDR_WEIGHT_DATA = 12'h0A0;
 
-  localparam logic [31:0] ID_VALUE = 32'h4550_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4550_5102;
 
   localparam int LOADER_HALTED  = 0;
   localparam int LOADER_RUN     = 1;
@@ -27,6 +27,7 @@
   localparam int EVENT_TILE_DONE = 1;
   localparam int EVENT_FRAME_ERR = 2;
   localparam int EVENT_HALT      = 4;
+  localparam int EVENT_DROP      = 8;
 
   localparam int TILE_BEATS = 512;
 
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -33,8 +33,9 @@
 RUN_apb               := +test=apb
 RUN_edges             := +test=edges +seed=5
 RUN_golden            := +test=golden
+RUN_drop_event        := +test=drop_event
 SIM_RUNS := workload stall_fixed stall_random reset_core reset_apb reset_both_ones reset_both_random \
-            framing apb edges golden
+            framing apb edges golden drop_event
 
 TEST ?= workload
 
