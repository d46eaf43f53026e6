--- a/tb/redm_tb.sv
+++ b/tb/redm_tb.sv
@@ -2065,6 +2065,695 @@
     check_registers_reset("register after a core reset in test mode");
   endtask
 
+  // slot stop
+  int slots_done = 0;
+  int end_delay = 0;
+
+  function automatic void set_expect(int stream, int antenna, int index, logic [135:0] beat);
+    case ({stream[0], antenna[1:0]})
+      3'd0: expect_pilot_0[index] = beat;
+      3'd1: expect_pilot_1[index] = beat;
+      3'd2: expect_pilot_2[index] = beat;
+      3'd3: expect_pilot_3[index] = beat;
+      3'd4: expect_data_0[index] = beat;
+      3'd5: expect_data_1[index] = beat;
+      3'd6: expect_data_2[index] = beat;
+      default: expect_data_3[index] = beat;
+    endcase
+  endfunction
+
+  // with no descriptor for any symbol, each symbol is one data burst over the carrier
+  function automatic void load_plain_case(int rb);
+    int beats;
+    case_name = "plain";
+    num_rb = rb;
+    case_symbols = SLOT_SYMBOLS;
+    command_total = 2 * SLOT_SYMBOLS;
+    beats = 3 * rb;
+    prefix_beats[0][0] = 0;
+    prefix_beats[1][0] = 0;
+    for (int s = 0; s < SLOT_SYMBOLS; s++) begin
+      fft_lengths[s] = 32'(12 * rb);
+      symbol_first_command[s] = 2 * s;
+      symbol_eos_command[s] = 2 * s + 1;
+      command_words[2 * s] = {15'h0, 1'b0, 16'(beats), 16'h0, 16'(12 * rb)};
+      command_words[2 * s + 1] = {15'h0, 1'b1, 16'h1, 16'h1, 16'h0};
+      first_low[2 * s] = 0;
+      first_high[2 * s] = 0;
+      prefix_beats[0][s + 1] = s + 1;
+      prefix_beats[1][s + 1] = (s + 1) * (beats + 1);
+      for (int a = 0; a < ANTENNAS; a++) begin
+        set_expect(0, a, s, {4'h0, 4'h1, 128'h0});
+        for (int b = 0; b < beats; b++) begin
+          set_expect(1, a, s * (beats + 1) + b, {4'hf, 4'h0, re_word(a, s, 4 * b + 3), re_word(a, s, 4 * b + 2),
+                                                 re_word(a, s, 4 * b + 1), re_word(a, s, 4 * b)});
+        end
+        set_expect(1, a, s * (beats + 1) + beats, {4'h0, 4'h1, 128'h0});
+      end
+    end
+  endfunction
+
+  task automatic write_plain_descriptors(int memory);
+    for (int g = 0; g < 8; g++) begin
+      write_desc_word(memory, 16 * g, {1'b1, 63'h0});
+      write_desc_word(memory, 16 * g + 1, 64'h0);
+    end
+  endtask
+
+  // the first slot of a case, written to either memory
+  task automatic write_case_slot(int memory, string name);
+    logic [63:0] kept [2 * DESC_WORDS];
+    kept = desc_words;
+    $readmemh({"tests/cases/", name, "/desc.hex"}, desc_words);
+    for (int w = 0; w < DESC_WORDS; w++) begin
+      desc_words[memory * DESC_WORDS + w] = desc_words[w];
+    end
+    write_descriptors(memory);
+    desc_words = kept;
+  endtask
+
+  task automatic start_traffic(int symbols);
+    start_phase(symbols);
+    hold_check = 1'b1;
+    traffic_on = 1'b1;
+  endtask
+
+  function automatic int beats_seen();
+    int total;
+    total = 0;
+    for (int a = 0; a < ANTENNAS; a++) begin
+      total += beat_count[a][0] + beat_count[a][1];
+    end
+    return total;
+  endfunction
+
+  task automatic wait_data_symbols(int symbols);
+    while (last_count[0][1] < symbols) begin
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic wait_data_beats(int beats);
+    while (beat_count[0][1] < beats) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // the streams stop inside the symbol and no end-of-symbol command is issued while ENABLE is 0
+  task automatic expect_held(string what);
+    logic [31:0] done_before;
+    logic [31:0] done_after;
+    int symbol;
+    int beats;
+    wait_cycles(300);
+    symbol = last_count[0][1];
+    beats = beats_seen();
+    apb_read(ADDR_SYMBOLS_DONE, done_before);
+    wait_cycles(1500);
+    apb_read(ADDR_SYMBOLS_DONE, done_after);
+    if (beats_seen() != beats || done_after != done_before) begin
+      error($sformatf("%s: %0d beats and %0d end-of-symbol commands while held", what, beats_seen() - beats,
+                      done_after - done_before));
+    end
+    $display("%s: held after %0d data beats of symbol %0d", what, beat_count[0][1] - prefix_beats[1][symbol], symbol);
+    if (beat_count[0][1] <= prefix_beats[1][symbol]) begin
+      error($sformatf("%s: held at the start of symbol %0d, not inside it", what, symbol));
+    end
+  endtask
+
+  task automatic expect_ctrl(logic [1:0] value, string what);
+    apb_expect(ADDR_CTRL, 32'h3, 32'(value), what);
+  endtask
+
+  // STATUS bit 3 is the completed stop and bit 4 the memory of the merge's next slot
+  task automatic expect_stop_status(bit complete, string what);
+    apb_expect(ADDR_STATUS, 32'h8, {28'h0, complete, 3'h0}, what);
+  endtask
+
+  task automatic expect_slots_done(int slots, string what);
+    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'(SLOT_SYMBOLS * slots), what);
+  endtask
+
+  // a completed stop after the given number of slots, with the merge at the next slot's memory
+  task automatic expect_stopped(int slots, string what);
+    expect_ctrl(2'b00, what);
+    apb_expect(ADDR_STATUS, 32'h18, {27'h0, slots[0], 1'b1, 3'h0}, what);
+    expect_slots_done(slots, what);
+  endtask
+
+  // every stream has ended the slot, and the stop is complete by the time its last beats are out
+  task automatic check_stopped(int slots, string what);
+    for (int a = 0; a < ANTENNAS; a++) begin
+      for (int k = 0; k < 2; k++) begin
+        if (last_count[a][k] != phase_symbols) begin
+          error($sformatf("%s: antenna %0d %s ended %0d symbols of %0d", what, a, stream_name(k), last_count[a][k],
+                          phase_symbols));
+        end
+      end
+    end
+    expect_stopped(slots, what);
+  endtask
+
+  // symbols waiting in the halves are not read while the carrier is stopped
+  task automatic expect_no_reads(int cycles, int slots, string what);
+    int earlier;
+    earlier = beats_seen();
+    wait_cycles(cycles);
+    if (beats_seen() != earlier) begin
+      error($sformatf("%s: %0d beats while the carrier was stopped", what, beats_seen() - earlier));
+    end
+    expect_slots_done(slots, what);
+  endtask
+
+  task automatic test_slot_stop();
+    logic [31:0] value;
+    int polls;
+
+    // the short lists of the first two_slots slot let the merge finish slot 0 before any FFT RE
+    load_case("two_slots");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_case_slot(0, "two_slots");
+    write_case_slot(1, "two_slots");
+    apb_write(ADDR_DESC_READY, 32'h3);
+    apb_write(ADDR_CTRL, 32'h1);
+    polls = 0;
+    do begin
+      apb_read(ADDR_DESC_READY, value);
+      polls++;
+    end while (value[0] && polls < 100);
+    if (value[0] !== 1'b0) begin
+      error($sformatf("DESC_READY %b: the merge did not finish slot 0 ahead of the FFT", value[1:0]));
+    end
+    apb_read(ADDR_STATUS, value);
+    $display("merge in slot 1 before the first FFT RE, ring level %0d", value[24:16]);
+
+    // stop requested in the middle of slot 0, which the merge has left already
+    start_traffic(SLOT_SYMBOLS);
+    ready_check = 1'b1;
+    wait_data_symbols(5);
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_read(ADDR_SYMBOLS_DONE, value);
+    $display("SLOT_STOP set with %0d end-of-symbol commands issued", value);
+    if (value >= SLOT_SYMBOLS) begin
+      error("SLOT_STOP came after slot 0 was issued");
+    end
+    expect_ctrl(2'b11, "CTRL with the stop requested");
+
+    // slot 2 is made ready before the stop ends
+    write_case_slot(0, "workload");
+    apb_write(ADDR_DESC_READY, 32'h1);
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h1, "DESC_READY with slot 2 ready during the stop");
+    wait_phase_done();
+    expect_ctrl(2'b11, "CTRL after slot 0, with slot 1 merged");
+    expect_slots_done(1, "SYMBOLS_DONE after slot 0");
+
+    // slot 1 is the merge's, so the stop ends there
+    start_traffic(SLOT_SYMBOLS);
+    wait_phase_done();
+    check_stopped(2, "stop at the end of slot 1");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h1, "DESC_READY of slot 2 after the stop");
+
+    // slot 2 at a new NUM_RB, with two symbols held in the halves until ENABLE is set
+    load_case("workload");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_traffic(SLOT_SYMBOLS);
+    expect_no_reads(2 * int'(fft_lengths[0]) + 1000, 2, "slot 2 before ENABLE");
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_stop_status(1'b0, "STATUS after ENABLE resumes slot 2");
+
+    // slot 3 is ready before the stop, which comes while the merge is still in slot 2
+    write_case_slot(1, "two_slots");
+    apb_write(ADDR_DESC_READY, 32'h2);
+    wait_data_symbols(2);
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h3, "DESC_READY with the stop requested in slot 2");
+    wait_phase_done();
+    check_stopped(3, "stop at the end of slot 2");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY of slot 3 after the stop");
+
+    // slot 3 resumes from memory 1 at the first size
+    load_case("two_slots");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_traffic(SLOT_SYMBOLS);
+    expect_no_reads(2 * int'(fft_lengths[0]) + 1000, 3, "slot 3 before ENABLE");
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_phase_done();
+    ready_check = 1'b0;
+    expect_ctrl(2'b01, "CTRL after slot 3");
+    expect_slots_done(4, "SYMBOLS_DONE after slot 3");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after slot 3");
+  endtask
+
+  task automatic test_slot_stop_cases();
+    logic [31:0] value;
+
+    // nothing issued since the reset, so the stop completes at once
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(0, "stop right after reset");
+
+    // again with slot 0 ready and two symbols in the halves
+    load_case("two_slots");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_case_slot(0, "two_slots");
+    write_case_slot(1, "two_slots");
+    apb_write(ADDR_DESC_READY, 32'h1);
+    start_traffic(SLOT_SYMBOLS);
+    wait_cycles(2 * int'(fft_lengths[0]) + 200);
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(0, "stop before the first slot");
+    expect_no_reads(1000, 0, "stop before the first slot");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h1, "DESC_READY after a stop before the first slot");
+
+    // the merge waits for memory 1 while the issuer is still in slot 0
+    ready_check = 1'b1;
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_data_symbols(4);
+    apb_read(ADDR_STATUS, value);
+    if (!value[1] || value[24:16] == 9'd0) begin
+      error($sformatf("STATUS 0x%08h: expected the merge waiting with words in the ring", value));
+    end
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "stop requested with the merge waiting");
+    expect_stop_status(1'b0, "STATUS with the stop requested");
+    apb_write(ADDR_DESC_READY, 32'h2);
+    wait_phase_done();
+    check_stopped(1, "stop at the end of slot 0");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY set during the stop");
+
+    // slot 1 waits in the halves, and a stop on the drained carrier completes at once
+    start_traffic(SLOT_SYMBOLS);
+    expect_no_reads(2 * int'(fft_lengths[0]) + 500, 1, "slot 1 before ENABLE");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(1, "stop with the carrier drained");
+    expect_no_reads(500, 1, "stop with the carrier drained");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY after a stop with the carrier drained");
+
+    // SLOT_STOP written with ENABLE 0 holds the carrier inside a symbol
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_data_beats(prefix_beats[1][4] + 4);
+    apb_write(ADDR_CTRL, 32'h2);
+    expect_ctrl(2'b00, "CTRL after SLOT_STOP with ENABLE 0");
+    expect_stop_status(1'b0, "STATUS after SLOT_STOP with ENABLE 0");
+    expect_held("SLOT_STOP with ENABLE 0");
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // a stop abandoned by ENABLE 1 alone lets the merge go on to slot 2
+    wait_data_symbols(9);
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "CTRL with the stop requested in slot 1");
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_ctrl(2'b01, "CTRL after the stop was abandoned");
+    expect_stop_status(1'b0, "STATUS after the stop was abandoned");
+    apb_write(ADDR_DESC_READY, 32'h1);
+    wait_phase_done();
+    start_traffic(SLOT_SYMBOLS);
+
+    // ENABLE 0 during a stop holds at once, and ENABLE 1 resumes with no stop
+    wait_data_beats(prefix_beats[1][3] + 4);
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_write(ADDR_CTRL, 32'h0);
+    expect_ctrl(2'b00, "CTRL after ENABLE 0 during a stop");
+    expect_stop_status(1'b0, "STATUS after ENABLE 0 during a stop");
+    expect_held("ENABLE 0 during a stop");
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // a stop held by ENABLE 0 and requested again ends slot 2
+    wait_data_beats(prefix_beats[1][8] + 4);
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_write(ADDR_CTRL, 32'h0);
+    expect_held("ENABLE 0 during the second stop");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "CTRL with the stop requested again");
+    apb_write(ADDR_DESC_READY, 32'h2);
+    wait_phase_done();
+    ready_check = 1'b0;
+    check_stopped(3, "stop at the end of slot 2");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY of slot 3 after the stop");
+  endtask
+
+  // presetn comes one pclk cycle after the access phase starts, when the core has made the write but the
+  // bridge has not yet answered
+  task automatic write_ctrl_cut_by_apb_reset(logic [31:0] value);
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+    apb_acquire();
+    @(posedge pclk);
+    #(2.0);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_CTRL;
+    apb_pwdata = value;
+    @(posedge pclk);
+    #(2.0);
+    apb_penable = 1'b1;
+    repeat (2) @(posedge pclk);
+    #(7.0);
+    if (apb_pready) begin
+      error("CTRL write answered before the APB reset");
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
+    apb_submit(1'b0, ADDR_CTRL, '0, rdata, slverr, waits);
+    apb_release();
+    if (slverr || rdata[1:0] !== value[1:0]) begin
+      error($sformatf("first access after the APB reset: PSLVERR %b, CTRL %b, written %b", slverr, rdata[1:0],
+                      value[1:0]));
+    end
+  endtask
+
+  task automatic start_slot(logic [1:0] flags);
+    start_traffic(SLOT_SYMBOLS);
+    if (flags != 2'b00) begin
+      apb_write(ADDR_DESC_READY, 32'(flags));
+    end
+    apb_write(ADDR_CTRL, 32'h1);
+    ready_check = 1'b1;
+  endtask
+
+  task automatic test_slot_stop_resets();
+    logic [31:0] value;
+    logic [37:0] status;
+    bit previous;
+    load_plain_case(16);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_descriptors(0);
+    write_plain_descriptors(1);
+
+    // trst_n during a stop
+    tap_reset_by_tms();
+    start_slot(2'b01);
+    wait_data_symbols(3);
+    apb_write(ADDR_CTRL, 32'h3);
+    @(negedge tck);
+    #(5.0);
+    trst_n = 1'b0;
+    tap_state = TLR;
+    #(100.0);
+    trst_n = 1'b1;
+    expect_ctrl(2'b11, "CTRL after trst_n during the stop");
+    tap_moves(1, 64'h0);
+    tap_expect_idcode("IDCODE after trst_n during the stop");
+    wait_phase_done();
+    check_stopped(1, "stop with trst_n");
+
+    // presetn cuts the CTRL write that asks for the stop
+    start_slot(2'b10);
+    wait_data_symbols(3);
+    write_ctrl_cut_by_apb_reset(32'h3);
+    wait_phase_done();
+    check_stopped(2, "stop with presetn");
+
+    // rst_n during a stop clears it, and the merge starts again at memory 0
+    start_slot(2'b01);
+    wait_data_symbols(3);
+    apb_write(ADDR_CTRL, 32'h3);
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    traffic_on = 1'b0;
+    ready_check = 1'b0;
+    hold_check = 1'b0;
+    wait_cycles(4);
+    core_quiet_check = 1'b1;
+    wait_cycles(30);
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b1;
+    core_quiet_check = 1'b0;
+    repeat (20) @(posedge pclk);
+    expect_ctrl(2'b00, "CTRL after rst_n during the stop");
+    apb_expect(ADDR_STATUS, 32'h18, 32'h0, "STATUS after rst_n during the stop");
+    expect_slots_done(0, "SYMBOLS_DONE after rst_n during the stop");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after rst_n during the stop");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_slot(2'b01);
+    wait_phase_done();
+    ready_check = 1'b0;
+    expect_ctrl(2'b01, "CTRL after the slot that followed rst_n");
+    expect_slots_done(1, "SYMBOLS_DONE after the slot that followed rst_n");
+
+    // MBIST with the carrier drained: the stop completes at once
+    mbist_set_run(1'b1, previous);
+    wait_cycles(20);
+    core_quiet_check = 1'b1;
+    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS during MBIST");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(1, "stop with the carrier drained during MBIST");
+    mbist_wait_done(status);
+    core_quiet_check = 1'b0;
+    mbist_set_run(1'b0, previous);
+
+    // MBIST with a slot under way: the bit is set and the stop waits, until the core reset clears it
+    pulse_core_reset();
+    write_plain_descriptors(0);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_slot(2'b01);
+    wait_data_symbols(3);
+    fft_hold = 1'b1;
+    ready_check = 1'b0;
+    hold_check = 1'b0;
+    wait_cycles(300);
+    mbist_set_run(1'b1, previous);
+    wait_cycles(20);
+    core_quiet_check = 1'b1;
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "stop with a slot under way during MBIST");
+    mbist_wait_done(status);
+    expect_ctrl(2'b11, "stop with a slot under way at the end of MBIST");
+    expect_stop_status(1'b0, "STATUS with a slot under way at the end of MBIST");
+
+    // trst_n ends the run, and the core reset that follows clears both bits
+    trst_n = 1'b0;
+    tap_state = TLR;
+    core_quiet_check = 1'b0;
+    #(100.0);
+    trst_n = 1'b1;
+    traffic_on = 1'b0;
+    fft_hold = 1'b0;
+    pulse_core_reset();
+    expect_ctrl(2'b00, "CTRL after the core reset that follows MBIST");
+    expect_stop_status(1'b0, "STATUS after the core reset that follows MBIST");
+    expect_slots_done(0, "SYMBOLS_DONE after the core reset that follows MBIST");
+  endtask
+
+  // runs of one skipped RE per RB past the carrier in symbol 13: each takes one merge action and
+  // one list word, and the issuer makes no burst of them
+  function automatic logic [63:0] skip_runs(int runs);
+    return {1'b1, 14'h2000, 9'(num_rb + 1), 4'h0, 9'h0, 4'h1, 9'h1, 9'(runs), 5'h0};
+  endfunction
+
+  // from a stop with both flags clear, ENABLE and then SLOT_STOP some pclk cycles later; the stop ends
+  // the slot of the runs, or the next one if the merge has begun it
+  task automatic merge_edge_trial(int runs, int delay, output bit next_slot);
+    logic [31:0] value;
+    int memory;
+    memory = slots_done % 2;
+    write_desc_word(memory, 0, (runs == 0) ? {1'b1, 63'h0} : skip_runs(runs));
+    write_desc_word(memory, 1, (runs == 0) ? 64'h0 : 64'hfff);
+    write_desc_word(1 - memory, 0, {1'b1, 63'h0});
+    write_desc_word(1 - memory, 1, 64'h0);
+    apb_write(ADDR_DESC_READY, 32'h3);
+    apb_write(ADDR_CTRL, 32'h1);
+    repeat (delay) @(posedge pclk);
+    apb_write(ADDR_CTRL, 32'h3);
+    start_traffic(SLOT_SYMBOLS);
+    wait_phase_done();
+    apb_read(ADDR_CTRL, value);
+    next_slot = value[0];
+    if (value[1:0] == 2'b00) begin
+      check_stopped(slots_done + 1, "stop at the slot of the runs");
+      apb_expect(ADDR_DESC_READY, 32'h3, 32'(2 - memory), "DESC_READY after the stop at the slot of the runs");
+      apb_write(ADDR_CTRL, 32'h1);
+      apb_write(ADDR_CTRL, 32'h3);
+    end else if (value[1:0] == 2'b11) begin
+      expect_stop_status(1'b0, "STATUS with the stop going on into the next slot");
+    end else begin
+      error($sformatf("CTRL %b after the slot of the runs", value[1:0]));
+    end
+    start_traffic(SLOT_SYMBOLS);
+    wait_phase_done();
+    slots_done += 2;
+    check_stopped(slots_done, "stop at the slot after the runs");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after the stop");
+  endtask
+
+  // symbol 13 of the slot is written while the CTRL write is under way, so that the slot's last command
+  // is issued a chosen number of cycles after the write starts
+  task automatic end_race_trial(bit pending, logic [1:0] value, int offset, output int landed, output bit complete,
+                                output string outcome);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    bit slverr;
+    int waits;
+    int write_start;
+    int release_cycle;
+    bit held;
+    start_traffic(SLOT_SYMBOLS);
+    phase_symbols = SLOT_SYMBOLS - 1;
+    phase_beats[0] = prefix_beats[0][SLOT_SYMBOLS - 1];
+    phase_beats[1] = prefix_beats[1][SLOT_SYMBOLS - 1];
+    apb_write(ADDR_DESC_READY, 32'(1 << (slots_done % 2)));
+    if (pending) begin
+      apb_write(ADDR_CTRL, 32'h3);
+    end
+    wait_phase_done();
+
+    @(posedge pclk);
+    write_start = cycle + 30;
+    release_cycle = write_start + offset - end_delay;
+    fork
+      begin
+        repeat (3) @(posedge pclk);
+        apb_access(1'b1, ADDR_CTRL, 32'(value), rdata, slverr, waits);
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
+    // ENABLE 0 before the slot's last command holds the slot
+    wait_cycles(200);
+    held = !phase_complete();
+    apb_read(ADDR_STATUS, status);
+    apb_read(ADDR_CTRL, rdata);
+    complete = status[3];
+    landed = symbol_eos_issue[SLOT_SYMBOLS - 1] - write_start;
+    if (value == 2'b11) begin
+      outcome = "stopped";
+    end else if (value == 2'b01) begin
+      outcome = "running";
+    end else begin
+      outcome = held ? "held" : "ended";
+    end
+    if (complete && value != 2'b11) begin
+      outcome = {outcome, " as the stop completed"};
+    end
+    if (rdata[1:0] !== ((value == 2'b01) ? 2'b01 : 2'b00) || (value == 2'b11 && !complete) ||
+        (held && (value != 2'b00 || complete))) begin
+      error($sformatf("CTRL %b, STATUS bit 3 %b after writing %b %0d cycles before the last command, stop %b: %s",
+                      rdata[1:0], complete, value, landed, pending, outcome));
+    end
+    if (rdata[0] == 1'b0) begin
+      apb_write(ADDR_CTRL, 32'h1);
+    end
+    wait_phase_done();
+    slots_done++;
+    end_delay = symbol_eos_issue[SLOT_SYMBOLS - 1] - release_cycle;
+    expect_slots_done(slots_done, "SYMBOLS_DONE after a CTRL write at the end of the slot");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after a CTRL write at the end of the slot");
+  endtask
+
+  // ENABLE resumes a slot held before its last symbol, which gives the cycle at which a CTRL write acts
+  task automatic write_latency(output int latency);
+    int write_start;
+    int release_cycle;
+    start_traffic(SLOT_SYMBOLS);
+    phase_symbols = SLOT_SYMBOLS - 1;
+    phase_beats[0] = prefix_beats[0][SLOT_SYMBOLS - 1];
+    phase_beats[1] = prefix_beats[1][SLOT_SYMBOLS - 1];
+    apb_write(ADDR_DESC_READY, 32'(1 << (slots_done % 2)));
+    wait_phase_done();
+    apb_write(ADDR_CTRL, 32'h0);
+    @(posedge clk);
+    release_cycle = cycle;
+    phase_symbols = SLOT_SYMBOLS;
+    phase_beats[0] = prefix_beats[0][SLOT_SYMBOLS];
+    phase_beats[1] = prefix_beats[1][SLOT_SYMBOLS];
+    wait_cycles(100);
+    end_delay = symbol_eos_issue[SLOT_SYMBOLS - 1] - release_cycle;
+    @(posedge pclk);
+    write_start = cycle + 30;
+    repeat (3) @(posedge pclk);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_phase_done();
+    slots_done++;
+    latency = command_first_beat[0][symbol_first_command[SLOT_SYMBOLS - 1]] - ISSUE_TO_BEAT - write_start;
+    $display("first command after ENABLE issued %0d cycles after the write started", latency);
+  endtask
+
+  task automatic test_slot_stop_edges();
+    bit next_slot;
+    int low;
+    int high;
+    int latency;
+    int met [2];
+    load_plain_case(1);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_descriptors(0);
+    write_plain_descriptors(1);
+
+    // SLOT_STOP at the edge at which the merge begins the next slot, found by bisection on the runs; 30 pclk
+    // cycles between the writes lie within the merge time of slots with 0 to 400 runs
+    low = 0;
+    high = 400;
+    merge_edge_trial(low, 30, next_slot);
+    if (!next_slot) begin
+      error($sformatf("with %0d runs the merge had not begun the next slot when SLOT_STOP was set", low));
+    end
+    merge_edge_trial(high, 30, next_slot);
+    if (next_slot) begin
+      error($sformatf("with %0d runs the merge had begun the next slot when SLOT_STOP was set", high));
+    end
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      merge_edge_trial(middle, 30, next_slot);
+      if (next_slot) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    $display("SLOT_STOP ends the next slot with up to %0d runs and the merge's slot from %0d runs", low, high);
+    write_desc_word(0, 0, {1'b1, 63'h0});
+    write_desc_word(0, 1, 64'h0);
+    write_desc_word(1, 0, {1'b1, 63'h0});
+    write_desc_word(1, 1, 64'h0);
+
+    // CTRL writes around the slot's last command, with the merge waiting for the next slot
+    apb_write(ADDR_CTRL, 32'h1);
+    ready_check = 1'b1;
+    write_latency(latency);
+    // the write wins at the edge at which the stop completes, and only there STATUS bit 3 is set with it
+    met[0] = 0;
+    met[1] = 0;
+    for (int offset = latency - 8; offset <= latency + 8; offset++) begin
+      string outcome [4];
+      int landed [4];
+      bit complete [4];
+      end_race_trial(1'b0, 2'b11, offset, landed[0], complete[0], outcome[0]);
+      end_race_trial(1'b1, 2'b01, offset, landed[1], complete[1], outcome[1]);
+      end_race_trial(1'b1, 2'b00, offset, landed[2], complete[2], outcome[2]);
+      end_race_trial(1'b1, 2'b11, offset, landed[3], complete[3], outcome[3]);
+      met[0] += complete[1];
+      met[1] += complete[2];
+      $display("last command %0d %0d %0d %0d cycles after the write: SLOT_STOP %s, with a stop ENABLE %s, 0 %s,",
+               landed[0], landed[1], landed[2], landed[3], outcome[0], outcome[1], outcome[2],
+               " SLOT_STOP %s", outcome[3]);
+    end
+    if (met[0] != 1 || met[1] != 1) begin
+      error($sformatf("writes of ENABLE 1 and 0 met the edge of a completing stop %0d and %0d times, not once",
+                      met[0], met[1]));
+    end
+    ready_check = 1'b0;
+  endtask
+
   // watchdog
   realtime watchdog_limit = 0.0;
 
@@ -2090,6 +2779,7 @@
     case (test_name)
       "workload", "random_ready", "ring_fill": watchdog_limit = 300000.0;
       "reset_core", "reset_apb", "reset_tap": watchdog_limit = 100000.0;
+      "slot_stop", "slot_stop_cases", "slot_stop_resets", "slot_stop_edges": watchdog_limit = 250000.0;
       default: watchdog_limit = 80000.0;
     endcase
     foreach (prefix_beats[k, n]) prefix_beats[k][n] = 0;
@@ -2099,6 +2789,7 @@
       "ring_fill": load_case("ring_fill");
       "two_slots", "test_mode": load_case("two_slots");
       "apb_regs", "mbist_pass", "mbist_fail": ;
+      "slot_stop", "slot_stop_cases", "slot_stop_resets", "slot_stop_edges": ;
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -2194,5 +2885,37 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "slot_stop") begin
+      test_slot_stop();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "slot_stop_cases") begin
+      test_slot_stop_cases();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "slot_stop_resets") begin
+      test_slot_stop_resets();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "slot_stop_edges") begin
+      test_slot_stop_edges();
+      finish_bench();
+    end
+  end
 
 endmodule
