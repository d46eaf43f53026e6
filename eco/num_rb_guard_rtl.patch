diff --git a/rtl/redm_core_registers.sv b/rtl/redm_core_registers.sv
index 57f0067..1e86625 100644
--- a/rtl/redm_core_registers.sv
+++ b/rtl/redm_core_registers.sv
@@ -64,6 +64,9 @@ module redm_core_registers (
   logic        ctrl_write;
   logic        stop_done;
   logic        stopped;
+  logic        num_rb_write;
+  logic        num_rb_refused;
+  logic        num_rb_refused_flag;
 
   assign word_address = reg_addr[11:2];
 
@@ -88,7 +91,8 @@ module redm_core_registers (
         register_value = {30'd0, desc_ready};
       end
       ADDRESS_STATUS: begin
-        register_value = {7'd0, ring_level, 11'd0, merge_memory, stopped, ring_full, merge_waiting, mbist_active};
+        register_value = {7'd0, ring_level, 10'd0, num_rb_refused_flag, merge_memory, stopped, ring_full, merge_waiting,
+                          mbist_active};
       end
       ADDRESS_SYMBOLS_DONE: begin
         register_value = symbols_done;
@@ -126,6 +130,7 @@ module redm_core_registers (
               end
             end else if (core_register) begin
               reg_ack <= 1'b1;
+              reg_err <= num_rb_refused;
               reg_rdata <= reg_write ? 32'd0 : register_value;
             end else begin
               reg_ack <= 1'b1;
@@ -179,6 +184,10 @@ module redm_core_registers (
 
   assign ctrl_write = (state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_CTRL);
 
+  // NUM_RB is refused while the carrier runs
+  assign num_rb_write = (state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_NUM_RB);
+  assign num_rb_refused = num_rb_write && enable;
+
   // a slot stop completes once the carrier has drained at a slot boundary,
   // and a write to CTRL in the same cycle wins over the clear
   assign stop_done = slot_stop && carrier_drained;
@@ -197,7 +206,7 @@ module redm_core_registers (
         enable <= 1'b0;
         slot_stop <= 1'b0;
       end
-      if ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_NUM_RB)) begin
+      if (num_rb_write && !enable) begin
         num_rb <= reg_wdata[8:0];
       end
       // the hardware clear wins over a write of 1 in the same cycle
@@ -215,6 +224,16 @@ module redm_core_registers (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      num_rb_refused_flag <= 1'b0;
+    end else if (num_rb_refused) begin
+      num_rb_refused_flag <= 1'b1;
+    end else if (num_rb_write) begin
+      num_rb_refused_flag <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       symbols_done <= 32'd0;
