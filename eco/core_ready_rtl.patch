--- a/rtl/redm_apb_bridge.sv
+++ b/rtl/redm_apb_bridge.sv
@@ -35,6 +35,7 @@
   logic        hold_write;
   logic [11:0] hold_addr;
   logic [31:0] hold_wdata;
+  logic        core_released;
   logic        core_ready;
   logic [1:0]  core_state_seen;
   logic        access_phase;
@@ -44,14 +45,24 @@
   logic [31:0] response_rdata;
   logic        response_err;
 
-  // core reset seen from pclk, taken from the pin. its release after two pclk
+  // core reset seen from pclk, taken from the pin. its release after four pclk
   // edges comes later than the core's own after two clk edges, because clk is
   // the faster clock in every mode that does not bypass the synchronizers.
   redm_reset_sync u_core_ready (
     .clk      (pclk),
     .rst_n_in (rst_n_pin),
     .test_mode(test_mode),
-    .rst_n_out(core_ready)
+    .rst_n_out(core_released)
+  );
+
+  // the reset synchronizer's output falls at any time through its clear, so it
+  // passes a plain synchronizer before it steers pclk registers. this one has
+  // no reset, so that an APB reset alone leaves the core's reset as seen.
+  redm_sync u_core_ready_sync (
+    .clk  (pclk),
+    .rst_n(1'b1),
+    .d    (core_released),
+    .q    (core_ready)
   );
 
   // a reset value of CORE_DRAIN keeps the pclk side waiting until the core is idle
