--- a/tb/redm_tb.sv
+++ b/tb/redm_tb.sv
@@ -123,8 +123,13 @@
   logic [31:0] random_state = 32'h1;
   bit finishing = 1'b0;
   int stream_slots = 2 * ANTENNAS;
-  bit test_started = 1'b0;
   int test_stage = 0;
+  int run_seed = 1;
+  bit test_running = 1'b0;
+  int test_number = 0;
+  realtime test_deadline = 0.0;
+  int test_errors = 0;
+  string failed_tests = "";
 
   // case vectors
   string case_name = "";
@@ -220,6 +225,7 @@
   bit poller_active = 1'b0;
   bit ring_full_seen = 1'b0;
   int symbols_done_seen = 0;
+  bit refused_flag = 1'b0;
 
   // clocks
   initial begin
@@ -256,10 +262,10 @@
       return;
     end
     errors++;
-    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
+    $display("ERROR in %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
     if (errors >= ERROR_LIMIT) begin
       finishing = 1'b1;
-      $display("BENCH FAIL: %0d errors, stopped", errors);
+      $display("BENCH FAIL: %0d errors, stopped in %s", errors, test_name);
       $finish;
     end
   endfunction
@@ -1279,6 +1285,10 @@
       if (status[0]) begin
         error("STATUS shows MBIST running during traffic");
       end
+      if (status[5] !== refused_flag) begin
+        error($sformatf("STATUS 0x%08h during traffic, expected bit 5 (NUM_RB write refused) at %b", status,
+                        refused_flag));
+      end
       if (status[2]) begin
         ring_full_seen = 1'b1;
         if (status[24:16] < 9'd510) begin
@@ -1343,6 +1353,10 @@
       if (status[2:0] !== 3'b010) begin
         error($sformatf("STATUS 0x%08h after the run, expected the merge waiting and no MBIST", status));
       end
+      if (status[5] !== refused_flag) begin
+        error($sformatf("STATUS 0x%08h after the run, expected bit 5 (NUM_RB write refused) at %b", status,
+                        refused_flag));
+      end
       if (case_symbols % SLOT_SYMBOLS == 0 && status[24:16] !== 9'd0) begin
         error($sformatf("ring level %0d after the run", status[24:16]));
       end
@@ -1387,10 +1401,13 @@
     finishing = 1'b1;
     traffic_on = 1'b0;
     #(1.0);
+    if (errors > test_errors) begin
+      failed_tests = {failed_tests, " ", test_name};
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors", errors);
+      $display("BENCH FAIL: %0d errors, in%s", errors, failed_tests);
     end
     $finish;
   endtask
@@ -1486,6 +1503,7 @@
     apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(NUM_RB_RESET), what);
     apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, what);
     apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'h0, what);
+    apb_expect(ADDR_STATUS, 32'h20, 32'h0, what);
   endtask
 
   task automatic wait_mid_traffic();
@@ -1707,7 +1725,7 @@
     // reset values
     check_registers_reset("register after reset");
     apb_read(ADDR_STATUS, status);
-    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[24:16] !== 9'd0) begin
+    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[5] !== 1'b0 || status[24:16] !== 9'd0) begin
       error($sformatf("STATUS 0x%08h after reset", status));
     end
 
@@ -1738,7 +1756,7 @@
     apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
     apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'h0, "SYMBOLS_DONE after a write");
     apb_read(ADDR_STATUS, status);
-    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[24:16] !== 9'd0) begin
+    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[5] !== 1'b0 || status[24:16] !== 9'd0) begin
       error($sformatf("STATUS 0x%08h after a write", status));
     end
 
@@ -2754,167 +2772,729 @@
     ready_check = 1'b0;
   endtask
 
