--- a/rtl/redm_control.sv
+++ b/rtl/redm_control.sv
@@ -80,10 +80,7 @@
   logic [11:0]      winner_skip;
   logic [7:0]       pop;
   logic [7:0]       trim;
-  logic [7:0]       swap;
   logic [12:0]      run_end;
-  logic [11:0]      run_pilot;
-  logic [11:0]      run_skip;
 
   logic             entry_room;
   logic             emit_valid;
@@ -177,10 +174,7 @@
       .head_skip   (head_skip[g]),
       .pop         (pop[g]),
       .trim        (trim[g]),
-      .swap        (swap[g]),
-      .run_end     (run_end),
-      .run_pilot   (run_pilot),
-      .run_skip    (run_skip)
+      .run_end     (run_end)
     );
   end
 
@@ -222,10 +216,7 @@
     .winner_skip     (winner_skip),
     .pop             (pop),
     .trim            (trim),
-    .swap            (swap),
     .run_end         (run_end),
-    .run_pilot       (run_pilot),
-    .run_skip        (run_skip),
     .entry_room      (entry_room),
     .emit_valid      (emit_valid),
     .emit_eos        (emit_eos),
--- a/rtl/redm_interval_generator.sv
+++ b/rtl/redm_interval_generator.sv
@@ -20,10 +20,7 @@
 
   input  logic        pop,
   input  logic        trim,
