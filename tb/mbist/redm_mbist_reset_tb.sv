`timescale 1ns/1ps

module redm_mbist_reset_tb;

  // tck runs 350 ppm slow, so that its phase against clk moves by about 2 ns
  // from one reset to the next and clk edges pass close to every tck edge
  localparam int TCK_HALF_PS = 20007;
  localparam int TCK_PS = 2 * TCK_HALF_PS;
  localparam realtime TCK_PERIOD = TCK_PS * 1ps;
  localparam realtime PCLK_HALF = 5.0ns;
  // the window in which a synchronizer's first stage may take a change late
  localparam realtime LATE_WINDOW = 0.5ns;
  localparam int STATUS_BITS = 38;
  localparam int RUN_CYCLES = 2600;
  localparam int DONE_POLLS = 4;
  localparam int SWEEP_STEP_PS = 250;
  localparam int SWEEP_END_PS = 2 * TCK_PS + 4000;
  localparam int DETAIL_LIMIT = 5;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire  jtag_tdo;

  wire [31:0]  scan_out;
  wire [3:0]   fft_ready;
  wire [3:0]   pilot_valid;
  wire [511:0] pilot_re;
  wire [15:0]  pilot_keep;
  wire [3:0]   pilot_last;
  wire [3:0]   data_valid;
  wire [511:0] data_re;
  wire [15:0]  data_keep;
  wire [3:0]   data_last;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  redm_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .tck        (tck),
    .trst_n     (trst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out),
    .fft_valid  (4'd0),
    .fft_ready  (fft_ready),
    .fft_re     (128'd0),
    .fft_last   (4'd0),
    .pilot_valid(pilot_valid),
    .pilot_ready(4'hf),
    .pilot_re   (pilot_re),
    .pilot_keep (pilot_keep),
    .pilot_last (pilot_last),
    .data_valid (data_valid),
    .data_ready (4'hf),
    .data_re    (data_re),
    .data_keep  (data_keep),
    .data_last  (data_last),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo)
  );

  real    clk_period = 1.0;
  int     period_ps;
  longint clk_origin_ps;
  int     sweep_stride = 1;
  int     sweep_offset = 0;

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    #($urandom_range(999, 0) * 1ps);
    clk_origin_ps = to_ps($realtime);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  initial begin
    #3.1ns;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #($urandom_range(TCK_PS, 1000) * 1ps);
    forever #(TCK_HALF_PS * 1ps) tck = ~tck;
  end

  // counts
  int points = 0;
  int captures = 0;
  int reset_captures = 0;
  int read_run = 0;
  int read_done_alone = 0;
  int read_reset = 0;
  int sampled_near = 0;
  int notes = 0;
  int violations = 0;

  logic [35:0] planted;
  logic [37:0] run_status;

  // status changes in the clk domain, probed for the counts and the details only
  realtime done_changed = -1.0us;
  realtime active_changed = -1.0us;

  always @(dut.mbist_done) done_changed = $realtime;
  always @(dut.mbist_active) active_changed = $realtime;

  function automatic logic [35:0] planted_fails(string text);
    logic [35:0] bits;
    string       path;
    bits = '0;
    for (int m = 0; m < 36; m++) begin
      if (m < 32) begin
        path = $sformatf("dut.u_antenna%0d.u_bank_h%0d_b%0d.u_macro", m / 8, m % 8 / 4, m % 4);
      end else if (m < 34) begin
        path = $sformatf("dut.u_control.u_descriptor_store.u_desc_mem%0d.u_macro", m - 32);
      end else begin
        path = $sformatf("dut.u_control.u_list_ring.u_ring_mem%0d.u_macro", m - 34);
      end
      for (int i = 0; (text.len() > 0) && (i + text.len() <= path.len()); i++) begin
        if (path.substr(i, i + text.len() - 1) == text) begin
          bits[m] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  function automatic void print_counts();
    $display("mbist reset: clk %0.3f ns, run status 0x%010h, points %0d, captures %0d, at resets %0d (run status %0d, done without active %0d, reset state %0d), sampled within 0.5 ns of a change %0d, violations %0d",
             clk_period, run_status, points, captures, reset_captures, read_run, read_done_alone, read_reset,
             sampled_near, violations);
  endfunction

  task automatic give_up(string reason);
    $error("%s", reason);
    print_counts();
    $fatal(1, "BENCH FAIL");
  endtask

  // tap master
  realtime tap_edge;
  realtime capture_edge;

  // tms and tdi change after the falling edge, and tdo is sampled at the rising edge
  task automatic tap_step(bit tms, bit tdi, output logic tdo);
    @(negedge tck);
    #2ns;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    tap_edge = $realtime;
  endtask

  // from Run-Test/Idle through one scan and back, LSB first
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_edge = tap_edge;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic read_status(output logic [37:0] status);
    logic [63:0] data_out;
    tap_scan(1'b0, STATUS_BITS, 64'd0, data_out);
    status = data_out[37:0];
    captures++;
  endtask

  // checks
  function automatic string timing(realtime fall, realtime capture);
    return $sformatf("captured at %0.3f ns; rst_n fell %0.3f ns, active %0.3f ns and done %0.3f ns before it, and the first synchronizer stages sampled %0.3f ns and %0.3f ns before it",
                     capture, capture - fall, capture - active_changed, capture - done_changed,
                     2.0 * TCK_PERIOD, TCK_PERIOD);
  endfunction

  function automatic void report(string reason, logic [37:0] status, string details);
    violations++;
    if (violations <= DETAIL_LIMIT) begin
      $error("violation: %s, status 0x%010h %s", reason, status, details);
    end
  endfunction

  // the first stage that feeds a capture samples two tck edges ahead of it
  function automatic bit near_change(realtime capture);
    realtime sample;
    sample = capture - 2.0 * TCK_PERIOD;
    return ((sample >= done_changed) && (sample - done_changed < LATE_WINDOW)) ||
           ((sample >= active_changed) && (sample - active_changed < LATE_WINDOW));
  endfunction

  function automatic void check_reset_capture(logic [37:0] status, realtime fall, realtime capture);
    reset_captures++;
    sampled_near += near_change(capture);
    if ($isunknown(status)) begin
      report("unknown bits", status, timing(fall, capture));
    end else if (status[0] && (status[37:2] != planted)) begin
      report("done 1 with fail bits other than the run's", status, timing(fall, capture));
    end else if (!status[0] && (status != '0)) begin
      report("done 0 with a nonzero status", status, timing(fall, capture));
    end else if (status == run_status) begin
      read_run++;
    end else if (status[0]) begin
      read_done_alone++;
      notes++;
      if (notes <= DETAIL_LIMIT) begin
        $display("note: done without active, status 0x%010h %s", status, timing(fall, capture));
      end
    end else begin
      read_reset++;
    end
  endfunction

  // polls after the release, which must read the run status once done
  task automatic wait_run(realtime rise);
    logic [37:0] status;
    while ($realtime < rise + RUN_CYCLES * clk_period * 1ns) begin
      @(posedge tck);
    end
    for (int poll = 0; poll < DONE_POLLS; poll++) begin
      read_status(status);
      if ($isunknown(status) || (status[0] && (status != run_status)) || (!status[0] && (status[37:2] != '0))) begin
        report("wrong run status", status, $sformatf("captured at %0.3f ns, %0.3f ns after rst_n rose",
                                                     capture_edge, capture_edge - rise));
      end
      if (status[0]) begin
        return;
      end
    end
    give_up($sformatf("MBIST not done %0.1f ns after rst_n rose", $realtime - rise));
  endtask

  // one core reset, falling lead ahead of the edge that leaves Capture-DR
  task automatic reset_point(realtime lead);
    logic [37:0] status;
    realtime     capture;
    realtime     fall;
    realtime     rise;

    capture = tap_edge + 3.0 * TCK_PERIOD;
    fall = capture - lead;
    fork
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
      end
    join_none
    read_status(status);
    if ((capture_edge - capture > 0.5ps) || (capture - capture_edge > 0.5ps)) begin
      give_up($sformatf("status captured at %0.3f ns, planned at %0.3f ns", capture_edge, capture));
    end
    check_reset_capture(status, fall, capture);

    // a capture after the second edge sees the reset state, and rst_n rises
    // while its bits shift out, since the capture is already taken
    rise = tap_edge + 3.0 * TCK_PERIOD + $urandom_range(10000, 1000) * 1ps;
    fork
      begin
        #(rise - $realtime);
        rst_n = 1'b1;
      end
    join_none
    read_status(status);
    reset_captures++;
    if (status === '0) begin
      read_reset++;
    end else begin
      report("no reset state after the second edge", status, timing(fall, capture_edge));
    end
    points++;
    wait_run(rise);
  endtask

  // a reset placed so that active, or done, changes within a chosen 0.1 ns
  // window ahead of the edge at which the first synchronizer stage samples it.
  // The TAP idles until the drift of tck brings that phase.
  task automatic near_point(bit done_side, int window);
    longint sample_ps;
    longint change_ps;
    longint gap_ps;
    logic   unused;
    int     idle = 0;

    forever begin
      sample_ps = to_ps(tap_edge) + (idle + 1) * TCK_PS;
      change_ps = clk_origin_ps + ((sample_ps - clk_origin_ps - 1) / period_ps) * period_ps;
      gap_ps = sample_ps - change_ps;
      if ((gap_ps >= 100 * window + 10) && (gap_ps <= 100 * window + 90)) begin
        break;
      end
      idle++;
      if (idle > 200) begin
        give_up($sformatf("no tck edge within %0d to %0d ps behind a clk edge", 100 * window + 10, 100 * window + 90));
      end
    end
    repeat (idle) begin
      tap_step(1'b0, 1'b0, unused);
    end

    // the reset clears active at the first clk edge after the fall, and done one edge later
    if (done_side) begin
      change_ps -= period_ps;
    end
    reset_point((sample_ps + 2 * TCK_PS - (change_ps - period_ps / 2)) * 1ps);
  endtask

  initial begin : steps
    string       text;
    logic [63:0] data_out;
    int          planned;

    text = "";
    void'($value$plusargs("stuck_macro=%s", text));
    planted = planted_fails(text);
    run_status = {planted, 2'b11};
    if (planted == '0) begin
      give_up("+stuck_macro names no macro, so the fail bits cannot be checked");
    end
    void'($value$plusargs("sweep_stride=%d", sweep_stride));
    void'($value$plusargs("sweep_offset=%d", sweep_offset));

    // watchdog
    planned = 2 + SWEEP_END_PS / (SWEEP_STEP_PS * sweep_stride) + 10;
    fork
      begin
        #(planned * 20us);
        give_up($sformatf("time-out after %0d of %0d points", points, planned));
      end
    join_none

    // resets released in the integration order
    repeat (3) @(posedge pclk);
    trst_n = 1'b1;
    repeat (2) @(posedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #1.3ns;
    rst_n = 1'b1;

    // run set, IR left on MBIST_STATUS
    tap_step(1'b1, 1'b0, data_out[0]);
    tap_step(1'b0, 1'b0, data_out[0]);
    tap_scan(1'b1, 4, 64'(IR_MBIST_CTRL), data_out);
    tap_scan(1'b0, 1, 64'd1, data_out);
    tap_scan(1'b1, 4, 64'(IR_MBIST_STATUS), data_out);
    wait_run(tap_edge);

    // falls 10 ns and 50 ns ahead of the capture
    reset_point(10.0ns);
    reset_point(50.0ns);

    // fall time sweep
    for (int lead = SWEEP_STEP_PS * (1 + sweep_offset); lead <= SWEEP_END_PS; lead += SWEEP_STEP_PS * sweep_stride) begin
      reset_point(lead * 1ps);
    end

    // changes just ahead of a synchronizer sample
    for (int window = 0; window < 5; window++) begin
      near_point(1'b0, window);
      near_point(1'b1, window);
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

endmodule
