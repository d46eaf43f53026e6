`timescale 1ns/1ps

module redm_tb;

  localparam int ANTENNAS = 4;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_SYMBOLS = 64;
  localparam int SLOT_SYMBOLS = 14;
  localparam int DESC_WORDS = 128;
  localparam int ISSUE_TO_BEAT = 7;
  localparam int FILL_TO_ISSUE = 6;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_SYMBOLS = 3;
  localparam real TCK_PERIOD = 40.0;
  localparam int MBIST_CYCLES = 2567;
  localparam int MBIST_CROSSING_CYCLES = 10;

  localparam logic [31:0] ID_VALUE = 32'h5245_444D;
  localparam logic [31:0] IDCODE_VALUE = 32'h1524_4001;
  localparam int NUM_RB_RESET = 273;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_NUM_RB = 12'h008;
  localparam logic [11:0] ADDR_DESC_READY = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SYMBOLS_DONE = 12'h014;
  localparam logic [11:0] ADDR_DESC = 12'h800;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic [3:0] fft_valid = '0;
  wire [3:0] fft_ready;
  logic [127:0] fft_re = '0;
  logic [3:0] fft_last = '0;
  wire [3:0] pilot_valid;
  logic [3:0] pilot_ready = '0;
  wire [511:0] pilot_re;
  wire [15:0] pilot_keep;
  wire [3:0] pilot_last;
  wire [3:0] data_valid;
  logic [3:0] data_ready = '0;
  wire [511:0] data_re;
  wire [15:0] data_keep;
  wire [3:0] data_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;

  redm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_re(fft_re),
    .fft_last(fft_last),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_re(pilot_re),
    .pilot_keep(pilot_keep),
    .pilot_last(pilot_last),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .data_re(data_re),
    .data_keep(data_keep),
    .data_last(data_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo)
  );

  // run state
  string test_name = "";
  int errors = 0;
  int cycle = 0;
  int progress = 0;
  real clk_period = 1.0;
  bit tck_run = 1'b1;
  logic [31:0] random_state = 32'h1;
  bit finishing = 1'b0;
  int stream_slots = 2 * ANTENNAS;
  bit test_started = 1'b0;
  int test_stage = 0;

  // case vectors
  string case_name = "";
  int num_rb = 0;
  int case_symbols = 0;
  logic [31:0] case_config [4];
  logic [63:0] desc_words [2 * DESC_WORDS];
  logic [31:0] fft_lengths [MAX_SYMBOLS];
  logic [63:0] command_words [MAX_COMMANDS];
  logic [135:0] expect_pilot_0 [MAX_BEATS];
  logic [135:0] expect_pilot_1 [MAX_BEATS];
  logic [135:0] expect_pilot_2 [MAX_BEATS];
  logic [135:0] expect_pilot_3 [MAX_BEATS];
  logic [135:0] expect_data_0 [MAX_BEATS];
  logic [135:0] expect_data_1 [MAX_BEATS];
  logic [135:0] expect_data_2 [MAX_BEATS];
  logic [135:0] expect_data_3 [MAX_BEATS];
  int command_total = 0;
  int symbol_first_command [MAX_SYMBOLS];
  int symbol_eos_command [MAX_SYMBOLS];
  int first_low [MAX_COMMANDS];
  int first_high [MAX_COMMANDS];
  int prefix_beats [2][MAX_SYMBOLS + 1];
  int desc_written [2 * DESC_WORDS];

  // traffic phase
  int phase_symbols = 0;
  int phase_beats [2];
  int fft_symbol [ANTENNAS];
  int fft_position [ANTENNAS];
  bit fft_accepted [ANTENNAS];
  int fft_last_edge [ANTENNAS];
  int symbol_antennas_done [MAX_SYMBOLS];
  int symbols_filled = 0;
  int fft_held_cycles = 0;
  bit fft_held_all = 1'b0;
  int beat_count [ANTENNAS][2];
  int last_count [ANTENNAS][2];
  int command_cursor [ANTENNAS][2];
  int command_left [ANTENNAS][2];
  int command_issue [MAX_COMMANDS];
  bit command_scheduled [MAX_COMMANDS];
  int command_first_beat [ANTENNAS][MAX_COMMANDS];
  int symbol_first_issue [MAX_SYMBOLS];
  int symbol_eos_issue [MAX_SYMBOLS];
  int symbol_last_accept [MAX_SYMBOLS];
  int eos_seen_edge [ANTENNAS][MAX_SYMBOLS];
  bit stalled [ANTENNAS][2];
  logic [135:0] stalled_beat [ANTENNAS][2];

  // checker switches
  bit monitor_on = 1'b0;
  bit traffic_on = 1'b0;
  bit fft_hold = 1'b0;
  bit fft_gaps = 1'b0;
  bit fft_pad = 1'b0;
  bit ready_random = 1'b0;
  bit ready_lagging = 1'b0;
  bit timing_check = 1'b0;
  bit core_quiet_check = 1'b0;
  bit ready_check = 1'b0;
  bit hold_check = 1'b0;
  bit apb_quiet_check = 1'b0;

  // bus masters
  localparam int TAP_MOVES = 0;
  localparam int TAP_SHIFT_ONLY = 1;
  localparam int TAP_IR_SCAN = 2;
  localparam int TAP_DR_SCAN = 3;
  bit apb_busy = 1'b0;
  bit apb_pending = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  int apb_result_waits = 0;
  tap_state_t tap_state = TLR;
  bit tap_pending = 1'b0;
  int tap_request_kind = 0;
  int tap_request_length = 0;
  logic [63:0] tap_request_bits = '0;
  bit tap_request_pause = 1'b0;
  bit tap_request_stay = 1'b0;
  realtime tap_update_time = 0.0;
  realtime tap_capture_time = 0.0;
  logic [63:0] tap_result = '0;
  bit tap_step_tms [128];
  bit tap_step_tdi [128];
  int tap_step_capture [128];
  int tap_step_count = 0;
  bit poller_on = 1'b0;
  bit poller_active = 1'b0;
  bit ring_full_seen = 1'b0;
  int symbols_done_seen = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(0.37);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(5.0);
      pclk = ~pclk;
    end
  end

  // tck stays low while tck_run is 0, so trst_n can be tested with no edge
  initial begin
    #(11.7);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_run;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  // common functions
  function automatic void error(string message);
    if (finishing) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finishing = 1'b1;
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] re_word(int antenna, int symbol, int position);
    logic [31:0] position_bits = position;
    logic [31:0] symbol_bits = symbol;
    logic [31:0] antenna_bits = antenna;
    logic [31:0] rotated = (position * 7 + symbol * 13) % 4096;
    logic [15:0] in_phase = {symbol_bits[3:0], position_bits[11:0]};
    logic [15:0] quadrature = {antenna_bits[1:0], 2'b00, rotated[11:0]};
    return {quadrature, in_phase};
  endfunction

  function automatic logic [135:0] expect_beat(int stream, int antenna, int index);
    case ({stream[0], antenna[1:0]})
      3'd0: return expect_pilot_0[index];
      3'd1: return expect_pilot_1[index];
      3'd2: return expect_pilot_2[index];
      3'd3: return expect_pilot_3[index];
      3'd4: return expect_data_0[index];
      3'd5: return expect_data_1[index];
      3'd6: return expect_data_2[index];
      default: return expect_data_3[index];
    endcase
  endfunction

  function automatic string stream_name(int stream);
    return (stream == 0) ? "pilot" : "data";
  endfunction

  function automatic string beat_text(logic [135:0] beat);
    return $sformatf("keep %b last %b data %h", beat[135:132], beat[128], beat[127:0]);
  endfunction

  function automatic int command_beats(int index, int stream);
    return (stream == 0) ? int'(command_words[index][26:16]) : int'(command_words[index][42:32]);
  endfunction

  function automatic bit command_eos(int index);
    return command_words[index][48];
  endfunction

  function automatic int command_length(int index);
    return int'(command_words[index][12:0]);
  endfunction

  function automatic int command_cycles(int index);
    return command_eos(index) ? 1 : (command_length(index) + 3) / 4;
  endfunction

  function automatic int slots_for(int symbols);
    return (symbols + SLOT_SYMBOLS - 1) / SLOT_SYMBOLS;
  endfunction

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("vector file %s is missing", path));
      finish_bench();
    end
    $fclose(handle);
  endtask

  // vector loading
  task automatic load_expect(string directory);
    for (int a = 0; a < ANTENNAS; a++) begin
      require_file($sformatf("%sexpect_pilot_%0d.hex", directory, a));
      require_file($sformatf("%sexpect_data_%0d.hex", directory, a));
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      expect_pilot_0[i] = {4'hf, 4'hf, 128'h0};
      expect_pilot_1[i] = {4'hf, 4'hf, 128'h0};
      expect_pilot_2[i] = {4'hf, 4'hf, 128'h0};
      expect_pilot_3[i] = {4'hf, 4'hf, 128'h0};
      expect_data_0[i] = {4'hf, 4'hf, 128'h0};
      expect_data_1[i] = {4'hf, 4'hf, 128'h0};
      expect_data_2[i] = {4'hf, 4'hf, 128'h0};
      expect_data_3[i] = {4'hf, 4'hf, 128'h0};
    end
    $readmemh({directory, "expect_pilot_0.hex"}, expect_pilot_0);
    $readmemh({directory, "expect_pilot_1.hex"}, expect_pilot_1);
    $readmemh({directory, "expect_pilot_2.hex"}, expect_pilot_2);
    $readmemh({directory, "expect_pilot_3.hex"}, expect_pilot_3);
    $readmemh({directory, "expect_data_0.hex"}, expect_data_0);
    $readmemh({directory, "expect_data_1.hex"}, expect_data_1);
    $readmemh({directory, "expect_data_2.hex"}, expect_data_2);
    $readmemh({directory, "expect_data_3.hex"}, expect_data_3);
  endtask

  task automatic load_case(string name);
    string directory;
    int symbol;
    int end_low;
    int previous_end;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({directory, "config.hex"});
    require_file({directory, "desc.hex"});
    require_file({directory, "fft_len.hex"});
    require_file({directory, "commands.hex"});

    foreach (case_config[i]) case_config[i] = '0;
    foreach (desc_words[i]) desc_words[i] = '0;
    foreach (desc_written[i]) desc_written[i] = 0;
    foreach (fft_lengths[i]) fft_lengths[i] = '0;
    foreach (command_words[i]) command_words[i] = '1;
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "desc.hex"}, desc_words);
    $readmemh({directory, "fft_len.hex"}, fft_lengths);
    $readmemh({directory, "commands.hex"}, command_words);
    load_expect(directory);

    num_rb = int'(case_config[0]);
    case_symbols = int'(case_config[1]);
    if (num_rb < 1 || num_rb > 341 || case_symbols < 1 || case_symbols > MAX_SYMBOLS) begin
      error($sformatf("case %s: NUM_RB %0d or symbol count %0d out of range", name, num_rb, case_symbols));
      finish_bench();
    end
    for (int s = 0; s < case_symbols; s++) begin
      if (fft_lengths[s] < 1 || fft_lengths[s] > 4096) begin
        error($sformatf("case %s: symbol %0d has FFT length %0d", name, s, fft_lengths[s]));
      end
    end

    // command table and symbol boundaries
    command_total = 0;
    symbol = 0;
    prefix_beats[0][0] = 0;
    prefix_beats[1][0] = 0;
    symbol_first_command[0] = 0;
    while (command_total < MAX_COMMANDS && command_words[command_total][63:49] == '0) begin
      command_total++;
    end
    begin
      int running [2];
      running[0] = 0;
      running[1] = 0;
      for (int j = 0; j < command_total && symbol < MAX_SYMBOLS; j++) begin
        running[0] += command_beats(j, 0);
        running[1] += command_beats(j, 1);
        if (command_eos(j)) begin
          symbol_eos_command[symbol] = j;
          prefix_beats[0][symbol + 1] = running[0];
          prefix_beats[1][symbol + 1] = running[1];
          symbol++;
          if (symbol < MAX_SYMBOLS) begin
            symbol_first_command[symbol] = j + 1;
          end
        end
      end
    end
    if (symbol != case_symbols) begin
      error($sformatf("case %s: commands hold %0d symbols, config says %0d", name, symbol, case_symbols));
      finish_bench();
    end

    // every expectation file ends exactly where the command beat counts say
    for (int k = 0; k < 2; k++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        int total;
        total = prefix_beats[k][case_symbols];
        if (total >= MAX_BEATS || expect_beat(k, a, total)[131:128] != 4'hf ||
            (total > 0 && expect_beat(k, a, total - 1)[131:129] != 3'b000)) begin
          error($sformatf("case %s: expect_%s_%0d does not hold %0d beats", name, stream_name(k), a, total));
          finish_bench();
        end
      end
    end

    // bounds on each burst's first RE, from its beats and the bursts before it
    begin
      int cursor [2];
      cursor[0] = 0;
      cursor[1] = 0;
      previous_end = 0;
      for (int j = 0; j < command_total; j++) begin
        int lowest;
        int highest;
        int count;
        lowest = 1 << 30;
        highest = -1;
        count = 0;
        for (int k = 0; k < 2; k++) begin
          for (int b = 0; b < command_beats(j, k); b++) begin
            logic [135:0] beat;
            beat = expect_beat(k, 0, cursor[k] + b);
            for (int lane = 0; lane < 4; lane++) begin
              if (beat[132 + lane]) begin
                int position;
                position = int'(beat[32 * lane +: 12]);
                count++;
                if (position < lowest) lowest = position;
                if (position > highest) highest = position;
              end
            end
          end
          cursor[k] += command_beats(j, k);
        end
        if (command_eos(j)) begin
          first_low[j] = 0;
          first_high[j] = 0;
          previous_end = 0;
        end else begin
          end_low = highest - command_length(j) + 1;
          first_high[j] = (count > 0) ? lowest : (1 << 30);
          first_low[j] = (end_low > previous_end) ? end_low : previous_end;
          if (count > 0 && first_low[j] > first_high[j]) begin
            error($sformatf("case %s: command %0d beats do not fit a burst of %0d REs", name, j, command_length(j)));
          end
          previous_end = first_low[j] + command_length(j);
        end
      end
    end
    $display("case %s: %0d symbols, NUM_RB %0d, %0d commands, %0d pilot and %0d data beats per antenna",
             name, case_symbols, num_rb, command_total, prefix_beats[0][case_symbols], prefix_beats[1][case_symbols]);
  endtask

  // traffic phase bookkeeping
  task automatic start_phase(int symbols);
    phase_symbols = symbols;
    phase_beats[0] = prefix_beats[0][symbols];
    phase_beats[1] = prefix_beats[1][symbols];
    symbols_filled = 0;
    fft_held_cycles = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      fft_symbol[a] = 0;
      fft_position[a] = 0;
      fft_accepted[a] = 1'b0;
      fft_last_edge[a] = -10;
      for (int k = 0; k < 2; k++) begin
        beat_count[a][k] = 0;
        last_count[a][k] = 0;
        command_cursor[a][k] = 0;
        stalled[a][k] = 1'b0;
        settle_cursor(a, k);
      end
      for (int s = 0; s < MAX_SYMBOLS; s++) begin
        eos_seen_edge[a][s] = 0;
      end
      for (int j = 0; j < command_total; j++) begin
        command_first_beat[a][j] = 0;
      end
    end
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      symbol_antennas_done[s] = 0;
      symbol_first_issue[s] = 0;
      symbol_eos_issue[s] = 0;
      symbol_last_accept[s] = 0;
    end
    for (int j = 0; j < command_total; j++) begin
      command_scheduled[j] = 1'b0;
      command_issue[j] = 0;
    end
  endtask

  function automatic void settle_cursor(int antenna, int stream);
    while (command_cursor[antenna][stream] < command_total &&
           command_beats(command_cursor[antenna][stream], stream) == 0) begin
      command_cursor[antenna][stream]++;
    end
    if (command_cursor[antenna][stream] < command_total) begin
      command_left[antenna][stream] = command_beats(command_cursor[antenna][stream], stream);
    end else begin
      command_left[antenna][stream] = 0;
    end
  endfunction

  // issue schedule of a symbol, once the last antenna has written it
  function automatic void schedule_symbol(int symbol);
    int issue;
    issue = cycle + FILL_TO_ISSUE;
    if (symbol > 0 && symbol_eos_issue[symbol - 1] + 1 > issue) begin
      issue = symbol_eos_issue[symbol - 1] + 1;
    end
    symbol_first_issue[symbol] = issue;
    for (int j = symbol_first_command[symbol]; j <= symbol_eos_command[symbol]; j++) begin
      command_issue[j] = issue;
      command_scheduled[j] = 1'b1;
      issue += command_cycles(j);
    end
    symbol_eos_issue[symbol] = command_issue[symbol_eos_command[symbol]];
  endfunction

  // fft side
  // padded symbols carry 4096 REs and no fft_last, so the 4096th RE ends them
  function automatic int fft_symbol_length(int symbol);
    return (fft_pad && symbol % 2 == 1) ? 4096 : int'(fft_lengths[symbol]);
  endfunction

  function automatic void monitor_fft();
    fft_held_all = fft_valid == 4'hf && fft_ready == 4'h0;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (fft_valid[a] && !fft_ready[a]) begin
        fft_held_cycles++;
      end
      if (fft_valid[a] && fft_ready[a]) begin
        int symbol;
        symbol = fft_symbol[a];
        progress++;
        fft_accepted[a] = 1'b1;
        if (fft_position[a] == fft_symbol_length(symbol) - 1) begin
          fft_last_edge[a] = cycle;
          fft_symbol[a]++;
          fft_position[a] = 0;
          symbol_antennas_done[symbol]++;
          if (symbol_antennas_done[symbol] == ANTENNAS) begin
            symbols_filled++;
            schedule_symbol(symbol);
          end
        end else begin
          fft_position[a]++;
        end
      end
    end
  endfunction

  function automatic void drive_fft();
    for (int a = 0; a < ANTENNAS; a++) begin
      bit offer;
      if (!traffic_on || fft_hold || fft_symbol[a] >= phase_symbols) begin
        offer = 1'b0;
      end else if (fft_valid[a] && !fft_accepted[a]) begin
        offer = 1'b1;
      end else if (fft_gaps) begin
        offer = random_next()[2:1] != 2'b00;
      end else begin
        offer = 1'b1;
      end
      fft_accepted[a] = 1'b0;
      fft_valid[a] = offer;
      if (offer) begin
        fft_re[32 * a +: 32] = re_word(a, fft_symbol[a], fft_position[a]);
        fft_last[a] = fft_position[a] == fft_symbol_length(fft_symbol[a]) - 1 && !(fft_pad && fft_symbol[a] % 2 == 1);
      end else begin
        fft_re[32 * a +: 32] = random_next();
        fft_last[a] = random_next()[4];
      end
    end
  endfunction

  // stream side
  function automatic logic [135:0] stream_beat(int antenna, int stream);
    if (stream == 0) begin
      return {pilot_keep[4 * antenna +: 4], 3'b000, pilot_last[antenna], pilot_re[128 * antenna +: 128]};
    end
    return {data_keep[4 * antenna +: 4], 3'b000, data_last[antenna], data_re[128 * antenna +: 128]};
  endfunction

  function automatic void check_beat_timing(int antenna, int stream, int index, logic [135:0] expected);
    int earliest;
    int latest;
    int position;
    if (!command_scheduled[index]) begin
      error($sformatf("antenna %0d %s: beat of command %0d before its symbol was written", antenna,
                      stream_name(stream), index));
      return;
    end
    if (command_eos(index)) begin
      earliest = command_issue[index] + ISSUE_TO_BEAT;
      latest = earliest;
    end else begin
      position = int'(expected[11:0]);
      earliest = command_issue[index] + ISSUE_TO_BEAT + (position - first_high[index]) / 4;
      latest = command_issue[index] + ISSUE_TO_BEAT + (position - first_low[index]) / 4;
    end
    if (cycle < earliest || cycle > latest) begin
      error($sformatf("antenna %0d %s: beat of command %0d (issue cycle %0d) at cycle %0d, schedule says %0d to %0d",
                      antenna, stream_name(stream), index, command_issue[index], cycle, earliest, latest));
    end
  endfunction

  function automatic void accept_beat(int antenna, int stream, logic [135:0] beat);
    int index;
    int command;
    logic [135:0] expected;
    index = beat_count[antenna][stream];
    progress++;
    if (index >= phase_beats[stream]) begin
      error($sformatf("antenna %0d %s: extra beat %0d (%s)", antenna, stream_name(stream), index, beat_text(beat)));
      return;
    end
    expected = expect_beat(stream, antenna, index);
    if (beat !== expected) begin
      error($sformatf("antenna %0d %s beat %0d: expected %s, seen %s", antenna, stream_name(stream), index,
                      beat_text(expected), beat_text(beat)));
    end
    beat_count[antenna][stream]++;

    command = command_cursor[antenna][stream];
    if (command < command_total) begin
      if (timing_check) begin
        check_beat_timing(antenna, stream, command, expected);
      end
      if (command_first_beat[antenna][command] == 0 || cycle < command_first_beat[antenna][command]) begin
        command_first_beat[antenna][command] = cycle;
      end
      command_left[antenna][stream]--;
      if (command_left[antenna][stream] <= 0) begin
        command_cursor[antenna][stream]++;
        settle_cursor(antenna, stream);
      end
    end

    if (expected[128]) begin
      int symbol;
      symbol = last_count[antenna][stream];
      last_count[antenna][stream]++;
      if (symbol < MAX_SYMBOLS) begin
        if (eos_seen_edge[antenna][symbol] == 0) begin
          eos_seen_edge[antenna][symbol] = cycle;
        end
        if (cycle > symbol_last_accept[symbol]) begin
          symbol_last_accept[symbol] = cycle;
        end
      end
    end
  endfunction

  // a variable bound keeps the simulator from unrolling the loop and inlining accept_beat eight times
  function automatic void monitor_streams();
    for (int slot = 0; slot < stream_slots; slot++) begin
      begin
        int a;
        int k;
        logic valid;
        logic ready;
        logic [135:0] beat;
        a = slot / 2;
        k = slot % 2;
        valid = (k == 0) ? pilot_valid[a] : data_valid[a];
        ready = (k == 0) ? pilot_ready[a] : data_ready[a];
        beat = stream_beat(a, k);
        if (hold_check && stalled[a][k] && (!valid || beat !== stalled_beat[a][k])) begin
          error($sformatf("antenna %0d %s: beat changed before it was accepted (%s, then valid %b %s)", a,
                          stream_name(k), beat_text(stalled_beat[a][k]), valid, beat_text(beat)));
        end
        stalled[a][k] = valid && !ready;
        stalled_beat[a][k] = beat;
        if (valid && ready) begin
          accept_beat(a, k, beat);
        end
      end
    end
  endfunction

  function automatic void check_core_quiet();
    if (fft_ready != '0 || pilot_valid != '0 || data_valid != '0) begin
      error($sformatf("core port active in reset or MBIST: fft_ready %b pilot_valid %b data_valid %b", fft_ready,
                      pilot_valid, data_valid));
    end
  endfunction

  // fft_ready may be low only for a full half or in the cycle after a symbol ends
  function automatic void check_fft_ready();
    for (int a = 0; a < ANTENNAS; a++) begin
      int symbol;
      bit free;
      symbol = fft_symbol[a];
      free = 1'b1;
      if (symbol >= 2) begin
        free = eos_seen_edge[a][symbol - 2] != 0 && cycle > eos_seen_edge[a][symbol - 2] + 3;
      end
      if (free && !fft_ready[a] && cycle != fft_last_edge[a] + 1) begin
        error($sformatf("antenna %0d: fft_ready low although half %0d is free (symbol %0d next)", a, symbol % 2,
                        symbol));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (monitor_on) begin
      monitor_fft();
      monitor_streams();
    end
    if (core_quiet_check) begin
      check_core_quiet();
    end
    if (ready_check) begin
      check_fft_ready();
    end
  end

  // long stalls on one stream at a time hold the other antennas too and let the halves fill
  function automatic bit stream_ready(int antenna, int stream);
    if (ready_lagging) begin
      return fft_held_all || !traffic_on || fft_symbol[0] >= phase_symbols;
    end
    if (!ready_random) begin
      return 1'b1;
    end
    if ((cycle + 3000 * antenna + 1500 * stream) % 24000 < 3500) begin
      return 1'b0;
    end
    return random_next()[7];
  endfunction

  always @(negedge clk) begin
    drive_fft();
    for (int a = 0; a < ANTENNAS; a++) begin
      pilot_ready[a] = stream_ready(a, 0);
      data_ready[a] = stream_ready(a, 1);
    end
  end

  always @(posedge pclk) begin
    if (apb_quiet_check && apb_pready) begin
      error("apb_pready high while presetn is low");
    end
  end

  // apb master
  // bus cycles run in one server process, so the simulator inlines them once and not at every call
  task automatic apb_acquire();
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
  endtask

  task automatic apb_release();
    apb_busy = 1'b0;
  endtask

  task automatic apb_cycle();
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(posedge pclk);
    #(2.0);
    apb_penable = 1'b1;
    apb_result_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      apb_result_waits++;
      if (apb_result_waits > 400) begin
        error($sformatf("APB %s of 0x%03h never completed", apb_request_write ? "write" : "read",
                        apb_request_address));
        break;
      end
    end
    apb_result_data = apb_prdata;
    apb_result_error = apb_pslverr;
    #(2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = random_next();
  endtask

  initial begin
    forever begin
      wait (apb_pending);
      apb_cycle();
      apb_pending = 1'b0;
    end
  end

  // the caller holds apb_busy, and the setup phase starts at the next pclk edge
  task automatic apb_submit(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_result_data;
    slverr = apb_result_error;
    waits = apb_result_waits;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits);
    apb_acquire();
    apb_submit(write, address, wdata, rdata, slverr, waits);
    apb_release();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    int waits;
    apb_access(1'b0, address, '0, data, slverr, waits);
    if (slverr) begin
      error($sformatf("APB read of 0x%03h answered PSLVERR", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    int waits;
    apb_access(1'b1, address, data, unused, slverr, waits);
    if (slverr) begin
      error($sformatf("APB write of 0x%08h to 0x%03h answered PSLVERR", data, address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address, value,
                      mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input int max_waits, input string what);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(write, address, data, rdata, slverr, waits);
    if (!slverr) begin
      error($sformatf("%s: APB %s of 0x%03h did not answer PSLVERR", what, write ? "write" : "read", address));
    end
    if (waits > max_waits) begin
      error($sformatf("%s: PSLVERR came after %0d wait states", what, waits));
    end
  endtask

  function automatic logic [11:0] desc_address(int memory, int word, int half);
    logic [11:0] address;
    address = ADDR_DESC;
    address[10] = memory[0];
    address[9:3] = word[6:0];
    address[2] = half[0];
    return address;
  endfunction

  task automatic write_desc_word(int memory, int word, logic [63:0] value);
    apb_write(desc_address(memory, word, 0), value[31:0]);
    apb_write(desc_address(memory, word, 1), value[63:32]);
  endtask

  task automatic read_desc_word(int memory, int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(desc_address(memory, word, 0), low);
    apb_read(desc_address(memory, word, 1), high);
    value = {high, low};
  endtask

  // a generator reads no word past its LAST descriptor
  task automatic write_descriptors(int memory);
    for (int g = 0; g < 8; g++) begin
      int last;
      last = 7;
      for (int d = 7; d >= 0; d--) begin
        if (desc_words[memory * DESC_WORDS + 16 * g + 2 * d][63]) begin
          last = d;
        end
      end
      for (int w = 16 * g; w <= 16 * g + 2 * last + 1; w++) begin
        write_desc_word(memory, w, desc_words[memory * DESC_WORDS + w]);
        desc_written[memory * DESC_WORDS + w] = 1;
      end
    end
  endtask

  // a write to a locked memory must answer PSLVERR and change nothing, but without strict the flag
  // may clear meanwhile, and the write must then land
  task automatic check_locked_write(int memory, int word, bit strict);
    logic [63:0] original;
    logic [63:0] reread;
    logic [31:0] flags;
    logic [31:0] unused;
    bit slverr_low;
    bit slverr_high;
    int waits;
    read_desc_word(memory, word, original);
    apb_access(1'b1, desc_address(memory, word, 0), ~original[31:0], unused, slverr_low, waits);
    apb_access(1'b1, desc_address(memory, word, 1), ~original[63:32], unused, slverr_high, waits);
    read_desc_word(memory, word, reread);
    apb_read(ADDR_DESC_READY, flags);
    $display("write to memory %0d with DESC_READY %b: PSLVERR %b %b", memory, flags[1:0], slverr_low, slverr_high);
    if (slverr_low && slverr_high) begin
      if (reread !== original) begin
        error($sformatf("memory %0d word %0d changed by a write that answered PSLVERR", memory, word));
      end
    end else if (strict || flags[memory] || slverr_low || slverr_high) begin
      error($sformatf("write to memory %0d accepted while DESC_READY[%0d] was set (PSLVERR %b %b, flags %b)", memory,
                      memory, slverr_low, slverr_high, flags[1:0]));
    end else begin
      if (reread !== ~original) begin
        error($sformatf("memory %0d word %0d reads 0x%016h after writing 0x%016h", memory, word, reread, ~original));
      end
      write_desc_word(memory, word, original);
    end
  endtask

  // tap master
  // every scan starts and ends in Run-Test/Idle
  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  function automatic void tap_add_step(bit tms, bit tdi, int capture);
    tap_step_tms[tap_step_count] = tms;
    tap_step_tdi[tap_step_count] = tdi;
    tap_step_capture[tap_step_count] = capture;
    tap_step_count++;
  endfunction

  // steps of one request, with the result bit that tdo fills (-1 for none)
  // a scan that stays ends in Update-IR or Update-DR, and the next scan leaves it with tms 1
  function automatic void tap_plan();
    tap_step_count = 0;
    if (tap_request_kind == TAP_MOVES) begin
      for (int i = 0; i < tap_request_length; i++) tap_add_step(tap_request_bits[i], 1'b0, -1);
      return;
    end
    if (tap_request_kind == TAP_SHIFT_ONLY) begin
      for (int i = 0; i < tap_request_length; i++) tap_add_step(1'b0, tap_request_bits[i], i);
      return;
    end
    tap_add_step(1'b1, 1'b0, -1);
    if (tap_request_kind == TAP_IR_SCAN) tap_add_step(1'b1, 1'b0, -1);
    tap_add_step(1'b0, 1'b0, -1);
    tap_add_step(1'b0, 1'b0, -1);
    // a pause leaves Shift on the edge that shifts bit i and comes back through Exit2
    for (int i = 0; i < tap_request_length; i++) begin
      bit pause_here;
      pause_here = tap_request_pause && i == tap_request_length / 2 && i != tap_request_length - 1;
      tap_add_step(i == tap_request_length - 1 || pause_here, tap_request_bits[i], i);
      if (pause_here) begin
        tap_add_step(1'b0, 1'b0, -1);
        tap_add_step(1'b0, 1'b0, -1);
        tap_add_step(1'b1, 1'b0, -1);
        tap_add_step(1'b0, 1'b0, -1);
      end
    end
    tap_add_step(1'b1, 1'b0, -1);
    if (!tap_request_stay) begin
      tap_add_step(1'b0, 1'b0, -1);
    end
  endfunction

  // tms and tdi change after the falling edge, and tdo is sampled at the rising edge
  task automatic tap_serve();
    tap_plan();
    tap_result = '0;
    for (int i = 0; i < tap_step_count; i++) begin
      bit tdo;
      @(negedge tck);
      #(2.0);
      jtag_tms = tap_step_tms[i];
      jtag_tdi = tap_step_tdi[i];
      @(posedge tck);
      tdo = jtag_tdo;
      if (tap_state == UPD_DR) begin
        tap_update_time = $realtime;
      end
      if (tap_state == CAP_DR) begin
        tap_capture_time = $realtime;
      end
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        error($sformatf("jtag_tdo high outside Shift-IR and Shift-DR (TAP state %0d)", tap_state));
      end
      if (tap_step_capture[i] >= 0) begin
        tap_result[tap_step_capture[i]] = tdo;
      end
      tap_state = trst_n ? tap_next(tap_state, tap_step_tms[i]) : TLR;
    end
  endtask

  initial begin
    forever begin
      wait (tap_pending);
      tap_serve();
      tap_pending = 1'b0;
    end
  end

  task automatic tap_request(input int kind, input int length, input logic [63:0] bits, input bit pause,
                             output logic [63:0] result, input bit stay = 1'b0);
    if (kind != TAP_MOVES && kind != TAP_SHIFT_ONLY && tap_state != RTI && tap_state != UPD_DR &&
        tap_state != UPD_IR) begin
      error($sformatf("scan requested with the bench TAP model in state %0d", tap_state));
    end
    tap_request_kind = kind;
    tap_request_length = length;
    tap_request_bits = bits;
    tap_request_pause = pause;
    tap_request_stay = stay;
    tap_pending = 1'b1;
    wait (!tap_pending);
    result = tap_result;
  endtask

  task automatic tap_moves(input int length, input logic [63:0] tms);
    logic [63:0] unused;
    tap_request(TAP_MOVES, length, tms, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    tap_moves(6, 64'h1f);
  endtask

  task automatic tap_instruction(input logic [3:0] code, input bit pause, input bit stay = 1'b0);
    logic [63:0] captured;
    tap_request(TAP_IR_SCAN, 4, {60'h0, code}, pause, captured, stay);
    if (captured[3:0] !== 4'b0001) begin
      error($sformatf("IR captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, input bit pause,
                          output logic [63:0] data_out, input bit stay = 1'b0);
    tap_request(TAP_DR_SCAN, length, data_in, pause, data_out, stay);
  endtask

  task automatic tap_expect_idcode(input string what, input bit stay = 1'b0);
    logic [63:0] captured;
    tap_data(32, 64'h0, 1'b0, captured, stay);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("%s: IDCODE read 0x%08h", what, captured[31:0]));
    end
  endtask

  task automatic tap_check_bypass(input logic [3:0] code, input bit stay = 1'b0);
    logic [63:0] captured;
    logic [63:0] pattern;
    tap_instruction(code, 1'b0, stay);
    pattern = 64'h0000_00A5_3C96_0F1E;
    tap_data(40, pattern, 1'b0, captured, stay);
    if (captured[39:0] !== {pattern[38:0], 1'b0}) begin
      error($sformatf("IR %b: bypass returned 0x%010h for 0x%010h", code, captured[39:0], pattern[39:0]));
    end
  endtask

  // mbist through the tap
  task automatic mbist_set_run(input bit run, output bit previous);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL, 1'b0);
    tap_data(1, {63'h0, run}, 1'b0, captured);
    previous = captured[0];
  endtask

  task automatic mbist_status(input bit pause, output logic [37:0] status);
    logic [63:0] captured;
    tap_data(38, 64'h0, pause, captured);
    status = captured[37:0];
  endtask

  // done is read from bit 0 alone, so that Capture-DR falls on the first tck edge at or after the given time
  task automatic mbist_done_at(input realtime when, output bit done, output realtime captured_at);
    logic [63:0] captured;
    while ($realtime + 3.0 * TCK_PERIOD < when) begin
      tap_moves(1, 64'h0);
    end
    tap_data(1, 64'h0, 1'b0, captured);
    done = captured[0];
    captured_at = tap_capture_time;
  endtask

  // fail bits of the macros whose path holds the text, by the rule of the memory models
  function automatic logic [35:0] planted_fails(string text);
    logic [35:0] bits;
    bits = '0;
    for (int m = 0; m < 36; m++) begin
      string path;
      if (m < 32) begin
        path = $sformatf("dut.u_antenna%0d.u_bank_h%0d_b%0d.u_macro", m / 8, m % 8 / 4, m % 4);
      end else if (m < 34) begin
        path = $sformatf("dut.u_control.u_descriptor_store.u_desc_mem%0d.u_macro", m - 32);
      end else begin
        path = $sformatf("dut.u_control.u_list_ring.u_ring_mem%0d.u_macro", m - 34);
      end
      for (int i = 0; text.len() > 0 && i + text.len() <= path.len(); i++) begin
        if (path.substr(i, i + text.len() - 1) == text) begin
          bits[m] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  task automatic mbist_wait_done(output logic [37:0] status);
    tap_instruction(IR_MBIST_STATUS, 1'b1);
    for (int poll = 0; poll < 60; poll++) begin
      mbist_status(poll[0], status);
      if (status[0]) begin
        return;
      end
      if (!status[1]) begin
        error($sformatf("MBIST_STATUS shows neither done nor running (0x%010h)", status));
      end
    end
    error("MBIST did not finish");
  endtask

  // resets
  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tap_state = TLR;
    repeat (8) @(posedge pclk);
    #(2.3);
    trst_n = 1'b1;
    @(posedge pclk);
    #(3.3);
    presetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);
    monitor_on = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // traffic control
  function automatic bit phase_complete();
    for (int a = 0; a < ANTENNAS; a++) begin
      if (fft_symbol[a] < phase_symbols) return 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (beat_count[a][k] < phase_beats[k]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_phase_done();
    int last_progress;
    realtime last_change;
    last_progress = progress;
    last_change = $realtime;
    while (!phase_complete()) begin
      #(100.0);
      if (progress != last_progress) begin
        last_progress = progress;
        last_change = $realtime;
      end else if ($realtime - last_change > 20000.0) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          $display("antenna %0d: FFT symbol %0d RE %0d, pilot beats %0d of %0d, data beats %0d of %0d", a,
                   fft_symbol[a], fft_position[a], beat_count[a][0], phase_beats[0], beat_count[a][1],
                   phase_beats[1]);
        end
        error("traffic stopped");
        finish_bench();
      end
    end
    wait_cycles(100);
  endtask

  task automatic feed_slots(int first_slot);
    logic [31:0] flags;
    for (int slot = first_slot; slot < slots_for(phase_symbols); slot++) begin
      int memory;
      memory = slot % 2;
      do begin
        #(1000.0);
        apb_read(ADDR_DESC_READY, flags);
      end while (flags[memory]);
      write_descriptors(memory);
      apb_write(ADDR_DESC_READY, 32'(1 << memory));
    end
  endtask

  task automatic status_poller();
    logic [31:0] status;
    logic [31:0] done;
    logic [63:0] value;
    int eos_before;
    int word;
    poller_active = 1'b1;
    while (poller_on) begin
      #(1500.0);
      apb_read(ADDR_STATUS, status);
      if (status[0]) begin
        error("STATUS shows MBIST running during traffic");
      end
      if (status[2]) begin
        ring_full_seen = 1'b1;
        if (status[24:16] < 9'd510) begin
          error($sformatf("STATUS shows the ring full at level %0d", status[24:16]));
        end
      end
      eos_before = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int k = 0; k < 2; k++) begin
          if (last_count[a][k] > eos_before) eos_before = last_count[a][k];
        end
      end
      apb_read(ADDR_SYMBOLS_DONE, done);
      if (int'(done) < eos_before || int'(done) > symbols_filled || int'(done) < symbols_done_seen) begin
        error($sformatf("SYMBOLS_DONE %0d with %0d symbols closed, %0d written and %0d read before", done, eos_before,
                        symbols_filled, symbols_done_seen));
      end
      symbols_done_seen = int'(done);

      // the generators and the bus share the descriptor memory, and reads must see the stored word
      word = 2 + int'(random_next() % (DESC_WORDS - 2));
      if (desc_written[word] != 0) begin
        read_desc_word(0, word, value);
        if (value !== desc_words[word]) begin
          error($sformatf("descriptor memory 0 word %0d reads 0x%016h during traffic, written 0x%016h", word, value,
                          desc_words[word]));
        end
      end
    end
    poller_active = 1'b0;
  endtask

  task automatic start_poller();
    symbols_done_seen = 0;
    poller_on = 1'b1;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_poller();
    poller_on = 1'b0;
    while (poller_active) begin
      #(100.0);
    end
  endtask

  task automatic check_phase_end();
    logic [31:0] status;
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int k = 0; k < 2; k++) begin
        if (last_count[a][k] != phase_symbols) begin
          error($sformatf("antenna %0d %s: %0d beats with last, %0d symbols written", a, stream_name(k),
                          last_count[a][k], phase_symbols));
        end
      end
    end
    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'(phase_symbols), "SYMBOLS_DONE after the run");
    if (phase_symbols == case_symbols) begin
      apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after the last slot");
      apb_read(ADDR_STATUS, status);
      if (status[2:0] !== 3'b010) begin
        error($sformatf("STATUS 0x%08h after the run, expected the merge waiting and no MBIST", status));
      end
      if (case_symbols % SLOT_SYMBOLS == 0 && status[24:16] !== 9'd0) begin
        error($sformatf("ring level %0d after the run", status[24:16]));
      end
    end
  endtask

  task automatic configure_core(bit second_slot_now);
    apb_write(ADDR_NUM_RB, 32'(num_rb));
    write_descriptors(0);
    apb_write(ADDR_DESC_READY, 32'h1);
    if (second_slot_now && slots_for(phase_symbols) > 1) begin
      write_descriptors(1);
      apb_write(ADDR_DESC_READY, 32'h2);
    end
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic report_figures();
    int symbol_cycles;
    int latency;
    symbol_cycles = 0;
    latency = 0;
    for (int s = 0; s < phase_symbols; s++) begin
      int span;
      span = symbol_last_accept[s] - symbol_first_issue[s] + 1;
      if (span > symbol_cycles) symbol_cycles = span;
    end
    for (int j = 0; j < symbol_eos_command[phase_symbols - 1]; j++) begin
      if (!command_eos(j)) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          if (command_first_beat[a][j] != 0 && command_first_beat[a][j] - command_issue[j] > latency) begin
            latency = command_first_beat[a][j] - command_issue[j];
          end
        end
      end
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE first_re_latency %0d", latency);
  endtask

  task automatic finish_bench();
    finishing = 1'b1;
    traffic_on = 1'b0;
    #(1.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // tests
  task automatic test_stream(bit random);
    start_phase(case_symbols);
    ready_random = random;
    fft_gaps = random;
    fft_pad = case_name == "ring_fill";
    timing_check = !random && case_name == "workload";
    configure_core(1'b1);
    fork
      feed_slots(2);
    join_none
    start_poller();
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    wait_phase_done();
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    ready_check = 1'b0;
    stop_poller();
    check_phase_end();
    $display("FFT held off for %0d antenna cycles", fft_held_cycles);
    if (random && fft_held_cycles < 1000) begin
      error("the stream stalls never held the FFT off");
    end
    if (case_name == "ring_fill" && !ring_full_seen) begin
      error("STATUS never showed the ring full");
    end
    if (timing_check) begin
      report_figures();
    end
  endtask

  task automatic test_two_slots();
    logic [31:0] status;
    logic [31:0] flags;
    start_phase(case_symbols);
    if (slots_for(case_symbols) != 2) begin
      error("two_slots needs between 15 and 28 symbols");
      finish_bench();
    end

    // slot 0 ready with the merge stopped, so memory 0 is locked
    apb_write(ADDR_NUM_RB, 32'(num_rb));
    write_descriptors(0);
    apb_write(ADDR_DESC_READY, 32'h1);
    apb_expect(ADDR_DESC_READY, 32'h3, 32'h1, "DESC_READY after setting bit 0");
    check_locked_write(0, 0, 1'b1);
    check_locked_write(0, 17, 1'b1);
    apb_write(ADDR_CTRL, 32'h1);

    start_poller();
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;

    // streams take beats only while the FFT is held off, so both halves are full at every symbol change
    ready_lagging = 1'b1;

    // memory 1 is written while slot 0 runs
    write_descriptors(1);
    check_locked_write(0, 0, 1'b0);

    // the merge waits for memory 1 once slot 0 is merged
    do begin
      #(500.0);
      apb_read(ADDR_DESC_READY, flags);
    end while (flags[0]);
    apb_read(ADDR_STATUS, status);
    if (!status[1]) begin
      error($sformatf("STATUS 0x%08h: merge not waiting for memory 1 although DESC_READY is 0", status));
    end
    write_desc_word(0, 0, desc_words[0]);
    apb_write(ADDR_DESC_READY, 32'h2);
    check_locked_write(1, 0, 1'b0);

    wait_phase_done();
    ready_check = 1'b0;
    stop_poller();
    check_phase_end();
    $display("FFT held off for %0d antenna cycles", fft_held_cycles);
  endtask

  task automatic check_registers_reset(string what);
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, what);
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, what);
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(NUM_RB_RESET), what);
    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, what);
    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'h0, what);
  endtask

  task automatic wait_mid_traffic();
    while (!(last_count[0][1] >= 1 && fft_symbol[0] >= 2 && fft_position[0] >= 600 &&
             (pilot_valid != '0 || data_valid != '0))) begin
      @(posedge clk);
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    int waits;
    int release_cycle;
    start_phase(case_symbols);
    configure_core(1'b1);
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;
    wait_mid_traffic();

    // core reset alone, with a beat on show
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    fft_hold = 1'b1;
    ready_check = 1'b0;
    hold_check = 1'b0;
    wait_cycles(4);
    core_quiet_check = 1'b1;
    start_phase(RESET_SYMBOLS);
    fft_hold = 1'b0;

    fork
      begin
        apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID during core reset");
        apb_expect_error(1'b0, ADDR_CTRL, '0, 2, "CTRL read during core reset");
        apb_expect_error(1'b1, ADDR_NUM_RB, 32'h5, 2, "NUM_RB write during core reset");
        apb_expect_error(1'b0, ADDR_SYMBOLS_DONE, '0, 2, "SYMBOLS_DONE read during core reset");
        apb_expect_error(1'b0, desc_address(0, 3, 0), '0, 2, "descriptor read during core reset");
      end
      begin
        tap_reset_by_tms();
        tap_instruction(IR_IDCODE, 1'b0);
        tap_expect_idcode("TAP during core reset");
      end
    join

    // release between clock edges, then an FFT RE and an APB access at once
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    core_quiet_check = 1'b0;
    release_cycle = cycle;
    fork
      apb_access(1'b1, ADDR_NUM_RB, 32'h0A5, rdata, slverr, waits);
      begin
        while (fft_ready != 4'hf) begin
          @(posedge clk);
          if (cycle > release_cycle + 10) begin
            error($sformatf("fft_ready %b ten cycles after the core reset ended", fft_ready));
            break;
          end
        end
        $display("fft_ready high %0d cycles after the core reset ended", cycle - release_cycle);
      end
    join
    ready_check = 1'b1;
    hold_check = 1'b1;
    $display("first APB write after the core reset: PSLVERR %b after %0d wait states", slverr, waits);
    #(200.0);
    apb_read(ADDR_NUM_RB, value);
    if (value[8:0] !== (slverr ? 9'd273 : 9'h0A5)) begin
      error($sformatf("NUM_RB 0x%03h after a first write that answered PSLVERR %b", value[8:0], slverr));
    end
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL after core reset");
    apb_expect(ADDR_DESC_READY, 32'h3, 32'h0, "DESC_READY after core reset");
    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'h0, "SYMBOLS_DONE after core reset");

    // descriptors survive the reset
    apb_write(ADDR_NUM_RB, 32'(num_rb));
    apb_write(ADDR_DESC_READY, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    start_poller();
    wait_phase_done();
    ready_check = 1'b0;
    stop_poller();
    check_phase_end();
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    start_phase(RESET_SYMBOLS);
    configure_core(1'b1);
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;
    start_poller();
    wait_mid_traffic();

    // cut a core register read short with presetn
    apb_acquire();
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_SYMBOLS_DONE;
    @(posedge pclk);
    #(2.0);
    apb_penable = 1'b1;
    @(posedge pclk);
    #(3.0);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge pclk);
    apb_quiet_check = 1'b1;
    fork
      begin
        tap_reset_by_tms();
        tap_instruction(IR_IDCODE, 1'b0);
        tap_expect_idcode("TAP during APB reset");
      end
      begin
        repeat (30) @(posedge pclk);
      end
    join

    // an access that starts in the first cycle after the release is served
    #(4.0);
    presetn = 1'b1;
    apb_quiet_check = 1'b0;
    apb_submit(1'b0, ADDR_NUM_RB, '0, rdata, slverr, waits);
    if (slverr || rdata[8:0] !== 9'(num_rb)) begin
      error($sformatf("first access after the APB reset: PSLVERR %b, NUM_RB 0x%03h", slverr, rdata[8:0]));
    end
    apb_release();
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after APB reset");
    apb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL kept over the APB reset");

    wait_phase_done();
    ready_check = 1'b0;
    stop_poller();
    check_phase_end();
  endtask

  task automatic test_reset_tap();
    logic [63:0] captured;
    start_phase(RESET_SYMBOLS);
    configure_core(1'b1);
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;
    start_poller();
    tap_reset_by_tms();
    tap_expect_idcode("IDCODE before the TAP reset");
    wait_mid_traffic();

    // trst_n in the middle of a data shift, with tck running
    tap_instruction(IR_MBIST_STATUS, 1'b0);
    tap_moves(3, 64'b001);
    tap_request(TAP_SHIFT_ONLY, 10, 64'h3ff, 1'b0, captured);
    @(negedge tck);
    #(5.0);
    trst_n = 1'b0;
    tap_state = TLR;
    tap_moves(12, 64'h421);
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID during TAP reset");
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(num_rb), "NUM_RB during TAP reset");

    // the first tck edge after the release already counts
    @(negedge tck);
    #(2.0);
    jtag_tms = 1'b0;
    #(3.0);
    trst_n = 1'b1;
    @(posedge tck);
    tap_state = RTI;
    tap_expect_idcode("IDCODE after the TAP reset");
    tap_check_bypass(IR_BYPASS);

    wait_phase_done();
    ready_check = 1'b0;
    stop_poller();
    check_phase_end();
  endtask

  task automatic test_apb_registers();
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h400, 12'h7FC};
    logic [31:0] rdata;
    logic [31:0] status;
    bit slverr;
    int waits;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);

    // only ID answers while the core is held in reset
    apb_access(1'b0, ADDR_ID, '0, rdata, slverr, waits);
    if (slverr || rdata !== ID_VALUE || waits > 1) begin
      error($sformatf("ID read during core reset: 0x%08h, PSLVERR %b, %0d wait states", rdata, slverr, waits));
    end
    apb_expect_error(1'b0, ADDR_CTRL, '0, 2, "CTRL read during core reset");
    apb_expect_error(1'b1, ADDR_CTRL, 32'h1, 2, "CTRL write during core reset");
    apb_expect_error(1'b1, desc_address(1, 5, 1), 32'h1234, 2, "descriptor write during core reset");
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    // reset values
    check_registers_reset("register after reset");
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[24:16] !== 9'd0) begin
      error($sformatf("STATUS 0x%08h after reset", status));
    end

    // read and write
    apb_write(ADDR_NUM_RB, 32'hffff_ffff);
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'h1ff, "NUM_RB all ones");
    apb_write(ADDR_NUM_RB, 32'h0000_00AA);
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'h0AA, "NUM_RB 0xAA");
    apb_write(ADDR_NUM_RB, 32'hffff_fe00);
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'h000, "NUM_RB upper bits only");
    apb_write(ADDR_NUM_RB, 32'h0000_0155);
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'h155, "NUM_RB 0x155");
    apb_write(ADDR_NUM_RB, 32'(NUM_RB_RESET));
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL set");
    #(300.0);
    apb_read(ADDR_STATUS, status);
    if (!status[1]) begin
      error($sformatf("STATUS 0x%08h: merge enabled with no descriptors but not waiting", status));
    end
    apb_write(ADDR_CTRL, 32'hffff_fffe);
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL cleared");

    // read-only registers answer writes without error and keep their value
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hffff_ffff);
    apb_write(ADDR_SYMBOLS_DONE, 32'hffff_ffff);
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    apb_expect(ADDR_SYMBOLS_DONE, 32'hffff_ffff, 32'h0, "SYMBOLS_DONE after a write");
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[24:16] !== 9'd0) begin
      error($sformatf("STATUS 0x%08h after a write", status));
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], '0, 400, "read of an unmapped address");
      apb_expect_error(1'b1, unmapped[i], 32'h1, 400, "write to an unmapped address");
    end
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(NUM_RB_RESET), "NUM_RB after unmapped writes");
  endtask

  task automatic test_apb_window();
    int words [9] = '{0, 1, 2, 4, 8, 16, 32, 64, 127};
    logic [63:0] word;

    // descriptor window, every address bit
    for (int m = 0; m < 2; m++) begin
      foreach (words[i]) begin
        write_desc_word(m, words[i], {8'(m), 8'(words[i]), 16'hC3A5, 8'(words[i]), 8'(m), 16'h5A3C} ^ {64{i[0]}});
      end
    end
    for (int m = 0; m < 2; m++) begin
      foreach (words[i]) begin
        read_desc_word(m, words[i], word);
        if (word !== ({8'(m), 8'(words[i]), 16'hC3A5, 8'(words[i]), 8'(m), 16'h5A3C} ^ {64{i[0]}})) begin
          error($sformatf("memory %0d word %0d reads 0x%016h", m, words[i], word));
        end
      end
    end

    // a low half alone is held, the high half writes both
    write_desc_word(1, 9, 64'h1111_2222_3333_4444);
    apb_write(desc_address(1, 9, 0), 32'hAAAA_5555);
    read_desc_word(1, 9, word);
    if (word !== 64'h1111_2222_3333_4444) begin
      error($sformatf("a low-half write alone changed the word to 0x%016h", word));
    end
    apb_write(desc_address(1, 9, 1), 32'h0F0F_F0F0);
    read_desc_word(1, 9, word);
    if (word !== 64'h0F0F_F0F0_AAAA_5555) begin
      error($sformatf("held low half and high half gave 0x%016h", word));
    end

    // DESC_READY sets on ones, never clears on zeros, and locks its memory
    apb_write(ADDR_DESC_READY, 32'h1);
    apb_expect(ADDR_DESC_READY, 32'h3, 32'h1, "DESC_READY after writing 01");
    check_locked_write(0, 1, 1'b1);
    write_desc_word(1, 2, 64'h0123_4567_89AB_CDEF);
    read_desc_word(1, 2, word);
    if (word !== 64'h0123_4567_89AB_CDEF) begin
      error("memory 1 not writable while only DESC_READY[0] is set");
    end
    apb_write(ADDR_DESC_READY, 32'h2);
    apb_expect(ADDR_DESC_READY, 32'h3, 32'h3, "DESC_READY after writing 10");
    apb_write(ADDR_DESC_READY, 32'h0);
    apb_expect(ADDR_DESC_READY, 32'h3, 32'h3, "DESC_READY after writing 00");
    check_locked_write(1, 2, 1'b1);

    // the held low half is cleared by a core reset
    pulse_core_reset();
    apb_write(desc_address(0, 4, 0), 32'hDEAD_BEEF);
    pulse_core_reset();
    check_registers_reset("register after a second core reset");
    apb_write(desc_address(0, 4, 1), 32'h7654_3210);
    read_desc_word(0, 4, word);
    if (word !== 64'h7654_3210_0000_0000) begin
      error($sformatf("high-half write after core reset gave 0x%016h", word));
    end
  endtask

  task automatic test_apb_mbist();
    logic [31:0] status;
    logic [63:0] word;
    logic [37:0] mbist;
    bit previous;

    // MBIST owns the descriptor window
    tap_reset_by_tms();
    mbist_set_run(1'b1, previous);
    apb_read(ADDR_STATUS, status);
    if (!status[0]) begin
      error($sformatf("STATUS 0x%08h while MBIST runs", status));
    end
    apb_expect_error(1'b0, desc_address(0, 4, 1), '0, 400, "descriptor read during MBIST");
    apb_expect_error(1'b1, desc_address(1, 4, 0), 32'h1, 400, "descriptor write during MBIST");
    apb_expect(ADDR_NUM_RB, 32'h1ff, 32'(NUM_RB_RESET), "NUM_RB during MBIST");
    mbist_wait_done(mbist);
    apb_expect_error(1'b0, desc_address(1, 127, 1), '0, 400, "descriptor read after MBIST done");
    mbist_set_run(1'b0, previous);
    #(200.0);
    apb_read(ADDR_STATUS, status);
    if (status[0]) begin
      error($sformatf("STATUS 0x%08h after MBIST ended", status));
    end
    pulse_core_reset();
    write_desc_word(1, 100, 64'hFEDC_BA98_7654_3210);
    read_desc_word(1, 100, word);
    if (word !== 64'hFEDC_BA98_7654_3210) begin
      error($sformatf("descriptor word 0x%016h after MBIST and core reset", word));
    end
  endtask

  task automatic test_mbist(bit stuck);
    logic [37:0] status;
    logic [35:0] expected;
    logic [35:0] first_expected;
    string high_text;
    string low_text;
    realtime all_stuck_until;
    realtime loaded;
    realtime captured_at;
    realtime done_limit;
    logic [63:0] captured;
    bit done;
    bit previous;
    expected = '0;
    high_text = "";
    low_text = "";
    all_stuck_until = 0.0;
    if (stuck) begin
      void'($value$plusargs("stuck_macro=%s", high_text));
      void'($value$plusargs("stuck_low_macro=%s", low_text));
      void'($value$plusargs("all_stuck_until_ns=%f", all_stuck_until));
      expected = planted_fails(high_text) | planted_fails(low_text);
      if (expected == '0) begin
        error("mbist_fail needs +stuck_macro or +stuck_low_macro naming at least one macro");
        finish_bench();
      end
    end
    first_expected = (all_stuck_until > 0.0) ? '1 : expected;

    tap_reset_by_tms();
    tap_expect_idcode("IDCODE after reset");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0101);
    tap_instruction(IR_IDCODE, 1'b1);
    tap_expect_idcode("IDCODE by instruction");

    // scans chained from Update-IR and Update-DR straight into Select-DR
    tap_instruction(IR_IDCODE, 1'b1, 1'b1);
    tap_expect_idcode("IDCODE from Update-IR", 1'b1);
    tap_expect_idcode("IDCODE from Update-DR", 1'b1);
    tap_check_bypass(4'b1010, 1'b1);
    tap_instruction(IR_MBIST_STATUS, 1'b0, 1'b1);
    mbist_status(1'b1, status);
    if (status !== '0) begin
      error($sformatf("MBIST_STATUS 0x%010h before the first run", status));
    end

    // no FFT RE or stream beat while MBIST runs
    mbist_set_run(1'b1, previous);
    loaded = tap_update_time;
    if (previous) begin
      error("MBIST_CTRL captured run 1 before it was set");
    end

    // power window of the all-macro run, up to the capture that first reads done
    $display("FIGURE mbist_start_ns %0d", int'(loaded));
    start_phase(1);
    wait_cycles(30);
    core_quiet_check = 1'b1;
    traffic_on = 1'b1;

    // done comes 2,567 cycles after the engines start, plus the request and done crossings, and
    // the done synchronizer and capture take up to three tck edges
    tap_instruction(IR_MBIST_STATUS, 1'b0);
    mbist_done_at(loaded + real'(MBIST_CYCLES) * clk_period - TCK_PERIOD, done, captured_at);
    if (done) begin
      error($sformatf("MBIST done already %0.1f ns after MBIST_CTRL was loaded", captured_at - loaded));
    end

    // status is captured back to back, one scan every five tck cycles, so that the window ends on
    // the first tck edge at which the run is seen complete
    done_limit = loaded + real'(MBIST_CYCLES + MBIST_CROSSING_CYCLES) * clk_period + 3.0 * TCK_PERIOD;
    while (!done && captured_at < done_limit) begin
      tap_data(1, 64'h0, 1'b0, captured, 1'b1);
      done = captured[0];
      captured_at = tap_capture_time;
    end
    if (!done) begin
      error($sformatf("MBIST not done %0.1f ns after MBIST_CTRL was loaded", captured_at - loaded));
    end
    $display("MBIST done seen %0.1f ns after MBIST_CTRL was loaded", captured_at - loaded);
    $display("FIGURE mbist_end_ns %0d", int'($ceil(captured_at)));

    mbist_wait_done(status);
    if (status[37:2] !== first_expected) begin
      error($sformatf("MBIST fail bits 0x%09h, expected 0x%09h", status[37:2], first_expected));
    end
    if (all_stuck_until > 0.0 && $realtime >= all_stuck_until) begin
      error($sformatf("first run ended at %0.0f ns, after the faults of every macro were removed", $realtime));
    end
    #(2000.0);
    traffic_on = 1'b0;
    wait_cycles(4);
    core_quiet_check = 1'b0;
    mbist_set_run(1'b0, previous);
    if (!previous) begin
      error("MBIST_CTRL did not capture run 1");
    end
    tap_instruction(IR_MBIST_STATUS, 1'b0);
    for (int poll = 0; poll < 3; poll++) begin
      mbist_status(1'b0, status);
      if (status[1:0] == 2'b00) begin
        break;
      end
    end
    if (status[1:0] !== 2'b00) begin
      error($sformatf("MBIST_STATUS 0x%010h after run was cleared", status));
    end
    tap_instruction(IR_IDCODE, 1'b0);
    tap_expect_idcode("IDCODE after MBIST");

    // a second run clears the fail bits of the first and ends again
    while ($realtime < all_stuck_until) begin
      #(100.0);
    end
    mbist_set_run(1'b1, previous);
    mbist_wait_done(status);
    if (status[37:2] !== expected) begin
      error($sformatf("MBIST fail bits 0x%09h in a second run, expected 0x%09h", status[37:2], expected));
    end
    mbist_set_run(1'b0, previous);

    // a core reset stops a run, and the request still set starts it over
    mbist_set_run(1'b1, previous);
    wait_cycles(1000);
    pulse_core_reset();
    mbist_wait_done(status);
    if (status[37:2] !== expected) begin
      error($sformatf("MBIST fail bits 0x%09h after a restarted run, expected 0x%09h", status[37:2], expected));
    end
    mbist_set_run(1'b0, previous);
  endtask

  task automatic test_tap_reset();
    logic [63:0] captured;
    logic [37:0] status;
    logic [31:0] value;
    bit previous;
    if (fft_ready != 4'hf) begin
      error($sformatf("fft_ready %b after reset", fft_ready));
    end

    // start MBIST, then leave the TAP in Shift-DR with MBIST_CTRL selected
    tap_reset_by_tms();
    mbist_set_run(1'b1, previous);
    tap_moves(3, 64'b001);
    wait_cycles(20);
    core_quiet_check = 1'b1;
    apb_read(ADDR_STATUS, value);
    if (!value[0]) begin
      error($sformatf("STATUS 0x%08h while MBIST runs", value));
    end

    // trst_n with tck stopped
    @(negedge tck);
    tck_run = 1'b0;
    #(30.0);
    trst_n = 1'b0;
    core_quiet_check = 1'b0;
    #(50.0);
    trst_n = 1'b1;
    tap_state = TLR;
    wait_cycles(40);
    if (fft_ready != 4'hf) begin
      error($sformatf("fft_ready %b after trst_n: MBIST still holds the partitions", fft_ready));
    end
    for (int i = 0; i < 3; i++) begin
      apb_read(ADDR_STATUS, value);
      if (value[0]) begin
        error($sformatf("STATUS 0x%08h: MBIST still running after trst_n", value));
      end
      #(1000.0);
    end
    if (fft_ready != 4'hf) begin
      error($sformatf("fft_ready %b: MBIST started again after trst_n", fft_ready));
    end
    jtag_tms = 1'b1;
    tck_run = 1'b1;

    // the TAP starts from Test-Logic-Reset with IDCODE selected
    tap_moves(1, 64'b0);
    tap_expect_idcode("IDCODE after trst_n with tck stopped");
    tap_instruction(IR_MBIST_STATUS, 1'b0);
    mbist_status(1'b0, status);
    if (status[1:0] !== 2'b00) begin
      error($sformatf("MBIST_STATUS 0x%010h after trst_n", status));
    end
    tap_instruction(IR_MBIST_CTRL, 1'b0);
    tap_data(1, 64'h0, 1'b0, captured);
    if (captured[0] !== 1'b0) begin
      error("MBIST_CTRL.run still set after trst_n");
    end

    // functional use after the aborted run
    pulse_core_reset();
    start_phase(2);
    configure_core(1'b1);
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;
    wait_phase_done();
    ready_check = 1'b0;
    check_phase_end();
  endtask

  // capture mode runs on the raw reset ports, with scan_en low the logic works as usual
  task automatic test_capture_mode();
    start_phase(4);
    configure_core(1'b1);
    start_poller();
    hold_check = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(4);
    ready_check = 1'b1;
    wait_phase_done();
    ready_check = 1'b0;
    stop_poller();
    check_phase_end();
    pulse_core_reset();
    check_registers_reset("register after a core reset in test mode");
  endtask

  // watchdog
  realtime watchdog_limit = 0.0;

  initial begin
    wait (watchdog_limit > 0.0);
    #(watchdog_limit);
    error($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit));
    finish_bench();
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload", "random_ready", "ring_fill": watchdog_limit = 300000.0;
      "reset_core", "reset_apb", "reset_tap": watchdog_limit = 100000.0;
      default: watchdog_limit = 80000.0;
    endcase
    foreach (prefix_beats[k, n]) prefix_beats[k][n] = 0;
    foreach (fft_lengths[n]) fft_lengths[n] = '0;
    case (test_name)
      "workload", "random_ready", "reset_core", "reset_apb", "reset_tap", "tap_reset": load_case("workload");
      "ring_fill": load_case("ring_fill");
      "two_slots", "test_mode": load_case("two_slots");
      "apb_regs", "mbist_pass", "mbist_fail": ;
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    start_phase(0);
    test_mode = test_name == "test_mode";
    reset_all();
    test_started = 1'b1;
  end

  // one process per test keeps each generated coroutine small
  initial begin
    wait (test_started);
    if (test_name == "workload" || test_name == "random_ready" || test_name == "ring_fill") begin
      test_stream(test_name == "random_ready");
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "two_slots") begin
      test_two_slots();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_tap") begin
      test_reset_tap();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb_regs") begin
      test_apb_registers();
      test_stage = 1;
    end
  end

  initial begin
    wait (test_stage == 1);
    test_apb_window();
    test_stage = 2;
  end

  initial begin
    wait (test_stage == 2);
    test_apb_mbist();
    finish_bench();
  end

  initial begin
    wait (test_started);
    if (test_name == "mbist_pass" || test_name == "mbist_fail") begin
      test_mbist(test_name == "mbist_fail");
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "test_mode") begin
      test_capture_mode();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tap_reset") begin
      test_tap_reset();
      finish_bench();
    end
  end

endmodule
