diff --git a/tb/redm_tb.sv b/tb/redm_tb.sv
index 173800f..9380739 100644
--- a/tb/redm_tb.sv
+++ b/tb/redm_tb.sv
@@ -188,6 +188,7 @@ module redm_tb;
   bit ready_check = 1'b0;
   bit hold_check = 1'b0;
   bit apb_quiet_check = 1'b0;
+  bit streams_held = 1'b0;
 
   // bus masters
   localparam int TAP_MOVES = 0;
@@ -754,6 +755,9 @@ module redm_tb;
 
   // long stalls on one stream at a time hold the other antennas too and let the halves fill
   function automatic bit stream_ready(int antenna, int stream);
+    if (streams_held) begin
+      return 1'b0;
+    end
     if (ready_lagging) begin
       return fft_held_all || !traffic_on || fft_symbol[0] >= phase_symbols;
     end
@@ -2065,6 +2069,746 @@ module redm_tb;
     check_registers_reset("register after a core reset in test mode");
   endtask
 
+  // slot stop
+  localparam logic [31:0] STATUS_STOP_FIELDS = 32'h01ff_0018;
+
+  // list words of slot 0 of the two_slots case, from the reference model
+  localparam int TWO_SLOTS_SLOT0_WORDS = 187;
+
+  localparam int EDGE_DELAYS = 10;
+  localparam int EDGE_TRIALS = 4 * EDGE_DELAYS;
+  localparam int EDGE_FIRST_DELAY = 28;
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
+  // with no descriptor entry, a symbol is one data burst over the carrier and its end-of-symbol command
+  function automatic void load_plain_case(int rb, int symbols);
+    int beats;
+    beats = 3 * rb;
+    case_name = "plain";
+    num_rb = rb;
+    case_symbols = symbols;
+    command_total = 2 * symbols;
+    for (int s = 0; s < symbols; s++) begin
+      fft_lengths[s] = 32'(12 * rb);
+      symbol_first_command[s] = 2 * s;
+      symbol_eos_command[s] = 2 * s + 1;
+      command_words[2 * s] = {15'h0, 1'b0, 16'(beats), 16'h0, 16'(12 * rb)};
+      command_words[2 * s + 1] = {15'h0, 1'b1, 16'h1, 16'h1, 16'h0};
+      prefix_beats[0][s + 1] = s + 1;
+      prefix_beats[1][s + 1] = (s + 1) * (beats + 1);
+      for (int a = 0; a < ANTENNAS; a++) begin
+        set_expect(0, a, s, {4'h0, 4'h1, 128'h0});
+        for (int b = 0; b < beats; b++) begin
+          set_expect(1, a, s * (beats + 1) + b, {4'hf, 4'h0, re_word(a, s, 4 * b + 3), re_word(a, s, 4 * b + 2),
+                                                 re_word(a, s, 4 * b + 1), re_word(a, s, 4 * b)});
+        end
+        set_expect(1, a, (s + 1) * (beats + 1) - 1, {4'h0, 4'h1, 128'h0});
+      end
+    end
+  endfunction
+
+  // each generator's first descriptor is LAST and selects no symbol. Every low half is 0, so the held
+  // low half serves all words and only the high halves are written.
+  task automatic write_plain_memory(int memory);
+    apb_write(desc_address(memory, 0, 0), 32'h0);
+    for (int g = 0; g < 8; g++) begin
+      apb_write(desc_address(memory, 16 * g, 1), 32'h8000_0000);
+      apb_write(desc_address(memory, 16 * g + 1, 1), 32'h0);
+    end
+  endtask
+
+  // slot 0 of a case, written to either memory
+  task automatic write_case_slot(string name, int memory);
+    $readmemh({"tests/cases/", name, "/desc.hex"}, desc_words);
+    for (int w = 0; w < DESC_WORDS; w++) begin
+      desc_words[memory * DESC_WORDS + w] = desc_words[w];
+    end
+    write_descriptors(memory);
+  endtask
+
+  // the FFT sends fft_symbols symbols, and the streams are checked up to the end of beat_symbols
+  function automatic void set_traffic(int fft_symbols, int beat_symbols);
+    phase_symbols = fft_symbols;
+    phase_beats[0] = prefix_beats[0][beat_symbols];
+    phase_beats[1] = prefix_beats[1][beat_symbols];
+  endfunction
+
+  task automatic start_traffic(int fft_symbols, int beat_symbols);
+    start_phase(fft_symbols);
+    set_traffic(fft_symbols, beat_symbols);
+    hold_check = 1'b1;
+    traffic_on = 1'b1;
+  endtask
+
+  function automatic int beats_total();
+    int total;
+    total = 0;
+    for (int a = 0; a < ANTENNAS; a++) begin
+      total += beat_count[a][0] + beat_count[a][1];
+    end
+    return total;
+  endfunction
+
+  task automatic wait_symbols_out(int symbols);
+    for (int a = 0; a < ANTENNAS; a++) begin
+      for (int k = 0; k < 2; k++) begin
+        while (last_count[a][k] < symbols) begin
+          @(posedge clk);
+        end
+      end
+    end
+  endtask
+
+  task automatic wait_beats_into(int symbol);
+    while (beat_count[0][1] <= prefix_beats[1][symbol]) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // both halves hold a symbol and the FFT waits
+  task automatic wait_buffer_full();
+    for (int a = 0; a < ANTENNAS; a++) begin
+      while (fft_symbol[a] < 2) begin
+        @(posedge clk);
+      end
+    end
+    wait_cycles(50);
+  endtask
+
+  task automatic expect_ctrl(logic [1:0] value, string what);
+    apb_expect(ADDR_CTRL, 32'h3, 32'(value), what);
+  endtask
+
+  task automatic expect_symbols_done(int symbols, string what);
+    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'(symbols), what);
+  endtask
+
+  // a completed stop: both CTRL bits clear, STATUS bit 3 set, bit 4 the next memory and the ring empty
+  task automatic expect_stopped(int symbols, int next_memory, string what);
+    expect_ctrl(2'b00, what);
+    apb_expect(ADDR_STATUS, STATUS_STOP_FIELDS, 32'h8 | 32'(next_memory << 4), what);
+    expect_symbols_done(symbols, what);
+  endtask
+
+  // nothing more leaves the streams and no end-of-symbol command is issued
+  task automatic expect_quiet(int cycles, int symbols, string what);
+    int seen;
+    seen = beats_total();
+    wait_cycles(cycles);
+    if (beats_total() != seen) begin
+      error($sformatf("%s: %0d beats while the carrier stood", what, beats_total() - seen));
+    end
+    expect_symbols_done(symbols, what);
+  endtask
+
+  // the partitions finish the commands they hold, and the carrier then stands inside the symbol
+  task automatic expect_held_in(int symbol, int symbols_done, string what);
+    wait_cycles(300);
+    expect_quiet(1000, symbols_done, what);
+    for (int a = 0; a < ANTENNAS; a++) begin
+      for (int k = 0; k < 2; k++) begin
+        if (last_count[a][k] != symbol) begin
+          error($sformatf("%s: antenna %0d %s ended %0d symbols, expected to stand in symbol %0d", what, a,
+                          stream_name(k), last_count[a][k], symbol));
+        end
+      end
+    end
+    if (beat_count[0][1] <= prefix_beats[1][symbol]) begin
+      error($sformatf("%s: no beat of symbol %0d came out", what, symbol));
+    end
+  endtask
+
+  // more words in the ring than slot 0 has, so the merge has begun slot 1
+  task automatic wait_merge_ahead();
+    logic [31:0] status;
+    for (int poll = 0; poll < 40; poll++) begin
+      apb_read(ADDR_STATUS, status);
+      if (status[24:16] > 9'(TWO_SLOTS_SLOT0_WORDS)) begin
+        $display("ring level %0d before the first FFT RE: the merge has begun slot 1", status[24:16]);
+        return;
+      end
+    end
+    error($sformatf("ring level %0d: the merge did not begin slot 1 ahead of the FFT", status[24:16]));
+  endtask
+
+  task automatic test_slot_stop();
+    // slots 0 and 1 are ready before ENABLE, so the merge runs into slot 1 before any symbol arrives
+    load_case("two_slots");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_descriptors(0);
+    write_descriptors(1);
+    apb_write(ADDR_DESC_READY, 32'h3);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_merge_ahead();
+
+    // stop requested in slot 0, and the FFT goes on with the first two symbols of slot 1
+    start_traffic(SLOT_SYMBOLS + 2, SLOT_SYMBOLS);
+    ready_check = 1'b1;
+    wait_symbols_out(5);
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "CTRL with a stop pending in slot 0");
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 with a stop pending");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h3, "DESC_READY with slot 0 merged but not issued");
+    check_locked_write(0, 3, 1'b1);
+    wait_phase_done();
+    expect_stopped(SLOT_SYMBOLS, 1, "stop in slot 0 with the merge in slot 1");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY after the stop, slot 1 set before it");
+    expect_quiet(2000, SLOT_SYMBOLS, "slot 1 symbols in the buffer after the stop");
+
+    // slot 1 is merged again from symbol 0 of memory 1
+    set_traffic(case_symbols, case_symbols);
+    apb_write(ADDR_CTRL, 32'h1);
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after ENABLE");
+    wait_phase_done();
+    ready_check = 1'b0;
+    expect_ctrl(2'b01, "CTRL in slot 1 after the resume");
+    expect_symbols_done(case_symbols, "SYMBOLS_DONE after slot 1");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY with slot 1 still open");
+
+    // the same stop, then slot 1 at 273 RBs: a workload slot that the merge began at 51 RBs
+    pulse_core_reset();
+    write_case_slot("workload", 1);
+    load_case("two_slots");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    apb_write(ADDR_DESC_READY, 32'h3);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_merge_ahead();
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    ready_check = 1'b1;
+    wait_symbols_out(9);
+    apb_write(ADDR_CTRL, 32'h3);
+    wait_phase_done();
+    expect_stopped(SLOT_SYMBOLS, 1, "stop in slot 0 before NUM_RB changes");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY after the stop before NUM_RB changes");
+
+    load_case("workload");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    wait_buffer_full();
+    expect_quiet(500, SLOT_SYMBOLS, "workload symbols in the buffer before ENABLE");
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_phase_done();
+    ready_check = 1'b0;
+    expect_ctrl(2'b01, "CTRL after the workload slot");
+    expect_symbols_done(2 * SLOT_SYMBOLS, "SYMBOLS_DONE after the workload slot");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after the workload slot");
+    apb_expect(ADDR_STATUS, 32'h10, 32'h0, "STATUS bit 4 after the workload slot");
+  endtask
+
+  task automatic test_slot_stop_idle();
+    logic [31:0] status;
+
+    // nothing issued since the reset
+    apb_expect(ADDR_STATUS, 32'h18, 32'h0, "STATUS after reset");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(0, 0, "stop right after reset");
+    apb_write(ADDR_CTRL, 32'h0);
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after writing CTRL 0");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(0, 0, "second stop right after reset");
+    load_plain_case(8, SLOT_SYMBOLS);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_memory(0);
+    write_plain_memory(1);
+    apb_write(ADDR_DESC_READY, 32'h1);
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    wait_buffer_full();
+    expect_quiet(300, 0, "symbols in the buffer after a stop right after reset");
+
+    // slot 0 open and the merge waiting for memory 1: the stop ends slot 0, and a flag set meanwhile stays
+    apb_write(ADDR_CTRL, 32'h1);
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after ENABLE");
+    ready_check = 1'b1;
+    wait_symbols_out(3);
+    apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS with slot 0 open and memory 1 not ready");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "CTRL with the stop pending");
+    apb_write(ADDR_DESC_READY, 32'h2);
+    wait_phase_done();
+    expect_stopped(SLOT_SYMBOLS, 1, "stop with the merge waiting for a descriptor");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY set during the stop");
+
+    // slot 1 resumes, then a stop at its end with the merge waiting for memory 0
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    wait_buffer_full();
+    expect_quiet(300, SLOT_SYMBOLS, "slot 1 symbols in the buffer before ENABLE");
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_phase_done();
+    apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS after slot 1 with memory 0 not ready");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(2 * SLOT_SYMBOLS, 0, "stop at a boundary with the merge waiting");
+    apb_write(ADDR_DESC_READY, 32'h1);
+    apb_expect(ADDR_STATUS, 32'h8, 32'h8, "STATUS bit 3 after a DESC_READY write");
+
+    // the merge begins slot 2 with no symbol in the buffer, and the stop drops what it formed
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_cycles(300);
+    apb_read(ADDR_STATUS, status);
+    $display("ring level %0d with slot 2 begun and no slot open", status[24:16]);
+    if (status[24:16] == 9'd0) begin
+      error($sformatf("STATUS 0x%08h: the merge has not begun slot 2", status));
+    end
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(2 * SLOT_SYMBOLS, 0, "stop at a boundary with slot 2 begun");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h1, "DESC_READY after the stop with slot 2 begun");
+
+    // slot 2 at a new size
+    load_plain_case(5, SLOT_SYMBOLS);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    wait_buffer_full();
+    expect_quiet(300, 2 * SLOT_SYMBOLS, "slot 2 symbols in the buffer before ENABLE");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(2 * SLOT_SYMBOLS, 0, "stop written with nothing open and symbols waiting");
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_beats_into(0);
+    apb_write(ADDR_CTRL, 32'h3);
+    wait_phase_done();
+    expect_stopped(3 * SLOT_SYMBOLS, 1, "stop at the end of slot 2");
+
+    // slot 3 of two_slots in memory 1
+    write_case_slot("two_slots", 1);
+    load_case("two_slots");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    apb_write(ADDR_DESC_READY, 32'h2);
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // SLOT_STOP with ENABLE 0 holds inside a symbol, and no stop is made
+    wait_beats_into(3);
+    streams_held = 1'b1;
+    wait_cycles(40);
+    apb_write(ADDR_CTRL, 32'h2);
+    expect_ctrl(2'b00, "CTRL after SLOT_STOP with ENABLE 0");
+    streams_held = 1'b0;
+    expect_held_in(3, 3 * SLOT_SYMBOLS + 3, "SLOT_STOP with ENABLE 0");
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after SLOT_STOP with ENABLE 0");
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // ENABLE 0 during a stop holds at once, and ENABLE 1 goes on without a stop
+    wait_beats_into(6);
+    streams_held = 1'b1;
+    wait_cycles(40);
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_write(ADDR_CTRL, 32'h0);
+    expect_ctrl(2'b00, "CTRL after ENABLE 0 during a stop");
+    streams_held = 1'b0;
+    expect_held_in(6, 3 * SLOT_SYMBOLS + 6, "ENABLE 0 during a stop");
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after ENABLE 0 during a stop");
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // a stop abandoned by ENABLE 1 alone lets the carrier go on into slot 4
+    wait_symbols_out(9);
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "CTRL with a stop pending in slot 3");
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_ctrl(2'b01, "CTRL after the stop was abandoned");
+    write_plain_memory(0);
+    apb_write(ADDR_DESC_READY, 32'h1);
+    wait_phase_done();
+    expect_ctrl(2'b01, "CTRL after slot 3");
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after slot 3");
+    load_plain_case(num_rb, 2);
+    start_traffic(2, 2);
+    wait_phase_done();
+    ready_check = 1'b0;
+    expect_symbols_done(4 * SLOT_SYMBOLS + 2, "SYMBOLS_DONE in slot 4");
+  endtask
+
+  task automatic run_slot_to_stop(logic [1:0] flags);
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    apb_write(ADDR_DESC_READY, 32'(flags));
+    apb_write(ADDR_CTRL, 32'h1);
+    ready_check = 1'b1;
+    wait_symbols_out(3);
+    apb_write(ADDR_CTRL, 32'h3);
+  endtask
+
+  task automatic test_slot_stop_resets();
+    logic [31:0] rdata;
+    logic [37:0] mbist;
+    bit slverr;
+    bit previous;
+    int waits;
+    load_plain_case(8, SLOT_SYMBOLS);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_memory(0);
+    write_plain_memory(1);
+    tap_reset_by_tms();
+
+    // trst_n alone: the stop goes on, and the TAP answers from the first tck edge after the release
+    run_slot_to_stop(2'b01);
+    @(negedge tck);
+    #(5.0);
+    trst_n = 1'b0;
+    tap_state = TLR;
+    expect_ctrl(2'b11, "CTRL during trst_n");
+    @(negedge tck);
+    #(5.0);
+    trst_n = 1'b1;
+    tap_moves(1, 64'h0);
+    tap_expect_idcode("IDCODE after trst_n during a stop");
+    wait_phase_done();
+    expect_stopped(SLOT_SYMBOLS, 1, "stop with trst_n");
+
+    // presetn alone after the CTRL write: the stop goes on, and the first access is served
+    run_slot_to_stop(2'b10);
+    apb_acquire();
+    @(posedge pclk);
+    #(3.0);
+    presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    apb_quiet_check = 1'b1;
+    repeat (10) @(posedge pclk);
+    #(4.0);
+    presetn = 1'b1;
+    apb_quiet_check = 1'b0;
+    apb_submit(1'b0, ADDR_CTRL, '0, rdata, slverr, waits);
+    apb_release();
+    if (slverr || rdata[1:0] !== 2'b11) begin
+      error($sformatf("first access after presetn in a stop: PSLVERR %b, CTRL %b", slverr, rdata[1:0]));
+    end
+    wait_phase_done();
+    expect_stopped(2 * SLOT_SYMBOLS, 0, "stop with presetn");
+
+    // presetn cuts the CTRL write of the stop once the core has made it, one pclk edge before its answer
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    apb_write(ADDR_DESC_READY, 32'h1);
+    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, slverr, waits);
+    ready_check = 1'b1;
+    wait_symbols_out(3);
+    apb_acquire();
+    @(posedge pclk);
+    #(2.0);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_CTRL;
+    apb_pwdata = 32'h3;
+    @(posedge pclk);
+    #(2.0);
+    apb_penable = 1'b1;
+    repeat (waits) @(posedge pclk);
+    if (apb_pready) begin
+      error("CTRL write answered before the APB reset");
+    end
+    #(3.0);
+    presetn = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    repeat (2) @(posedge pclk);
+    apb_quiet_check = 1'b1;
+    repeat (10) @(posedge pclk);
+    #(4.0);
+    presetn = 1'b1;
+    apb_quiet_check = 1'b0;
+    apb_release();
+    expect_ctrl(2'b11, "CTRL after a write cut by presetn");
+    wait_phase_done();
+    expect_stopped(3 * SLOT_SYMBOLS, 1, "stop written before presetn");
+
+    // rst_n alone in a stop clears it, and the merge starts again at memory 0
+    run_slot_to_stop(2'b10);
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
+    expect_ctrl(2'b00, "CTRL after rst_n in a stop");
+    apb_expect(ADDR_STATUS, STATUS_STOP_FIELDS, 32'h0, "STATUS after rst_n in a stop");
+    expect_symbols_done(0, "SYMBOLS_DONE after rst_n in a stop");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after rst_n in a stop");
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    apb_write(ADDR_DESC_READY, 32'h2);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_buffer_full();
+    expect_quiet(300, 0, "memory 1 ready after rst_n");
+    apb_write(ADDR_DESC_READY, 32'h1);
+    ready_check = 1'b1;
+    wait_phase_done();
+    ready_check = 1'b0;
+    expect_symbols_done(SLOT_SYMBOLS, "SYMBOLS_DONE of the slot after rst_n");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h2, "DESC_READY of the slot after rst_n");
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_stopped(SLOT_SYMBOLS, 1, "stop after the slot that followed rst_n");
+    pulse_core_reset();
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after a core reset");
+
+    // MBIST with no slot open: the stop completes during MBIST
+    apb_write(ADDR_CTRL, 32'h1);
+    mbist_set_run(1'b1, previous);
+    wait_cycles(20);
+    core_quiet_check = 1'b1;
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b00, "CTRL after a stop during MBIST");
+    apb_expect(ADDR_STATUS, 32'h9, 32'h9, "STATUS after a stop during MBIST");
+    mbist_wait_done(mbist);
+    core_quiet_check = 1'b0;
+    mbist_set_run(1'b0, previous);
+    pulse_core_reset();
+
+    // MBIST with a slot open: the stop stays pending until the core reset
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_memory(0);
+    start_traffic(SLOT_SYMBOLS, SLOT_SYMBOLS);
+    apb_write(ADDR_DESC_READY, 32'h1);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_symbols_out(3);
+
+    // MBIST leaves the carrier undefined until the core reset, so the streams are not compared
+    traffic_on = 1'b0;
+    hold_check = 1'b0;
+    monitor_on = 1'b0;
+    mbist_set_run(1'b1, previous);
+    wait_cycles(20);
+    core_quiet_check = 1'b1;
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_ctrl(2'b11, "CTRL with a slot open during MBIST");
+    apb_expect(ADDR_STATUS, 32'h9, 32'h1, "STATUS with a slot open during MBIST");
+    mbist_wait_done(mbist);
+    expect_ctrl(2'b11, "CTRL with a slot open at the end of MBIST");
+    core_quiet_check = 1'b0;
+    mbist_set_run(1'b0, previous);
+    pulse_core_reset();
+    monitor_on = 1'b1;
+    expect_ctrl(2'b00, "CTRL after the core reset that follows MBIST");
+    apb_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS bit 3 after the core reset that follows MBIST");
+  endtask
+
+  // edge trials
+  localparam int EDGE_HOLD = 0;
+  localparam int EDGE_RESUME = 1;
+  localparam int EDGE_AGAIN = 3;
+  localparam int EDGE_STOP = 4;
+
+  int trial_count = 0;
+  int trial_kind [EDGE_TRIALS];
+  int trial_last [EDGE_TRIALS];
+  int trial_next [EDGE_TRIALS];
+  int trial_symbols [EDGE_TRIALS];
+  bit trial_stopped [EDGE_TRIALS];
+  int trial_base = 0;
+
+  // Two slots, with symbol 13 held at the FFT until delay cycles after a pclk edge and a CTRL write
+  // starting at the third pclk edge after it. Except for EDGE_STOP, SLOT_STOP is already pending.
+  task automatic edge_trial(int kind, int delay);
+    logic [31:0] ctrl;
+    logic [31:0] status;
+    logic [31:0] done;
+    int reference;
+    int write_start;
+    int symbols;
+    int index;
+    index = trial_count;
+    start_traffic(SLOT_SYMBOLS - 1, 2 * SLOT_SYMBOLS);
+    apb_write(ADDR_DESC_READY, 32'h3);
+    wait_symbols_out(SLOT_SYMBOLS - 1);
+    if (index == 0) begin
+      apb_expect(ADDR_DESC_READY, 32'h3, 32'h3, "DESC_READY before the last symbol of slot 0");
+      check_locked_write(0, 0, 1'b1);
+    end
+    if (kind != EDGE_STOP) begin
+      apb_write(ADDR_CTRL, 32'h3);
+    end
+
+    @(posedge pclk);
+    reference = cycle;
+    fork
+      begin
+        repeat (3) @(posedge pclk);
+        write_start = cycle;
+        apb_write(ADDR_CTRL, (kind == EDGE_STOP) ? 32'h3 : 32'(kind));
+      end
+      begin
+        while (cycle < reference + delay) begin
+          @(posedge clk);
+        end
+        phase_symbols = 2 * SLOT_SYMBOLS;
+      end
+    join
+
+    // the outcome once slot 0 and any stop are over
+    wait_cycles(150);
+    for (int poll = 0; poll < 20; poll++) begin
+      apb_read(ADDR_CTRL, ctrl);
+      if (ctrl[1] == 1'b0) break;
+    end
+    apb_read(ADDR_STATUS, status);
+    apb_read(ADDR_SYMBOLS_DONE, done);
+    symbols = int'(done) - trial_base;
+    if (ctrl[0] == 1'b0) begin
+      expect_quiet(100, int'(done), "carrier after the edge trial");
+      for (int a = 0; a < ANTENNAS; a++) begin
+        for (int k = 0; k < 2; k++) begin
+          if (last_count[a][k] != symbols) begin
+            error($sformatf("antenna %0d %s ended %0d symbols with %0d end-of-symbol commands issued", a,
+                            stream_name(k), last_count[a][k], symbols));
+          end
+        end
+      end
+    end
+    // issue cycles by the timing rules, with the end of slot 0 checked where it came before the write
+    trial_kind[index] = kind;
+    trial_last[index] = symbol_eos_issue[SLOT_SYMBOLS - 1] - write_start;
+    trial_next[index] = symbol_first_issue[SLOT_SYMBOLS] - write_start;
+    trial_symbols[index] = (kind == EDGE_RESUME) ? 2 * SLOT_SYMBOLS : symbols;
+    if ((symbols >= SLOT_SYMBOLS || kind == EDGE_RESUME) &&
+        command_first_beat[0][2 * SLOT_SYMBOLS - 1] - ISSUE_TO_BEAT != symbol_eos_issue[SLOT_SYMBOLS - 1]) begin
+      error($sformatf("last command of slot 0 issued in cycle %0d, the timing rules give %0d",
+                      command_first_beat[0][2 * SLOT_SYMBOLS - 1] - ISSUE_TO_BEAT, symbol_eos_issue[SLOT_SYMBOLS - 1]));
+    end
+    trial_stopped[index] = status[3];
+    trial_count++;
+    $display("edge trial %0d: CTRL %b, delay %0d, last command of slot 0 at write + %0d: %0d symbols, CTRL %b, stop %b",
+             index, (kind == EDGE_STOP) ? 2'b11 : 2'(kind), delay, trial_last[index], symbols, ctrl[1:0], status[3]);
+
+    // outcomes that no side of the edge allows
+    case (kind)
+      EDGE_STOP, EDGE_AGAIN: begin
+        if (ctrl[1:0] != 2'b00 || !status[3] || (symbols != SLOT_SYMBOLS && symbols != 2 * SLOT_SYMBOLS) ||
+            (kind == EDGE_AGAIN && symbols != SLOT_SYMBOLS)) begin
+          error($sformatf("stop at a slot end: CTRL %b, STATUS bit 3 %b, %0d symbols", ctrl[1:0], status[3], symbols));
+        end
+      end
+      EDGE_RESUME: begin
+        if (ctrl[1:0] != 2'b01) begin
+          error($sformatf("ENABLE written at the stop edge: CTRL %b", ctrl[1:0]));
+        end
+      end
+      default: begin
+        if (ctrl[1:0] != 2'b00 || (symbols != SLOT_SYMBOLS && symbols != SLOT_SYMBOLS - 1) ||
+            (status[3] && symbols != SLOT_SYMBOLS)) begin
+          error($sformatf("CTRL 0 written at the stop edge: CTRL %b, STATUS bit 3 %b, %0d symbols", ctrl[1:0],
+                          status[3], symbols));
+        end
+      end
+    endcase
+
+    // the rest of slot 1 after a resume
+    if (ctrl[0] == 1'b0) begin
+      apb_write(ADDR_CTRL, 32'h1);
+    end
+    wait_phase_done();
+    trial_base += 2 * SLOT_SYMBOLS;
+    expect_symbols_done(trial_base, "SYMBOLS_DONE after the edge trial");
+    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after the edge trial");
+    if (kind == EDGE_RESUME) begin
+      apb_expect(ADDR_STATUS, 32'h8, status, "STATUS bit 3 after the resumed slot");
+    end
+  endtask
+
+  // A CTRL write lands a fixed number of cycles after it starts. The one trial in which ENABLE alone
+  // meets the completing stop gives that number, and every other outcome must follow from it.
+  task automatic check_edge_outcomes();
+    int landing;
+    int first_last;
+    int final_last;
+    int low;
+    int high;
+    landing = 1 << 20;
+    first_last = 1 << 20;
+    final_last = -(1 << 20);
+    for (int i = 0; i < trial_count; i++) begin
+      if (trial_last[i] < first_last) first_last = trial_last[i];
+      if (trial_last[i] > final_last) final_last = trial_last[i];
+      if (trial_kind[i] == EDGE_RESUME && trial_stopped[i]) begin
+        if (landing != (1 << 20) && landing != trial_last[i] + 1) begin
+          error($sformatf("ENABLE met the completing stop with the slot ending at write + %0d and + %0d",
+                          landing - 1, trial_last[i]));
+        end
+        landing = trial_last[i] + 1;
+      end
+    end
+    if (landing == (1 << 20)) begin
+      error("no write of ENABLE met the edge at which the stop completes");
+      return;
+    end
+    $display("CTRL writes land at write + %0d", landing);
+    low = 1 << 20;
+    high = -(1 << 20);
+    for (int i = 0; i < trial_count; i++) begin
+      bit expected_stop;
+      int expected_symbols;
+      expected_stop = 1'b0;
+      expected_symbols = SLOT_SYMBOLS;
+      case (trial_kind[i])
+        EDGE_STOP: begin
+          expected_stop = 1'b1;
+          if (trial_next[i] <= landing) expected_symbols = 2 * SLOT_SYMBOLS;
+          if (trial_next[i] - landing < low) low = trial_next[i] - landing;
+          if (trial_next[i] - landing > high) high = trial_next[i] - landing;
+        end
+        EDGE_AGAIN: expected_stop = 1'b1;
+        EDGE_RESUME: begin
+          expected_stop = trial_last[i] + 1 == landing;
+          expected_symbols = trial_symbols[i];
+        end
+        default: begin
+          expected_stop = trial_last[i] + 1 == landing;
+          if (trial_last[i] > landing) expected_symbols = SLOT_SYMBOLS - 1;
+        end
+      endcase
+      if (trial_stopped[i] != expected_stop || trial_symbols[i] != expected_symbols) begin
+        error($sformatf("edge trial %0d: STATUS bit 3 %b and %0d symbols, expected %b and %0d for a write landing %0d cycles after the last command of slot 0",
+                        i, trial_stopped[i], trial_symbols[i], expected_stop, expected_symbols,
+                        landing - trial_last[i]));
+      end
+    end
+    if (first_last > landing - 2 || final_last < landing + 1) begin
+      error($sformatf("slot 0 ended from %0d to %0d cycles after the CTRL writes landed, not across the edge",
+                      first_last - landing, final_last - landing));
+    end
+    if (low > 0 || high < 1) begin
+      error($sformatf("SLOT_STOP trials put the next slot's first command from %0d to %0d cycles after the write, not across it",
+                      low, high));
+    end
+  endtask
+
+  // a 12-RE symbol puts the next slot's first command 9 cycles after the last one of slot 0, so the
+  // writes that meet the first command need a symbol 13 released 8 cycles earlier than those that meet
+  // the last command
+  task automatic test_slot_stop_edges();
+    load_plain_case(1, 2 * SLOT_SYMBOLS);
+    apb_write(ADDR_NUM_RB, 32'(num_rb));
+    write_plain_memory(0);
+    write_plain_memory(1);
+    apb_write(ADDR_CTRL, 32'h1);
+    ready_check = 1'b1;
+    for (int delay = EDGE_FIRST_DELAY; delay < EDGE_FIRST_DELAY + EDGE_DELAYS; delay++) begin
+      edge_trial(EDGE_STOP, delay);
+    end
+    for (int delay = EDGE_FIRST_DELAY + 8; delay < EDGE_FIRST_DELAY + 8 + EDGE_DELAYS; delay++) begin
+      edge_trial(EDGE_RESUME, delay);
+      edge_trial(EDGE_AGAIN, delay);
+      edge_trial(EDGE_HOLD, delay);
+    end
+    ready_check = 1'b0;
+    check_edge_outcomes();
+  endtask
+
   // watchdog
   realtime watchdog_limit = 0.0;
 
@@ -2090,6 +2834,7 @@ module redm_tb;
     case (test_name)
       "workload", "random_ready", "ring_fill": watchdog_limit = 300000.0;
       "reset_core", "reset_apb", "reset_tap": watchdog_limit = 100000.0;
+      "slot_stop", "slot_stop_edges": watchdog_limit = 200000.0;
       default: watchdog_limit = 80000.0;
     endcase
     foreach (prefix_beats[k, n]) prefix_beats[k][n] = 0;
@@ -2099,6 +2844,7 @@ module redm_tb;
       "ring_fill": load_case("ring_fill");
       "two_slots", "test_mode": load_case("two_slots");
       "apb_regs", "mbist_pass", "mbist_fail": ;
+      "slot_stop", "slot_stop_idle", "slot_stop_edges", "slot_stop_resets": ;
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -2195,4 +2941,37 @@ module redm_tb;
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
+    if (test_name == "slot_stop_idle") begin
+      test_slot_stop_idle();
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
+
+  initial begin
+    wait (test_started);
+    if (test_name == "slot_stop_resets") begin
+      test_slot_stop_resets();
+      finish_bench();
+    end
+  end
+
 endmodule