-  // watchdog
-  realtime watchdog_limit = 0.0;
-
-  initial begin
-    wait (watchdog_limit > 0.0);
-    #(watchdog_limit);
-    error($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit));
-    finish_bench();
-  end
-
-  initial begin
-    int seed;
-    seed = 1;
-    void'($value$plusargs("seed=%d", seed));
-    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
+  // num_rb guard
+  int num_rb_held = NUM_RB_RESET;
+
+  function automatic string answer(bit slverr);
+    if (slverr) begin
+      return "PSLVERR";
+    end
+    return "OKAY";
+  endfunction
+
+  // a taken write clears STATUS bit 5 and a refused one sets it
+  task automatic write_num_rb(logic [8:0] value, bit refuse, string what);
+    logic [31:0] unused;
+    bit slverr;
+    int waits;
+    apb_access(1'b1, ADDR_NUM_RB, {random_next()[31:9], value}, unused, slverr, waits);
+    if (slverr !== refuse) begin
+      error($sformatf("%s: NUM_RB write of 0x%03h answered %s, expected %s", what, value, answer(slverr),
+                      answer(refuse)));
+    end
+    if (!refuse) begin
+      num_rb_held = int'(value);
+    end
+    refused_flag = refuse;
+  endtask
+
+  task automatic check_num_rb(string what);
+    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(num_rb_held), what);
+    apb_expect(ADDR_STATUS, 32'h20, {26'h0, refused_flag, 5'h0}, what);
+  endtask
+
+  // the setup phase starts while rst_n is low, and rst_n rises before the access phase, so the whole access
+  // falls within the two pclk edges after the release
+  task automatic write_num_rb_at_release(logic [8:0] value);
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+    apb_acquire();
+    fork
+      apb_submit(1'b1, ADDR_NUM_RB, 32'(value), rdata, slverr, waits);
+      begin
+        @(posedge pclk);
+        #(3.0);
+        rst_n = 1'b1;
+      end
+    join
+    apb_release();
+    if (!slverr || waits > 2) begin
+      error($sformatf("NUM_RB write as the core reset ends: PSLVERR %b after %0d wait states", slverr, waits));
+    end
+  endtask
+
+  // presetn comes when the core has served the write and the bridge has not yet answered, and the first
+  // access after the release reads the outcome
+  task automatic write_num_rb_cut_by_apb_reset(logic [8:0] value, bit refuse);
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+    apb_acquire();
+    @(posedge pclk);
+    #(2.0);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_NUM_RB;
+    apb_pwdata = 32'(value);
+    @(posedge pclk);
+    #(2.0);
+    apb_penable = 1'b1;
+    repeat (2) @(posedge pclk);
+    #(7.0);
+    if (apb_pready) begin
+      error("NUM_RB write answered before the APB reset");
+    end
+    presetn = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    repeat (2) @(posedge pclk);
+    apb_quiet_check = 1'b1;
+    repeat (20) @(posedge pclk);
+    #(4.0);
+    presetn = 1'b1;
+    apb_quiet_check = 1'b0;
+    apb_submit(1'b0, ADDR_NUM_RB, '0, rdata, slverr, waits);
+    apb_release();
+    if (!refuse) begin
+      num_rb_held = int'(value);
+    end
+    refused_flag = refuse;
+    if (slverr || rdata[8:0] !== 9'(num_rb_held)) begin
+      error($sformatf("first access after the APB reset cut a NUM_RB write: PSLVERR %b, NUM_RB 0x%03h, not 0x%03h",
+                      slverr, rdata[8:0], num_rb_held));
+    end
+    apb_expect(ADDR_STATUS, 32'h20, {26'h0, refused_flag, 5'h0}, "STATUS after a NUM_RB write cut by the APB reset");
+  endtask
+
+  task automatic test_num_rb_guard();
+    logic [37:0] mbist;
+    bit previous;
+    num_rb_held = NUM_RB_RESET;
+    refused_flag = 1'b0;
+
+    // taken while ENABLE is 0
+    write_num_rb(9'h0C3, 1'b0, "first write after reset");
+    check_num_rb("NUM_RB written with ENABLE 0");
+    write_num_rb(9'h1FF, 1'b0, "second write with ENABLE 0");
+    check_num_rb("NUM_RB written twice with ENABLE 0");
+
+    // refused while ENABLE is 1, also for the value it holds
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb(9'h055, 1'b1, "first access after ENABLE was set");
+    check_num_rb("NUM_RB after a refused write");
+    write_num_rb(9'h1FF, 1'b1, "write of the held value with ENABLE 1");
+    write_num_rb(9'h0AA, 1'b1, "third write with ENABLE 1");
+    check_num_rb("NUM_RB after three refused writes");
+
+    // other writes and the APB and TAP resets keep the flag
+    apb_write(ADDR_CTRL, 32'h1);
+    apb_write(ADDR_DESC_READY, 32'h0);
+    apb_write(ADDR_STATUS, 32'h0);
+    apb_write(ADDR_SYMBOLS_DONE, 32'h0);
+    check_num_rb("NUM_RB after writes to other registers");
+    apb_acquire();
+    @(posedge pclk);
+    #(3.0);
+    presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    apb_quiet_check = 1'b1;
+    repeat (4) @(posedge pclk);
+    #(4.0);
+    presetn = 1'b1;
+    apb_quiet_check = 1'b0;
+    apb_release();
+    check_num_rb("NUM_RB after the APB reset");
+    trst_n = 1'b0;
+    tap_state = TLR;
+    #(100.0);
+    trst_n = 1'b1;
+    check_num_rb("NUM_RB after the TAP reset");
+    apb_expect(ADDR_CTRL, 32'h3, 32'h1, "CTRL after the APB and TAP resets");
+
+    // the first access after ENABLE is cleared is taken
+    apb_write(ADDR_CTRL, 32'h0);
+    write_num_rb(9'h111, 1'b0, "first access after ENABLE was cleared");
+    check_num_rb("NUM_RB written after ENABLE was cleared");
+
+    // clearing ENABLE leaves the flag
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb(9'h0EE, 1'b1, "write with ENABLE set again");
+    apb_write(ADDR_CTRL, 32'h0);
+    check_num_rb("NUM_RB after ENABLE was cleared");
+    write_num_rb(9'h0EE, 1'b0, "write after ENABLE was cleared");
+    check_num_rb("NUM_RB after a refused and a taken write");
+
+    // a write cut by presetn is refused or taken in the core all the same
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb_cut_by_apb_reset(9'h0AB, 1'b1);
+    apb_write(ADDR_CTRL, 32'h0);
+    write_num_rb_cut_by_apb_reset(9'h0AB, 1'b0);
+
+    // SLOT_STOP alone clears ENABLE, and a stop with nothing under way completes at once
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb(9'h100, 1'b1, "write with ENABLE 1 before SLOT_STOP");
+    apb_write(ADDR_CTRL, 32'h2);
+    write_num_rb(9'h101, 1'b0, "first access after SLOT_STOP with ENABLE 0");
+    apb_write(ADDR_CTRL, 32'h3);
+    write_num_rb(9'h102, 1'b0, "first access after a stop with nothing under way");
+    apb_expect(ADDR_STATUS, 32'h28, 32'h8, "STATUS after a stop with nothing under way");
+    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(num_rb_held), "NUM_RB after a stop with nothing under way");
+
+    // the core reset clears the flag, and writes while rst_n is low and in the two pclk edges after have
+    // no effect
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb(9'h0F0, 1'b1, "write before the core reset");
+    check_num_rb("NUM_RB before the core reset");
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    repeat (6) @(posedge pclk);
+    apb_expect_error(1'b1, ADDR_NUM_RB, 32'h0F0, 2, "NUM_RB write during the core reset");
+    write_num_rb_at_release(9'h0F0);
+    num_rb_held = NUM_RB_RESET;
+    refused_flag = 1'b0;
+    repeat (20) @(posedge pclk);
+    check_num_rb("NUM_RB after writes during and right after the core reset");
+    apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the core reset");
+
+    // during MBIST the write is refused only while ENABLE is 1
+    tap_reset_by_tms();
+    mbist_set_run(1'b1, previous);
+    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS while MBIST runs");
+    write_num_rb(9'h00C, 1'b0, "write during MBIST with ENABLE 0");
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb(9'h0C0, 1'b1, "write during MBIST with ENABLE 1");
+    check_num_rb("NUM_RB after a refused write during MBIST");
+    apb_write(ADDR_CTRL, 32'h0);
+    write_num_rb(9'h0C0, 1'b0, "write during MBIST after ENABLE was cleared");
+    check_num_rb("NUM_RB after writes during MBIST");
+    apb_write(ADDR_CTRL, 32'h1);
+    write_num_rb(9'h0C1, 1'b1, "write during MBIST with ENABLE set again");
+    check_num_rb("NUM_RB at the end of MBIST");
+    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the writes during MBIST");
+    mbist_wait_done(mbist);
+    mbist_set_run(1'b0, previous);
+    pulse_core_reset();
+    num_rb_held = NUM_RB_RESET;
+    refused_flag = 1'b0;
+    check_num_rb("NUM_RB after MBIST and the core reset");
+
+    // a refused write in mid-traffic leaves the carrier as it was
+    start_phase(RESET_SYMBOLS);
+    configure_core(1'b1);
+    num_rb_held = num_rb;
+    hold_check = 1'b1;
+    traffic_on = 1'b1;
+    wait_cycles(4);
+    ready_check = 1'b1;
+    wait_data_beats(1);
+    write_num_rb(9'(num_rb / 2), 1'b1, "write in the first symbol of the traffic");
+    check_num_rb("NUM_RB in the traffic after a refused write");
+    wait_phase_done();
+    ready_check = 1'b0;
+    check_phase_end();
+    check_num_rb("NUM_RB after the traffic");
+  endtask
+
+  // as end_race_trial with the stop requested, but with a NUM_RB write of a new value in place of the CTRL
+  // write
+  task automatic num_rb_race_trial(int offset, output int landed, output bit refused);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [31:0] control;
+    logic [31:0] value;
+    bit slverr;
+    int waits;
+    int write_start;
+    int release_cycle;
+    start_traffic(SLOT_SYMBOLS);
+    phase_symbols = SLOT_SYMBOLS - 1;
+    phase_beats[0] = prefix_beats[0][SLOT_SYMBOLS - 1];
+    phase_beats[1] = prefix_beats[1][SLOT_SYMBOLS - 1];
+    apb_write(ADDR_DESC_READY, 32'(1 << (slots_done % 2)));
+    apb_write(ADDR_CTRL, 32'h3);
+    wait_phase_done();
+
+    @(posedge pclk);
+    write_start = cycle + 30;
+    release_cycle = write_start + offset - end_delay;
+    fork
+      begin
+        repeat (3) @(posedge pclk);
+        apb_access(1'b1, ADDR_NUM_RB, 32'(num_rb + 1), rdata, slverr, waits);
+      end
+      begin
+        while (cycle < release_cycle) begin
+          @(posedge clk);
+        end
+        release_cycle = cycle;
+        phase_symbols = SLOT_SYMBOLS;
+        phase_beats[0] = prefix_beats[0][SLOT_SYMBOLS];
+        phase_beats[1] = prefix_beats[1][SLOT_SYMBOLS];
+      end
+    join
+
+    wait_cycles(200);
+    apb_read(ADDR_STATUS, status);
+    apb_read(ADDR_CTRL, control);
+    apb_read(ADDR_NUM_RB, value);
+    landed = symbol_eos_issue[SLOT_SYMBOLS - 1] - write_start;
+    refused = slverr;
+    if (control[1:0] !== 2'b00 || !status[3]) begin
+      error($sformatf("CTRL %b, STATUS 0x%08h: no completed stop with the last command %0d cycles after a NUM_RB write",
+                      control[1:0], status, landed));
+    end
+    if (value[8:0] !== 9'(slverr ? num_rb : num_rb + 1) || status[5] !== slverr) begin
+      error($sformatf("last command %0d cycles after a NUM_RB write that answered %s, then NUM_RB 0x%03h, %s %b",
+                      landed, answer(slverr), value[8:0], "STATUS bit 5", status[5]));
+    end
+
+    // back to the size of the case before the next slot
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    apb_expect(ADDR_STATUS, 32'h28, 32'h8, "STATUS after NUM_RB was written with the carrier stopped");
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_phase_done();
+    slots_done++;
+    end_delay = symbol_eos_issue[SLOT_SYMBOLS - 1] - release_cycle;
+    expect_slots_done(slots_done, "SYMBOLS_DONE after a NUM_RB write at the end of the slot");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after a NUM_RB write at the end of the slot");
+  endtask
+
+  task automatic test_num_rb_stop();
+    int latency;
+    int edge_offset;
+    int edge_landed;
+    bit met;
+    load_plain_case(1);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_descriptors(0);
+    write_plain_descriptors(1);
+    apb_write(ADDR_CTRL, 32'h1);
+    ready_check = 1'b1;
+    write_latency(latency);
+
+    // the offset at which a write of ENABLE 1 meets the edge of a completing stop
+    edge_offset = 0;
+    edge_landed = -1;
+    for (int offset = latency - 8; offset <= latency + 8 && edge_landed < 0; offset++) begin
+      string outcome;
+      int landed;
+      bit complete;
+      end_race_trial(1'b1, 2'b01, offset, landed, complete, outcome);
+      if (complete) begin
+        edge_offset = offset;
+        edge_landed = landed;
+      end
+    end
+    if (edge_landed < 0) begin
+      error("no write of ENABLE met the edge of a completing stop");
+      ready_check = 1'b0;
+      return;
+    end
+    $display("a write of ENABLE meets the edge of the completing stop with the last command %0d cycles after it",
+             edge_landed);
+
+    // NUM_RB writes around that edge, refused up to and including it
+    met = 1'b0;
+    for (int offset = edge_offset - 2; offset <= edge_offset + 2; offset++) begin
+      int landed;
+      bit refused;
+      num_rb_race_trial(offset, landed, refused);
+      $display("last command %0d cycles after a NUM_RB write: %s", landed, answer(refused));
+      if (refused != (landed >= edge_landed)) begin
+        error($sformatf("last command %0d cycles after a NUM_RB write that answered %s, the stop completes at %0d",
+                        landed, answer(refused), edge_landed));
+      end
+      met |= landed == edge_landed;
+    end
+    if (!met) begin
+      error("no NUM_RB write met the edge of the completing stop");
+    end
+    ready_check = 1'b0;
+  endtask
+
+  // test sequence
+  string test_list [$];
+
+  function automatic bit known_test(string name);
+    case (name)
+      "workload", "random_ready", "ring_fill", "two_slots", "reset_core", "reset_apb", "reset_tap", "apb_regs",
+      "mbist_pass", "mbist_fail", "tap_reset", "test_mode", "slot_stop", "slot_stop_cases", "slot_stop_resets",
+      "slot_stop_edges", "num_rb_guard", "num_rb_stop": return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic realtime test_limit(string name);
+    case (name)
+      "workload", "random_ready", "ring_fill": return 300000.0;
+      "reset_core", "reset_apb", "reset_tap": return 100000.0;
+      "slot_stop", "slot_stop_cases", "slot_stop_resets", "slot_stop_edges", "num_rb_stop": return 250000.0;
+      default: return 80000.0;
+    endcase
+  endfunction
+
+  function automatic void split_tests(string text);
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        test_list.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  // each test of a run starts from its own data and from all three resets, and the bench's switches, seed
+  // and slot counts start afresh, so that a test checks what it checks in a run of its own
+  task automatic begin_test(string name);
+    test_name = name;
+    test_deadline = $realtime + test_limit(name);
+    monitor_on = 1'b0;
+    traffic_on = 1'b0;
+    fft_hold = 1'b0;
+    fft_gaps = 1'b0;
+    fft_pad = 1'b0;
+    ready_random = 1'b0;
+    ready_lagging = 1'b0;
+    timing_check = 1'b0;
+    core_quiet_check = 1'b0;
+    ready_check = 1'b0;
+    hold_check = 1'b0;
+    apb_quiet_check = 1'b0;
+    stop_poller();
+    while (apb_busy || apb_pending || tap_pending) begin
+      @(posedge pclk);
+    end
+
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    trst_n = 1'b0;
+    tck_run = 1'b1;
+    jtag_tms = 1'b1;
+    jtag_tdi = 1'b0;
+    random_state = 32'(run_seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
     if (random_state == 0) begin
       random_state = 32'h1;
     end
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
-    case (test_name)
-      "workload", "random_ready", "ring_fill": watchdog_limit = 300000.0;
-      "reset_core", "reset_apb", "reset_tap": watchdog_limit = 100000.0;
-      "slot_stop", "slot_stop_cases", "slot_stop_resets", "slot_stop_edges": watchdog_limit = 250000.0;
-      default: watchdog_limit = 80000.0;
-    endcase
+    ring_full_seen = 1'b0;
+    symbols_done_seen = 0;
+    refused_flag = 1'b0;
+    test_stage = 0;
+    slots_done = 0;
+    end_delay = 0;
+
+    case_name = "";
+    num_rb = 0;
+    case_symbols = 0;
+    command_total = 0;
     foreach (prefix_beats[k, n]) prefix_beats[k][n] = 0;
     foreach (fft_lengths[n]) fft_lengths[n] = '0;
-    case (test_name)
-      "workload", "random_ready", "reset_core", "reset_apb", "reset_tap", "tap_reset": load_case("workload");
+    foreach (desc_written[i]) desc_written[i] = 0;
+    case (name)
+      "workload", "random_ready", "reset_core", "reset_apb", "reset_tap", "tap_reset", "num_rb_guard":
+        load_case("workload");
       "ring_fill": load_case("ring_fill");
       "two_slots", "test_mode": load_case("two_slots");
-      "apb_regs", "mbist_pass", "mbist_fail": ;
-      "slot_stop", "slot_stop_cases", "slot_stop_resets", "slot_stop_edges": ;
-      default: begin
-        error($sformatf("unknown test %s", test_name));
-        finish_bench();
-      end
+      default: ;
     endcase
     start_phase(0);
-    test_mode = test_name == "test_mode";
+    $display("test %s starts at %0.0f ns", name, $realtime);
+    test_mode = name == "test_mode";
     reset_all();
-    test_started = 1'b1;
+  endtask
+
+  task automatic end_test();
+    if (errors > test_errors) begin
+      failed_tests = {failed_tests, " ", test_name};
+      $display("test %s failed with %0d errors at %0.0f ns", test_name, errors - test_errors, $realtime);
+    end else begin
+      $display("test %s passed at %0.0f ns", test_name, $realtime);
+    end
+    test_errors = errors;
+  endtask
+
+  // watchdog, with each test's own limit from its start
+  initial begin
+    forever begin
+      #(1000.0);
+      if (test_deadline > 0.0 && $realtime > test_deadline) begin
+        error($sformatf("watchdog: test %s not finished %0.0f ns after it started", test_name, test_limit(test_name)));
+        finish_bench();
+      end
+    end
+  end
+
+  initial begin
+    string tests;
+    void'($value$plusargs("seed=%d", run_seed));
+    if (!$value$plusargs("test=%s", tests)) begin
+      tests = "workload";
+    end
+    $display("tests %s, seed %0d, clk period %0.3f ns", tests, run_seed, clk_period);
+    split_tests(tests);
+    foreach (test_list[i]) begin
+      if (!known_test(test_list[i])) begin
+        test_name = test_list[i];
+        error($sformatf("unknown test '%s' in +test=%s", test_list[i], tests));
+        finish_bench();
+      end
+    end
+    foreach (test_list[i]) begin
+      begin_test(test_list[i]);
+      test_running = 1'b1;
+      test_number++;
+      while (test_running) begin
+        @(test_running);
+      end
+      end_test();
+    end
+    finish_bench();
   end
 
   // one process per test keeps each generated coroutine small
   initial begin
-    wait (test_started);
-    if (test_name == "workload" || test_name == "random_ready" || test_name == "ring_fill") begin
-      test_stream(test_name == "random_ready");
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "workload" || test_name == "random_ready" || test_name == "ring_fill") begin
+        test_stream(test_name == "random_ready");
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "two_slots") begin
-      test_two_slots();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "two_slots") begin
+        test_two_slots();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "reset_core") begin
-      test_reset_core();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "reset_core") begin
+        test_reset_core();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "reset_apb") begin
-      test_reset_apb();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "reset_apb") begin
+        test_reset_apb();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "reset_tap") begin
-      test_reset_tap();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "reset_tap") begin
+        test_reset_tap();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "apb_regs") begin
-      test_apb_registers();
-      test_stage = 1;
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "apb_regs") begin
+        test_apb_registers();
+        test_stage = 1;
+      end
     end
   end
 
   initial begin
-    wait (test_stage == 1);
-    test_apb_window();
-    test_stage = 2;
+    forever begin
+      wait (test_stage == 1);
+      test_apb_window();
+      test_stage = 2;
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (test_stage == 2);
+      test_apb_mbist();
+      test_stage = 0;
+      test_running = 1'b0;
+    end
   end
 
   initial begin
-    wait (test_stage == 2);
-    test_apb_mbist();
-    finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "mbist_pass" || test_name == "mbist_fail") begin
+        test_mbist(test_name == "mbist_fail");
+        test_running = 1'b0;
+      end
+    end
+  end
+
+  initial begin
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "test_mode") begin
+        test_capture_mode();
+        test_running = 1'b0;
+      end
+    end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "mbist_pass" || test_name == "mbist_fail") begin
-      test_mbist(test_name == "mbist_fail");
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "tap_reset") begin
+        test_tap_reset();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "test_mode") begin
-      test_capture_mode();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "slot_stop") begin
+        test_slot_stop();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "tap_reset") begin
-      test_tap_reset();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "slot_stop_cases") begin
+        test_slot_stop_cases();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "slot_stop") begin
-      test_slot_stop();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "slot_stop_resets") begin
+        test_slot_stop_resets();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "slot_stop_cases") begin
-      test_slot_stop_cases();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "slot_stop_edges") begin
+        test_slot_stop_edges();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "slot_stop_resets") begin
-      test_slot_stop_resets();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "num_rb_guard") begin
+        test_num_rb_guard();
+        test_running = 1'b0;
+      end
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "slot_stop_edges") begin
-      test_slot_stop_edges();
-      finish_bench();
+    int seen;
+    seen = 0;
+    forever begin
+      while (test_number == seen) begin
+        @(test_number);
+      end
+      seen = test_number;
+      if (test_name == "num_rb_stop") begin
+        test_num_rb_stop();
+        test_running = 1'b0;
+      end
     end
   end
 
