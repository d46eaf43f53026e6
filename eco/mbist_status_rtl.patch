--- a/rtl/redm_mbist_sequencer.sv
+++ b/rtl/redm_mbist_sequencer.sv
@@ -25,18 +25,22 @@
 
   assign all_done = bist_run & (&partition_done) & top_done;
 
-  // run and results
+  // run
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bist_run <= 1'b0;
-      mbist_done <= 1'b0;
-      mbist_fail <= 36'd0;
     end else begin
       bist_run <= request_sync;
-      mbist_done <= all_done;
-      if (all_done && !mbist_done) begin
-        mbist_fail <= {top_fail, partition_fail};
-      end
+    end
+  end
+
+  // results, without a reset. a core reset clears bist_run, so done falls
+  // one edge after active, and the fail bits change only as done rises,
+  // while tck still sees done low.
+  always_ff @(posedge clk) begin
+    mbist_done <= all_done;
+    if (all_done && !mbist_done) begin
+      mbist_fail <= {top_fail, partition_fail};
     end
   end
 
