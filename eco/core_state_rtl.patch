--- a/rtl/redm_apb_bridge.sv
+++ b/rtl/redm_apb_bridge.sv
@@ -24,7 +24,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5245_444D;
 
-  // core handshake state, gray coded so that either bit can be synchronized
+  // core handshake state, gray coded: every edge, the reset's included,
+  // changes at most one bit, so that each bit can pass a synchronizer of its
+  // own and pclk never sees a code that the core did not hold
   localparam logic [1:0] CORE_DRAIN = 2'b00;
   localparam logic [1:0] CORE_IDLE = 2'b01;
   localparam logic [1:0] CORE_BUSY = 2'b11;
@@ -143,7 +145,9 @@
   // core side
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      core_state <= CORE_DRAIN;
+      // BUSY goes to DRAIN through IDLE, one bit at each edge; the core reset
+      // lasts at least two edges
+      core_state <= (core_state == CORE_BUSY) ? CORE_IDLE : CORE_DRAIN;
       reg_req <= 1'b0;
     end else begin
       reg_req <= 1'b0;
