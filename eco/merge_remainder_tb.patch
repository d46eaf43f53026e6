--- a/tb/redm_tb.sv
+++ b/tb/redm_tb.sv
@@ -193,6 +193,7 @@
   bit ready_check = 1'b0;
   bit hold_check = 1'b0;
   bit apb_quiet_check = 1'b0;
+  bit class_check = 1'b0;
 
   // bus masters
   localparam int TAP_MOVES = 0;
@@ -650,6 +651,10 @@
     int index;
     int command;
     logic [135:0] expected;
+    if (class_check) begin
+      accept_class_beat(antenna, stream, beat);
+      return;
+    end
     index = beat_count[antenna][stream];
     progress++;
     if (index >= phase_beats[stream]) begin
@@ -3116,6 +3121,383 @@
     ready_check = 1'b0;
   endtask
 
+  // merge class rule
+  localparam int RE_DATA = 0;
+  localparam int RE_PILOT = 1;
+  localparam int RE_SKIP = 2;
+  int carrier_res = 0;
+  int slot_descriptors [8];
+  byte rule_class [MAX_SYMBOLS][4096];
+  int class_cursor [ANTENNAS][2];
+
+  function automatic string class_name(int value);
+    case (value)
+      RE_SKIP: return "skip";
+      RE_PILOT: return "pilot";
+      default: return "data";
+    endcase
+  endfunction
+
+  function automatic logic [63:0] descriptor_word(logic [13:0] symbols, int start_rb, int start_k, int len_rb,
+                                                  int len_k, int period_rb, int count);
+    return {1'b0, symbols, 9'(start_rb), 4'(start_k), 9'(len_rb), 4'(len_k), 9'(period_rb), 9'(count), 5'h0};
+  endfunction
+
+  // each generator starts with an empty last descriptor
+  function automatic void clear_slot(int memory);
+    for (int w = 0; w < DESC_WORDS; w++) begin
+      desc_words[memory * DESC_WORDS + w] = '0;
+    end
+    for (int g = 0; g < 8; g++) begin
+      desc_words[memory * DESC_WORDS + 16 * g] = {1'b1, 63'h0};
+      slot_descriptors[g] = 0;
+    end
+  endfunction
+
+  function automatic void add_descriptor(int memory, int generator, logic [13:0] symbols, int start, int length,
+                                         int period_rb, int count, logic [11:0] pilot_mask, logic [11:0] skip_mask);
+    int base;
+    int index;
+    base = memory * DESC_WORDS + 16 * generator;
+    index = slot_descriptors[generator];
+    if (index > 0) begin
+      desc_words[base + 2 * index - 2][63] = 1'b0;
+    end
+    desc_words[base + 2 * index] = descriptor_word(symbols, start / 12, start % 12, length / 12, length % 12,
+                                                   period_rb, count);
+    desc_words[base + 2 * index][63] = 1'b1;
+    desc_words[base + 2 * index + 1] = {40'h0, pilot_mask, skip_mask};
+    slot_descriptors[generator]++;
+  endfunction
+
+  // classes of a slot's symbols by the OR over every run that covers an RE, walked from the descriptor words
+  function automatic void rule_slot_classes(int memory, int first_symbol);
+    bit pilot_bit [4096];
+    bit skip_bit [4096];
+    for (int s = 0; s < SLOT_SYMBOLS; s++) begin
+      for (int r = 0; r < carrier_res; r++) begin
+        pilot_bit[r] = 1'b0;
+        skip_bit[r] = 1'b0;
+      end
+      for (int g = 0; g < 8; g++) begin
+        for (int d = 0; d < 8; d++) begin
+          logic [63:0] a;
+          logic [63:0] b;
+          a = desc_words[memory * DESC_WORDS + 16 * g + 2 * d];
+          b = desc_words[memory * DESC_WORDS + 16 * g + 2 * d + 1];
+          if (a[49 + s]) begin
+            for (int i = 0; i < int'(a[13:5]); i++) begin
+              int start;
+              int finish;
+              start = (int'(a[48:40]) + i * int'(a[22:14])) * 12 + int'(a[39:36]);
+              finish = start + int'(a[35:27]) * 12 + int'(a[26:23]);
+              for (int r = start; r < finish && r < carrier_res; r++) begin
+                pilot_bit[r] |= b[12 + r % 12];
+                skip_bit[r] |= b[r % 12];
+              end
+            end
+          end
+          if (a[63]) begin
+            break;
+          end
+        end
+      end
+      for (int r = 0; r < carrier_res; r++) begin
+        rule_class[first_symbol + s][r] = skip_bit[r] ? RE_SKIP : pilot_bit[r] ? RE_PILOT : RE_DATA;
+      end
+    end
+  endfunction
+
+  function automatic int next_class_re(int symbol, int stream, int from);
+    int wanted;
+    wanted = (stream == 0) ? RE_PILOT : RE_DATA;
+    for (int r = from; r < carrier_res; r++) begin
+      if (rule_class[symbol][r] == wanted) begin
+        return r;
+      end
+    end
+    return carrier_res;
+  endfunction
+
+  // beats are compared RE by RE, since where a burst splits a stream is the list's choice
+  function automatic void accept_class_beat(int antenna, int stream, logic [135:0] beat);
+    int symbol;
+    int count;
+    int first;
+    int last;
+    bit matched;
+    string where;
+    symbol = last_count[antenna][stream];
+    where = $sformatf("antenna %0d %s symbol %0d", antenna, stream_name(stream), symbol);
+    progress++;
+    beat_count[antenna][stream]++;
+    if (symbol >= phase_symbols) begin
+      error($sformatf("antenna %0d %s: beat after the last symbol (%s)", antenna, stream_name(stream),
+                      beat_text(beat)));
+      return;
+    end
+
+    // end of symbol
+    if (beat[128]) begin
+      int missing;
+      missing = next_class_re(symbol, stream, class_cursor[antenna][stream]);
+      if (beat[135:132] != 4'h0 || beat[127:0] != '0) begin
+        error($sformatf("%s: end beat %s", where, beat_text(beat)));
+      end
+      if (missing < carrier_res) begin
+        error($sformatf("%s: ended without RE %0d", where, missing));
+      end
+      last_count[antenna][stream]++;
+      class_cursor[antenna][stream] = 0;
+      if (eos_seen_edge[antenna][symbol] == 0) begin
+        eos_seen_edge[antenna][symbol] = cycle;
+      end
+      return;
+    end
+
+    case (beat[135:132])
+      4'b0001: count = 1;
+      4'b0011: count = 2;
+      4'b0111: count = 3;
+      4'b1111: count = 4;
+      default: begin
+        error($sformatf("%s: beat %s", where, beat_text(beat)));
+        return;
+      end
+    endcase
+    if (count < 4 && (beat[127:0] >> (32 * count)) != '0) begin
+      error($sformatf("%s: lanes above keep not 0 in %s", where, beat_text(beat)));
+    end
+
+    // the cursor moves past a misplaced RE of the symbol, so that it is reported once
+    matched = 1'b1;
+    first = -1;
+    last = -1;
+    for (int lane = 0; lane < count; lane++) begin
+      logic [31:0] word;
+      int expected;
+      int seen;
+      word = beat[32 * lane +: 32];
+      seen = int'(word[11:0]);
+      expected = next_class_re(symbol, stream, class_cursor[antenna][stream]);
+      if (expected < carrier_res && word === re_word(antenna, symbol, expected)) begin
+        class_cursor[antenna][stream] = expected + 1;
+        if (first < 0) first = expected;
+        last = expected;
+        continue;
+      end
+      matched = 1'b0;
+      if (seen < carrier_res && word === re_word(antenna, symbol, seen)) begin
+        error($sformatf("%s: RE %0d seen, of class %s by the rule, where %s", where, seen,
+                        class_name(rule_class[symbol][seen]),
+                        (expected < carrier_res) ? $sformatf("RE %0d was next", expected) : "none was left"));
+        if (seen >= class_cursor[antenna][stream]) begin
+          class_cursor[antenna][stream] = seen + 1;
+        end
+      end else begin
+        error($sformatf("%s: word %h is no RE of the symbol", where, word));
+      end
+    end
+    if (matched && last - first > 3) begin
+      error($sformatf("%s: REs %0d to %0d in one beat", where, first, last));
+    end
+  endfunction
+
+  function automatic bit classes_complete();
+    for (int a = 0; a < ANTENNAS; a++) begin
+      if (fft_symbol[a] < phase_symbols) return 1'b0;
+      for (int k = 0; k < 2; k++) begin
+        if (last_count[a][k] < phase_symbols) return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic wait_classes_done();
+    int last_progress;
+    realtime last_change;
+    last_progress = progress;
+    last_change = $realtime;
+    while (!classes_complete()) begin
+      #(100.0);
+      if (progress != last_progress) begin
+        last_progress = progress;
+        last_change = $realtime;
+      end else if ($realtime - last_change > 20000.0) begin
+        for (int a = 0; a < ANTENNAS; a++) begin
+          $display("antenna %0d: FFT symbol %0d RE %0d, pilot symbols ended %0d, data symbols ended %0d", a,
+                   fft_symbol[a], fft_position[a], last_count[a][0], last_count[a][1]);
+        end
+        error("traffic stopped");
+        finish_bench();
+      end
+    end
+    wait_cycles(200);
+  endtask
+
+  // generator 0 a pilot interval [0, 10), generator 1 a masked run [2, 20) with both masks 0, generator 2
+  // skip intervals [0, 2) and [4, 6)
+  function automatic void pilot_skip_slot(int memory);
+    clear_slot(memory);
+    add_descriptor(memory, 0, 14'h3fff, 0, 10, 0, 1, 12'hfff, 12'h000);
+    add_descriptor(memory, 1, 14'h3fff, 2, 18, 0, 1, 12'h000, 12'h000);
+    add_descriptor(memory, 2, 14'h3fff, 0, 2, 0, 1, 12'h000, 12'hfff);
+    add_descriptor(memory, 2, 14'h3fff, 4, 2, 0, 1, 12'h000, 12'hfff);
+  endfunction
+
+  // a skip gap [24, 72) over two masked runs of the carrier, and one-RE pilots at REs 23 and 71
+  function automatic void skip_gap_slot(int memory);
+    clear_slot(memory);
+    add_descriptor(memory, 0, 14'h3fff, 24, 48, 0, 1, 12'h000, 12'hfff);
+    add_descriptor(memory, 2, 14'h3fff, 0, 96, 0, 1, 12'h000, 12'h030);
+    add_descriptor(memory, 3, 14'h3fff, 0, 96, 0, 1, 12'h555, 12'h000);
+    add_descriptor(memory, 4, 14'h3fff, 23, 1, 4, 2, 12'hfff, 12'h000);
+  endfunction
+
+  function automatic int random_below(int limit);
+    return int'(random_next() % 32'(limit));
+  endfunction
+
+  // runs of one generator ascend without overlap, half of them start on an RB, and some run past the carrier
+  function automatic void random_slot(int memory);
+    clear_slot(memory);
+    for (int g = 0; g < 8; g++) begin
+      int floor;
+      int descriptors;
+      floor = 0;
+      descriptors = 1 + random_below(4);
+      for (int d = 0; d < descriptors; d++) begin
+        int start;
+        int length;
+        int count;
+        int period_rb;
+        logic [11:0] pilot_mask;
+        logic [11:0] skip_mask;
+        start = floor + random_below(carrier_res / 4 + 1);
+        if (random_below(2) == 1) begin
+          start = (start + 11) / 12 * 12;
+        end
+        if (start >= carrier_res + 24) begin
+          break;
+        end
+        length = 1 + random_below(30);
+        count = 1 + random_below(3);
+        period_rb = (length + 11) / 12 + random_below(2);
+        case (random_below(4))
+          0: begin
+            pilot_mask = 12'h000;
+            skip_mask = 12'hfff;
+          end
+          1: begin
+            pilot_mask = 12'hfff;
+            skip_mask = 12'h000;
+          end
+          default: begin
+            pilot_mask = random_next()[11:0];
+            skip_mask = random_next()[11:0] & random_next()[11:0] & random_next()[11:0];
+          end
+        endcase
+        add_descriptor(memory, g, random_next()[13:0] | random_next()[13:0], start, length, period_rb, count,
+                       pilot_mask, skip_mask);
+        floor = start + (count - 1) * period_rb * 12 + length;
+      end
+    end
+  endfunction
+
+  function automatic void build_slot(int memory, int slot);
+    case (test_name)
+      "merge_pilot_skip": pilot_skip_slot(memory);
+      "merge_skip_gap": skip_gap_slot(memory);
+      default: random_slot(memory);
+    endcase
+    rule_slot_classes(memory, SLOT_SYMBOLS * slot);
+  endfunction
+
+  task automatic feed_class_slots(int slots);
+    logic [31:0] flags;
+    for (int slot = 2; slot < slots; slot++) begin
+      int memory;
+      memory = slot % 2;
+      do begin
+        #(500.0);
+        apb_read(ADDR_DESC_READY, flags);
+      end while (flags[memory]);
+      build_slot(memory, slot);
+      write_descriptors(memory);
+      apb_write(ADDR_DESC_READY, 32'(1 << memory));
+    end
+  endtask
+
+  // slots of a carrier compared with the class rule on every stream
+  task automatic run_class_slots(int rb, int slots);
+    num_rb = rb;
+    carrier_res = 12 * rb;
+    case_symbols = SLOT_SYMBOLS * slots;
+    command_total = 0;
+    for (int s = 0; s < case_symbols; s++) begin
+      fft_lengths[s] = 32'(carrier_res);
+      symbol_first_command[s] = 0;
+      symbol_eos_command[s] = 0;
+    end
+    start_phase(case_symbols);
+    foreach (class_cursor[a, k]) class_cursor[a][k] = 0;
+    class_check = 1'b1;
+
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    for (int slot = 0; slot < slots && slot < 2; slot++) begin
+      build_slot(slot, slot);
+      write_descriptors(slot);
+      apb_write(ADDR_DESC_READY, 32'(1 << slot));
+    end
+    apb_write(ADDR_CTRL, 32'h1);
+    fork
+      feed_class_slots(slots);
+    join_none
+    hold_check = 1'b1;
+    traffic_on = 1'b1;
+    wait_cycles(4);
+    ready_check = 1'b1;
+    wait_classes_done();
+    ready_check = 1'b0;
+    traffic_on = 1'b0;
+    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'(case_symbols), "SYMBOLS_DONE after the slots");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after the slots");
+    $display("NUM_RB %0d, slots %0d: %0d pilot and %0d data beats on antenna 0", num_rb, slots, beat_count[0][0],
+             beat_count[0][1]);
+  endtask
+
+  // the rule's classes of the two fixed slots, typed in
+  function automatic int typed_class(int r);
+    if (test_name == "merge_pilot_skip") begin
+      if (r < 2 || r == 4 || r == 5) return RE_SKIP;
+      return (r < 10) ? RE_PILOT : RE_DATA;
+    end
+    if ((r >= 24 && r < 72) || r % 12 == 4 || r % 12 == 5) return RE_SKIP;
+    return (r % 2 == 0 || r == 23) ? RE_PILOT : RE_DATA;
+  endfunction
+
+  task automatic test_merge_fixed(int rb);
+    run_class_slots(rb, 1);
+    for (int s = 0; s < SLOT_SYMBOLS; s++) begin
+      for (int r = 0; r < carrier_res; r++) begin
+        if (rule_class[s][r] != typed_class(r)) begin
+          error($sformatf("symbol %0d RE %0d: the rule gives %s, the case says %s", s, r,
+                          class_name(rule_class[s][r]), class_name(typed_class(r))));
+        end
+      end
+    end
+  endtask
+
+  // three carriers of four slots each, NUM_RB 2 to 16, with the resets between them
+  task automatic test_merge_random();
+    for (int carrier = 0; carrier < 3; carrier++) begin
+      if (carrier > 0) begin
+        reset_all();
+      end
+      run_class_slots(2 + random_below(15), 4);
+    end
+  endtask
+
   // test sequence
   string test_list [$];
 
@@ -3123,7 +3505,8 @@
     case (name)
       "workload", "random_ready", "ring_fill", "two_slots", "reset_core", "reset_apb", "reset_tap", "apb_regs",
       "mbist_pass", "mbist_fail", "tap_reset", "test_mode", "slot_stop", "slot_stop_cases", "slot_stop_resets",
-      "slot_stop_edges", "num_rb_guard", "num_rb_stop": return 1'b1;
+      "slot_stop_edges", "num_rb_guard", "num_rb_stop", "merge_pilot_skip", "merge_skip_gap", "merge_random":
+        return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -3133,6 +3516,7 @@
       "workload", "random_ready", "ring_fill": return 300000.0;
       "reset_core", "reset_apb", "reset_tap": return 100000.0;
       "slot_stop", "slot_stop_cases", "slot_stop_resets", "slot_stop_edges", "num_rb_stop": return 250000.0;
+      "merge_random": return 150000.0;
       default: return 80000.0;
     endcase
   endfunction
@@ -3165,6 +3549,7 @@
     ready_check = 1'b0;
     hold_check = 1'b0;
     apb_quiet_check = 1'b0;
+    class_check = 1'b0;
     stop_poller();
     while (apb_busy || apb_pending || tap_pending) begin
       @(posedge pclk);
@@ -3496,6 +3881,36 @@
         test_running = 1'b0;
       end
     end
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
+      if (test_name == "merge_pilot_skip" || test_name == "merge_skip_gap") begin
+        test_merge_fixed((test_name == "merge_pilot_skip") ? 2 : 8);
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
+      if (test_name == "merge_random") begin
+        test_merge_random();
+        test_running = 1'b0;
+      end
+    end
   end
 
 endmodule
