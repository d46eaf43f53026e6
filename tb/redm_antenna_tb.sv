`timescale 1ns/1ps

module redm_antenna_tb;

  localparam int MBIST_CYCLES = 2567;
  localparam int ADDRESSES = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int STOP_WATCH_CYCLES = 40;
  localparam int RELEASE_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 50000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic fft_valid = 1'b0;
  logic fft_last = 1'b0;
  logic [31:0] fft_re = '0;
  wire fft_ready;
  wire pilot_valid;
  logic pilot_ready = 1'b1;
  wire [127:0] pilot_re;
  wire [3:0] pilot_keep;
  wire pilot_last;
  wire data_valid;
  logic data_ready = 1'b1;
  wire [127:0] data_re;
  wire [3:0] data_keep;
  wire data_last;
  logic cmd_valid = 1'b0;
  logic cmd_eos = 1'b0;
  logic cmd_half = 1'b0;
  logic [11:0] cmd_first = '0;
  logic [12:0] cmd_length = '0;
  logic [1:0] cmd_class = '0;
  logic [3:0] cmd_phase = '0;
  logic [11:0] cmd_pilot_mask = '0;
  logic [11:0] cmd_skip_mask = '0;
  wire cmd_credit;
  wire [1:0] half_full;
  logic bist_run = 1'b0;
  wire bist_done;
  wire [7:0] bist_fail;

  redm_antenna dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fft_valid(fft_valid),
    .fft_last(fft_last),
    .fft_re(fft_re),
    .fft_ready(fft_ready),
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
    .cmd_valid(cmd_valid),
    .cmd_eos(cmd_eos),
    .cmd_half(cmd_half),
    .cmd_first(cmd_first),
    .cmd_length(cmd_length),
    .cmd_class(cmd_class),
    .cmd_phase(cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask(cmd_skip_mask),
    .cmd_credit(cmd_credit),
    .half_full(half_full),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run state
  string test_name = "";
  int errors = 0;
  int cycle = 0;
  real clk_period = 1.0;
  bit finishing = 1'b0;
  bit held_check = 1'b0;
  bit fail_check = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(0.37);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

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

  task automatic finish_bench();
    finishing = 1'b1;
    #(1.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // outputs are sampled between edges, inputs change just after an edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (held_check && (fft_ready || pilot_valid || data_valid || cmd_credit || half_full != 2'b00)) begin
      error($sformatf("datapath port active while bist_run is high: fft_ready %b pilot_valid %b data_valid %b cmd_credit %b half_full %b",
                      fft_ready, pilot_valid, data_valid, cmd_credit, half_full));
    end
    if (fail_check && bist_fail !== 8'd0) begin
      error($sformatf("bist_fail %b with every macro free of faults", bist_fail));
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(clk_period * 0.3);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic check_idle(string what);
    @(negedge clk);
    if (!fft_ready || pilot_valid || data_valid || cmd_credit || half_full != 2'b00 || bist_done || bist_fail !== 8'd0) begin
      error($sformatf("%s: fft_ready %b pilot_valid %b data_valid %b cmd_credit %b half_full %b bist_done %b bist_fail %b",
                      what, fft_ready, pilot_valid, data_valid, cmd_credit, half_full, bist_done, bist_fail));
    end
    next_cycle();
  endtask

  // the datapath ports go low one cycle after the bist_run pin register is set
  task automatic start_run();
    next_cycle();
    bist_run = 1'b1;
    next_cycle();
    @(negedge clk);
    if (!fft_ready) begin
      error("fft_ready low in the cycle in which the bist_run pin register is set");
    end
    next_cycle();
    held_check = 1'b1;
  endtask

  task automatic stop_run(string what);
    next_cycle();
    bist_run = 1'b0;
    held_check = 1'b0;
    wait_cycles(RELEASE_CYCLES);
    check_idle(what);
  endtask

  task automatic test_mbist_stop();
    int done_cycle;

    // full run
    check_idle("after reset");
    fail_check = 1'b1;
    start_run();

    // bist_run passes a pin register and bist_done leaves through one, so done is at the port two
    // cycles after the engine's own figure, counted from the first cycle with bist_run high
    done_cycle = 2;
    while (!bist_done && done_cycle < MBIST_CYCLES + 20) begin
      @(negedge clk);
      if (!bist_done) begin
        done_cycle++;
      end
    end
    if (done_cycle != MBIST_CYCLES + 2) begin
      error($sformatf("bist_done in cycle %0d of the run, expected %0d", done_cycle, MBIST_CYCLES + 2));
    end
    repeat (20) begin
      @(negedge clk);
      if (!bist_done) begin
        error("bist_done fell while bist_run is high");
      end
    end
    stop_run("after a full run");

    // runs stopped 100 operations into elements 1 (r0, w1) and 2 (r1, w0), once on each operation of a
    // pair, so that each element is stopped once with a read in flight. element e starts at operation
    // 256 + 512 (e - 1)
    for (int element = 1; element <= 2; element++) begin
      for (int operation = 0; operation < 2; operation++) begin
        start_run();
        wait_cycles(ADDRESSES + 2 * ADDRESSES * (element - 1) + 100 + operation);
        stop_run($sformatf("after a run stopped in element %0d", element));
        repeat (STOP_WATCH_CYCLES) begin
          @(negedge clk);
          if (bist_done) begin
            error($sformatf("bist_done after a run stopped in element %0d", element));
          end
        end
      end
    end

    // a run stopped on the first read of element 1 (operation 256, two after the wait). the runs
    // stopped in element 2 left ones at the top address, so the macro output still holds a word
    // unlike the expected zeros when the read is cut off
    start_run();
    wait_cycles(ADDRESSES - 2);
    stop_run("after a run stopped on the first read of element 1");
    repeat (STOP_WATCH_CYCLES) begin
      @(negedge clk);
      if (bist_done) begin
        error("bist_done after a run stopped on the first read of element 1");
      end
    end

    // a full run after the stopped ones
    start_run();
    wait_cycles(MBIST_CYCLES + 10);
    @(negedge clk);
    if (!bist_done) begin
      error("bist_done low after a full run that followed stopped runs");
    end
    stop_run("after the last full run");
    fail_check = 1'b0;
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    error("watchdog: run not finished");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mbist_stop";
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    case (test_name)
      "mbist_stop": test_mbist_stop();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
