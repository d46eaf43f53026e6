`timescale 1ns/1ps

module redm_bridge_reset_tb;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime PCLK_PERIOD = 10.014ns;
  localparam int PCLK_PS = 10014;
  localparam int PIN_DELAY_PS = 1500;
  localparam int RESETS = 20000;
  localparam int SETTLE_EDGES = 6;
  localparam int ACCESS_TIMEOUT = 2000;
  localparam int DETAIL_LIMIT = 5;
  localparam logic [31:0] ID_VALUE = 32'h5245_444D;

  typedef struct {
    realtime     acked;
    logic [11:0] address;
    logic        write;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        err;
  } answer_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic reset_pin = 1'b0;
  logic bridge_pin = 1'b0;
  logic core_pin = 1'b0;
  logic core_rst_n;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'h000;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack = 1'b0;
  logic [31:0] reg_rdata = 32'd0;
  logic        reg_err = 1'b0;

  realtime bridge_pin_delay = 0.0;
  realtime core_pin_delay = 0.0;

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.217ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // reset pin wiring
  always @(reset_pin) begin
    bridge_pin <= #(bridge_pin_delay) reset_pin;
    core_pin <= #(core_pin_delay) reset_pin;
  end

  redm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (core_pin),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  redm_apb_bridge dut (
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rst_n_pin(bridge_pin),
    .test_mode(test_mode),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err  (reg_err)
  );

  // access state shared by traffic, resets and core
  bit traffic_done = 1'b0;
  bit access_active = 1'b0;
  bit access_waiting_at_reset = 1'b0;
  bit access_hit_busy = 1'b0;
  bit reset_window = 1'b1;
  int reset_epoch = 0;
  event access_phase_started;

  // counts
  int accesses = 0;
  int id_accesses = 0;
  int resets = 0;
  int resets_hit_busy = 0;
  int waiting_at_reset = 0;
  int waiting_hit_busy = 0;
  int ended_error = 0;
  int ended_own = 0;
  int waiting_ended_error = 0;
  int waiting_ended_own = 0;
  int violations = 0;

  // core register model
  logic [31:0] registers [logic [11:0]];
  answer_t     answers [$];
  bit          core_busy = 1'b0;
  int          ack_countdown = 0;
  int          request_delay = 0;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  event        request_taken;

  function automatic logic [31:0] reset_value(logic [11:0] address);
    return 32'hC0DE_0000 | 32'(address);
  endfunction

  function automatic bit error_address(logic [11:0] address);
    return address inside {12'h034, 12'h038, 12'h03C, 12'h83C};
  endfunction

  // descriptor window accesses wait for a grant
  function automatic int answer_delay(logic [11:0] address);
    return address[11] ? $urandom_range(40, 3) : 2;
  endfunction

  task automatic answer_request();
    answer_t answer;
    answer.acked = $realtime;
    answer.address = request_address;
    answer.write = request_write;
    answer.wdata = request_wdata;
    answer.err = error_address(request_address);
    answer.rdata = 32'd0;
    if (!answer.err) begin
      if (request_write) begin
        registers[request_address] = request_wdata;
      end else if (registers.exists(request_address)) begin
        answer.rdata = registers[request_address];
      end else begin
        answer.rdata = reset_value(request_address);
      end
    end
    answers.push_back(answer);
    reg_ack <= 1'b1;
    reg_rdata <= answer.rdata;
    reg_err <= answer.err;
  endtask

  always @(posedge clk) begin
    if (!core_rst_n) begin
      // a request on reg_req at this edge has the bridge busy as well
      if (core_busy || reg_req) begin
        resets_hit_busy++;
        if (access_active && !access_hit_busy) begin
          access_hit_busy = 1'b1;
          waiting_hit_busy++;
        end
      end
      core_busy = 1'b0;
      registers.delete();
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req && core_busy) begin
        $error("reg_req for %h while the request for %h is outstanding", reg_addr, request_address);
      end
      if (reg_req && !core_busy) begin
        core_busy = 1'b1;
        request_address = reg_addr;
        request_write = reg_write;
        request_wdata = reg_wdata;
        request_delay = answer_delay(reg_addr);
        ack_countdown = request_delay - 2;
        -> request_taken;
      end else if (core_busy) begin
        ack_countdown--;
      end
      if (core_busy && (ack_countdown == 0)) begin
        answer_request();
        core_busy = 1'b0;
      end
    end
  end

  // checks
  function automatic void report_violation(string reason, logic [11:0] address, logic write,
                                           logic [31:0] wdata, logic [31:0] read_data, logic error,
                                           realtime start, bit met_reset, bit found, answer_t answer);
    violations++;
    if (violations <= DETAIL_LIMIT) begin
      $error("violation: %s. %s %h wdata %h, began %0.3f ns, ended %0.3f ns, prdata %h pslverr %b, met reset %0b, own answer %s",
             reason, write ? "write" : "read", address, wdata, start, $realtime, read_data, error, met_reset,
             found ? $sformatf("rdata %h err %b at %0.3f ns", answer.rdata, answer.err, answer.acked) : "none");
    end
  endfunction

  function automatic bit find_answer(realtime start, logic [11:0] address, logic write,
                                     logic [31:0] wdata, output answer_t answer);
    for (int index = answers.size() - 1; index >= 0; index--) begin
      if (answers[index].acked < start) begin
        break;
      end
      if ((answers[index].address == address) && (answers[index].write == write) &&
          (answers[index].wdata == wdata)) begin
        answer = answers[index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_access(logic [11:0] address, logic write, logic [31:0] wdata,
                              logic [31:0] read_data, logic error, realtime start, bit met_reset);
    answer_t answer;
    bit      found;
    bit      own;

    if (address == 12'h000) begin
      id_accesses++;
      if ((error !== 1'b0) || (read_data !== (write ? 32'd0 : ID_VALUE))) begin
        report_violation("ID answered wrongly", address, write, wdata, read_data, error, start, met_reset, 1'b0, answer);
      end
      return;
    end

    accesses++;
    found = find_answer(start, address, write, wdata, answer);
    own = found && (error === answer.err) && (write || (read_data === answer.rdata));
    if (own) begin
      ended_own++;
      waiting_ended_own += access_waiting_at_reset;
    end
    if (error === 1'b1) begin
      ended_error++;
      waiting_ended_error += access_waiting_at_reset;
    end

    if (error === 1'b0) begin
      if (!found) begin
        report_violation("ended OKAY without an answer of the core", address, write, wdata, read_data, error, start, met_reset, found, answer);
      end else if (!own) begin
        report_violation("ended OKAY but differs from the answer of the core", address, write, wdata, read_data, error, start, met_reset, found, answer);
      end
    end else if (error === 1'b1) begin
      if (!met_reset && !(found && answer.err)) begin
        report_violation("PSLVERR without a core reset or reg_err", address, write, wdata, read_data, error, start, met_reset, found, answer);
      end
    end else begin
      report_violation("pslverr unknown", address, write, wdata, read_data, error, start, met_reset, found, answer);
    end
  endtask

  function automatic void print_counts();
    $display("accesses %0d, ID accesses %0d, core resets %0d, resets with the core busy %0d",
             accesses, id_accesses, resets, resets_hit_busy);
    $display("accesses waiting at a reset %0d, of them with the core busy %0d, ended PSLVERR %0d, ended with their own answer %0d",
             waiting_at_reset, waiting_hit_busy, waiting_ended_error, waiting_ended_own);
    $display("all accesses: ended PSLVERR %0d, ended with their own answer %0d, violations %0d",
             ended_error, ended_own, violations);
  endfunction

  // apb master
  task automatic run_access(logic write, logic [11:0] address, logic [31:0] wdata);
    realtime     start;
    int          start_epoch;
    bit          met_reset;
    int          edges;
    logic [31:0] read_data;
    logic        error;

    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    start = $realtime;
    start_epoch = reset_epoch;
    met_reset = reset_window;
    access_active = 1'b1;
    access_waiting_at_reset = 1'b0;
    access_hit_busy = 1'b0;

    @(posedge pclk);
    penable <= 1'b1;
    -> access_phase_started;

    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
    end while (!pready && (edges < ACCESS_TIMEOUT));

    if (!pready) begin
      $error("watchdog: %s %h began at %0.3f ns and has not ended after %0d pclk cycles",
             write ? "write" : "read", address, start, edges);
      violations++;
      print_counts();
      $fatal(1, "access never ended");
    end

    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    access_active = 1'b0;
    met_reset = met_reset || reset_window || (reset_epoch != start_epoch);
    check_access(address, write, wdata, read_data, error, start, met_reset);
  endtask

  initial begin : traffic
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;

    repeat (3) @(posedge pclk);
    presetn <= 1'b1;
    repeat (2) @(posedge pclk);

    while (!traffic_done) begin
      repeat ($urandom_range(3, 0)) @(posedge pclk);
      case ($urandom_range(19, 0))
        0: address = 12'h000;
        1, 2, 3, 4, 5, 6, 7, 8, 9: address = 12'($urandom_range(15, 1) * 4);
        default: address = 12'h800 | 12'($urandom_range(15, 0) * 4);
      endcase
      write = 1'($urandom_range(1, 0));
      // bit 31 kept clear so that no written value equals a reset value
      wdata = {1'b0, 31'($urandom)};
      run_access(write, address, wdata);
    end

    print_counts();
    if (violations == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $error("%0d violations", violations);
      $fatal(1, "BENCH FAIL");
    end
  end

  // core resets
  task automatic core_reset();
    bridge_pin_delay = $urandom_range(PIN_DELAY_PS, 0) * 1ps;
    core_pin_delay = $urandom_range(PIN_DELAY_PS, 0) * 1ps;
    reset_pin = 1'b0;
    resets++;
    reset_epoch++;
    reset_window = 1'b1;
    if (access_active) begin
      access_waiting_at_reset = 1'b1;
      waiting_at_reset++;
    end

    #($urandom_range(6 * PCLK_PS, 3 * PCLK_PS) * 1ps);
    reset_pin = 1'b1;

    // the bridge sees the release on its fourth or fifth pclk edge
    #(PIN_DELAY_PS * 1ps);
    repeat (SETTLE_EDGES) @(posedge pclk);
    reset_window = 1'b0;
  endtask

  initial begin : reset_sequence
    #($urandom_range(40000, 30000) * 1ps);
    reset_pin = 1'b1;
    #(PIN_DELAY_PS * 1ps);
    repeat (SETTLE_EDGES) @(posedge pclk);
    reset_window = 1'b0;

    for (int count = 0; count < RESETS; count++) begin
      repeat ($urandom_range(30, 8)) @(posedge pclk);
      case ($urandom_range(9, 0))
        0, 1, 2, 3, 4, 5: begin
          @(request_taken);
          #($urandom_range(request_delay * 1000 - 1, 0) * 1ps);
        end
        6, 7: begin
          @(access_phase_started);
          #($urandom_range(20000, 0) * 1ps);
        end
        8: begin
          wait (!access_active);
          #($urandom_range(PCLK_PS, 0) * 1ps);
        end
        default: begin
          #($urandom_range(100000, 0) * 1ps);
        end
      endcase
      core_reset();
    end

    repeat (20) @(posedge pclk);
    traffic_done = 1'b1;
  end

endmodule