-  input  logic        swap,
-  input  logic [12:0] run_end,
-  input  logic [11:0] run_pilot,
-  input  logic [11:0] run_skip
+  input  logic [12:0] run_end
 );
 
   typedef enum logic [2:0] {
@@ -236,7 +233,7 @@
   assign new_end = run_end_rb[9] ? 13'h1fff : {run_end_rb[8:0], engine_end_k};
 
   // head buffer
-  // pop, trim and swap come late in the cycle from the merge decision, so they
+  // pop and trim come late in the cycle from the merge decision, so they
   // only steer multiplexers whose data inputs are all ready early
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -263,8 +260,6 @@
       entry0_start <= entry1_valid ? entry1_start : new_start;
     end else if (trim) begin
       entry0_start <= run_end;
-    end else if (swap) begin
-      entry0_start <= entry0_end;
     end else if (push && !entry0_valid) begin
       entry0_start <= new_start;
     end
@@ -281,10 +276,6 @@
         entry0_pilot <= engine_pilot;
         entry0_skip <= engine_skip;
       end
-    end else if (swap) begin
-      entry0_end <= run_end;
-      entry0_pilot <= run_pilot;
-      entry0_skip <= run_skip;
     end else if (push && !entry0_valid) begin
       entry0_end <= new_end;
       entry0_pilot <= engine_pilot;
--- a/rtl/redm_merge.sv
+++ b/rtl/redm_merge.sv
@@ -27,10 +27,7 @@
 
   output logic [7:0]       pop,
   output logic [7:0]       trim,
-  output logic [7:0]       swap,
   output logic [12:0]      run_end,
-  output logic [11:0]      run_pilot,
-  output logic [11:0]      run_skip,
 
   input  logic             entry_room,
   output logic             emit_valid,
@@ -43,6 +40,7 @@
 
   localparam logic [3:0] LAST_SYMBOL = 4'd13;
   localparam logic [11:0] ALL_POSITIONS = 12'hfff;
+  localparam int STACK_DEPTH = 8;
 
   typedef enum logic [1:0] {
     WAIT,
@@ -54,6 +52,8 @@
 
   logic        run_valid;
   logic [12:0] run_start;
+  logic [11:0] run_pilot;
+  logic [11:0] run_skip;
 
   // compares of every head against the running entry, made alongside the tree
   logic [7:0]  start_ge_end;
@@ -74,7 +74,20 @@
   logic [7:0]  end_gt_end;
   logic [7:0]  pop_head;
   logic [7:0]  trim_head;
-  logic [7:0]  swap_head;
+  logic [7:0]  below_end;
+
+  // remainders of the running entry, entry 0 on top; each entry starts where
+  // the one above it ends, and the top starts at run_end
+  logic [STACK_DEPTH-1:0]       stack_valid;
+  logic [STACK_DEPTH-1:0][12:0] stack_end;
+  logic [STACK_DEPTH-1:0][11:0] stack_pilot;
+  logic [STACK_DEPTH-1:0][11:0] stack_skip;
+  logic        stack_masks_eq;
+  logic        stack_wins;
+  logic        push;
+  logic        stack_step;
+  logic        stack_extend;
+  logic        stack_take;
 
   logic        heads_ready;
   logic        all_done;
@@ -82,6 +95,7 @@
   logic        step;
   logic        finish_run;
   logic        finish_symbol;
+  logic        tree_step;
   logic        take;
   logic        extend;
   logic        split;
@@ -115,30 +129,64 @@
       combine_head[g] = overlap_head[g] && !run_skip_all && start_eq_start[g];
       absorb_head[g] = overlap_head[g] && run_skip_all;
       end_gt_end[g] = !end_lt_end[g] && !end_eq_end[g];
-      pop_head[g] = take_head[g] || extend_head[g] || (combine_head[g] && end_eq_end[g]) || (absorb_head[g] && !end_gt_end[g]);
+      pop_head[g] = take_head[g] || extend_head[g] || (combine_head[g] && !end_gt_end[g]) || (absorb_head[g] && !end_gt_end[g]);
       trim_head[g] = (combine_head[g] || absorb_head[g]) && end_gt_end[g];
-      swap_head[g] = combine_head[g] && end_lt_end[g];
+      below_end[g] = head_valid[g] && !start_ge_end[g];
     end
   end
 
+  // the stack's top starts at run_end, so it is next unless a head starts
+  // below; taken from the per-head compares to keep it off the tree's path
+  assign stack_wins = stack_valid[0] && !(|below_end);
+
   assign heads_ready = &(head_valid | head_done);
-  assign all_done = &head_done;
+  assign all_done = (&head_done) && !stack_valid[0];
   assign active = (state == MERGE) && run_enable && heads_ready && entry_room;
   assign step = active && !all_done;
+  assign tree_step = step && !stack_wins;
+  assign stack_step = step && stack_wins;
   assign finish_run = active && all_done && run_valid;
   assign finish_symbol = active && all_done && !run_valid;
 
   // head write-back
-  assign pop = winner & pop_head & {8{step}};
-  assign trim = winner & trim_head & {8{step}};
-  assign swap = winner & swap_head & {8{step}};
+  assign pop = winner & pop_head & {8{tree_step}};
+  assign trim = winner & trim_head & {8{tree_step}};
 
   // winner's action
-  assign take = step && |(winner & take_head);
-  assign extend = step && |(winner & extend_head);
-  assign split = step && |(winner & split_head);
-  assign combine = step && |(winner & combine_head);
+  assign take = tree_step && |(winner & take_head);
+  assign extend = tree_step && |(winner & extend_head);
+  assign split = tree_step && |(winner & split_head);
+  assign combine = tree_step && |(winner & combine_head);
   assign shorten = |(winner & end_lt_end);
+  assign push = combine && shorten;
+
+  // the top of the stack against the running entry, as action 2
+  assign stack_masks_eq = (stack_pilot[0] == run_pilot) && (stack_skip[0] == run_skip);
+  assign stack_extend = stack_step && (stack_masks_eq || (run_skip_all && (stack_skip[0] == ALL_POSITIONS)));
+  assign stack_take = stack_step && !stack_extend;
+
+  // remainder stack, pushed by action 5 when the winner ends first
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stack_valid <= '0;
+    end else if (push) begin
+      stack_valid <= {stack_valid[STACK_DEPTH-2:0], 1'b1};
+    end else if (stack_step) begin
+      stack_valid <= {1'b0, stack_valid[STACK_DEPTH-1:1]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (push) begin
+      stack_end <= {stack_end[STACK_DEPTH-2:0], run_end};
+      stack_pilot <= {stack_pilot[STACK_DEPTH-2:0], run_pilot};
+      stack_skip <= {stack_skip[STACK_DEPTH-2:0], run_skip};
+    end else if (stack_step) begin
+      stack_end <= {13'd0, stack_end[STACK_DEPTH-1:1]};
+      stack_pilot <= {12'd0, stack_pilot[STACK_DEPTH-1:1]};
+      stack_skip <= {12'd0, stack_skip[STACK_DEPTH-1:1]};
+    end
+  end
 
   // running entry
   always_ff @(posedge clk) begin
@@ -167,6 +215,13 @@
       end
       run_pilot <= run_pilot | winner_pilot;
       run_skip <= run_skip | winner_skip;
+    end else if (stack_take) begin
+      run_start <= run_end;
+      run_end <= stack_end[0];
+      run_pilot <= stack_pilot[0];
+      run_skip <= stack_skip[0];
+    end else if (stack_extend) begin
+      run_end <= stack_end[0];
     end
   end
 
@@ -175,7 +230,7 @@
     if (!rst_n) begin
       emit_valid <= 1'b0;
     end else begin
-      emit_valid <= (take && run_valid) || split || finish_run || finish_symbol;
+      emit_valid <= (take && run_valid) || stack_take || split || finish_run || finish_symbol;
     end
   end
 
