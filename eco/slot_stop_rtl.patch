diff --git a/rtl/redm_burst_issuer.sv b/rtl/redm_burst_issuer.sv
index 2790996..b032556 100644
--- a/rtl/redm_burst_issuer.sv
+++ b/rtl/redm_burst_issuer.sv
@@ -22,7 +22,8 @@ module redm_burst_issuer (
   input  logic [3:0]  cmd_credit,
   input  logic [7:0]  half_full,
 
-  output logic        symbol_issued
+  output logic        symbol_issued,
+  output logic        idle
 );
 
   localparam logic [1:0] KIND_PILOT = 2'b01;
@@ -298,6 +299,9 @@ module redm_burst_issuer (
     end
   end
 
+  // no word, entry or command left to issue
+  assign idle = !pending_valid && (decode_count == 2'd0) && !clip_valid && (queue_count == 3'd0);
+
   // issue
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/redm_control.sv b/rtl/redm_control.sv
index 83d0665..63efd52 100644
--- a/rtl/redm_control.sv
+++ b/rtl/redm_control.sv
@@ -37,6 +37,11 @@ module redm_control (
 );
 
   logic             enable;
+  logic             slot_stop;
+  logic             merge_drained;
+  logic             ring_empty;
+  logic             issuer_idle;
+  logic             carrier_drained;
   logic             run_enable;
   logic [8:0]       num_rb;
   logic [1:0]       desc_ready;
@@ -93,6 +98,7 @@ module redm_control (
   logic             word_ready;
 
   assign run_enable = enable && !mbist_active;
+  assign carrier_drained = merge_drained && ring_empty && issuer_idle;
 
   redm_core_registers u_core_registers (
     .clk             (clk),
@@ -106,6 +112,9 @@ module redm_control (
     .reg_err         (reg_err),
     .mbist_active    (mbist_active),
     .enable          (enable),
+    .slot_stop       (slot_stop),
+    .carrier_drained (carrier_drained),
+    .merge_memory    (memory),
     .num_rb          (num_rb),
     .desc_ready      (desc_ready),
     .desc_ready_clear(desc_ready_clear),
@@ -192,6 +201,8 @@ module redm_control (
     .clk             (clk),
     .rst_n           (rst_n),
     .run_enable      (run_enable),
+    .slot_stop       (slot_stop),
+    .drained         (merge_drained),
     .desc_ready      (desc_ready),
     .desc_ready_clear(desc_ready_clear),
     .waiting         (merge_waiting),
@@ -240,6 +251,7 @@ module redm_control (
     .word_ready  (word_ready),
     .level       (ring_level),
     .full        (ring_full),
+    .empty       (ring_empty),
     .bist_mode   (bist_mode),
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
@@ -269,7 +281,8 @@ module redm_control (
     .cmd_skip_mask (cmd_skip_mask),
     .cmd_credit    (cmd_credit),
     .half_full     (half_full),
-    .symbol_issued (symbol_issued)
+    .symbol_issued (symbol_issued),
+    .idle          (issuer_idle)
   );
 
 endmodule
diff --git a/rtl/redm_core_registers.sv b/rtl/redm_core_registers.sv
index 5664f77..57f0067 100644
--- a/rtl/redm_core_registers.sv
+++ b/rtl/redm_core_registers.sv
@@ -14,6 +14,9 @@ module redm_core_registers (
 
   input  logic        mbist_active,
   output logic        enable,
+  output logic        slot_stop,
+  input  logic        carrier_drained,
+  input  logic        merge_memory,
   output logic [8:0]  num_rb,
   output logic [1:0]  desc_ready,
   input  logic [1:0]  desc_ready_clear,
@@ -58,6 +61,9 @@ module redm_core_registers (
   logic        read_high;
   logic [31:0] symbols_done;
   logic [1:0]  ready_set;
+  logic        ctrl_write;
+  logic        stop_done;
+  logic        stopped;
 
   assign word_address = reg_addr[11:2];
 
@@ -73,7 +79,7 @@ module redm_core_registers (
   always_comb begin
     case (word_address)
       ADDRESS_CTRL: begin
-        register_value = {31'd0, enable};
+        register_value = {30'd0, slot_stop, enable};
       end
       ADDRESS_NUM_RB: begin
         register_value = {23'd0, num_rb};
@@ -82,7 +88,7 @@ module redm_core_registers (
         register_value = {30'd0, desc_ready};
       end
       ADDRESS_STATUS: begin
-        register_value = {7'd0, ring_level, 13'd0, ring_full, merge_waiting, mbist_active};
+        register_value = {7'd0, ring_level, 11'd0, merge_memory, stopped, ring_full, merge_waiting, mbist_active};
       end
       ADDRESS_SYMBOLS_DONE: begin
         register_value = symbols_done;
@@ -171,14 +177,25 @@ module redm_core_registers (
   // configuration
   assign ready_set = ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_DESC_READY)) ? reg_wdata[1:0] : 2'b00;
 
+  assign ctrl_write = (state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_CTRL);
+
+  // a slot stop completes once the carrier has drained at a slot boundary,
+  // and a write to CTRL in the same cycle wins over the clear
+  assign stop_done = slot_stop && carrier_drained;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      slot_stop <= 1'b0;
       num_rb <= NUM_RB_RESET;
       desc_ready <= 2'b00;
     end else begin
-      if ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_CTRL)) begin
+      if (ctrl_write) begin
         enable <= reg_wdata[0];
+        slot_stop <= reg_wdata[1] && reg_wdata[0];
+      end else if (stop_done) begin
+        enable <= 1'b0;
+        slot_stop <= 1'b0;
       end
       if ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_NUM_RB)) begin
         num_rb <= reg_wdata[8:0];
@@ -188,6 +205,16 @@ module redm_core_registers (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stopped <= 1'b0;
+    end else if (stop_done) begin
+      stopped <= 1'b1;
+    end else if (ctrl_write) begin
+      stopped <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       symbols_done <= 32'd0;
diff --git a/rtl/redm_list_ring.sv b/rtl/redm_list_ring.sv
index 4aa71ac..8b99f8c 100644
--- a/rtl/redm_list_ring.sv
+++ b/rtl/redm_list_ring.sv
@@ -17,6 +17,7 @@ module redm_list_ring (
 
   output logic [8:0]  level,
   output logic        full,
+  output logic        empty,
 
   input  logic        bist_mode,
   input  logic        bist_ce,
@@ -260,6 +261,9 @@ module redm_list_ring (
   end
 
   assign word_valid = word_count != 3'd0;
+
+  // nothing between the merge and the issuer
+  assign empty = (entry_level == 3'd0) && (level == 9'd0) && !read_q1 && !read_q2 && (word_count == 3'd0);
   assign word = word_fifo[word_read_index];
 
 endmodule
diff --git a/rtl/redm_merge.sv b/rtl/redm_merge.sv
index b8b7959..d009cf4 100644
--- a/rtl/redm_merge.sv
+++ b/rtl/redm_merge.sv
@@ -2,6 +2,8 @@ module redm_merge (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             run_enable,
+  input  logic             slot_stop,
+  output logic             drained,
 
   input  logic [1:0]       desc_ready,
   output logic [1:0]       desc_ready_clear,
@@ -196,7 +198,7 @@ module redm_merge (
       desc_ready_clear <= 2'b00;
       case (state)
         WAIT: begin
-          if (run_enable && desc_ready[memory]) begin
+          if (run_enable && desc_ready[memory] && !(slot_stop && (symbol == 4'd0))) begin
             state <= START;
           end
         end
@@ -222,4 +224,7 @@ module redm_merge (
   assign generator_start = state == START;
   assign waiting = (state == WAIT) && !desc_ready[memory];
 
+  // at a slot boundary with nothing on its way to the ring
+  assign drained = (state == WAIT) && (symbol == 4'd0) && !emit_valid;
+
 endmodule
