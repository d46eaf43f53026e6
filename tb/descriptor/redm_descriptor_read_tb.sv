`timescale 1ns/1ps

module redm_descriptor_read_tb;

  localparam realtime PCLK_HALF = 5.0ns;
  localparam realtime TCK_HALF = 20.0ns;
  localparam int NUM_RB = 273;
  localparam int DESC_WORDS = 128;
  localparam int IDLE_READS = 24;
  localparam int TRIALS = 16;
  localparam int TRIAL_READS = 10;
  localparam int WAIT_LIMIT = 400;
  localparam int DETAIL_LIMIT = 5;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_NUM_RB = 12'h008;
  localparam logic [11:0] ADDR_DESC_READY = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_DESC = 12'h800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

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
  wire         jtag_tdo;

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
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .jtag_tms   (1'b1),
    .jtag_tdi   (1'b0),
    .jtag_tdo   (jtag_tdo)
  );

  real clk_period = 1.0;
  int  period_ps;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    #($urandom_range(999, 0) * 1ps);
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
    #11.7ns;
    forever #(TCK_HALF) tck = ~tck;
  end

  // counts
  int idle_waits = 0;
  int bound = 0;
  int reads = 0;
  int reads_while_merging = 0;
  int most_waits = 0;
  int over_bound = 0;
  int data_errors = 0;
  int trials_merged = 0;

  function automatic void print_counts();
    $display("descriptor reads: clk %0.3f ns, idle wait states %0d, bound %0d, reads %0d, while the ring filled %0d, most wait states %0d, over the bound %0d, data errors %0d, trials that merged %0d of %0d",
             clk_period, idle_waits, bound, reads, reads_while_merging, most_waits, over_bound, data_errors,
             trials_merged, TRIALS);
  endfunction

  task automatic give_up(string reason);
    $error("%s", reason);
    print_counts();
    $fatal(1, "BENCH FAIL");
  endtask

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int waits);
    @(posedge pclk);
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        give_up($sformatf("APB access to 0x%03h never completed", address));
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) begin
      give_up($sformatf("APB %s of 0x%03h answered PSLVERR", write ? "write" : "read", address));
    end
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          waits;
    apb_access(1'b1, address, data, unused, waits);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    apb_access(1'b0, address, '0, data, waits);
  endtask

  // descriptors
  // every generator walks all eight descriptors on every symbol, so that all
  // eight read at once. most pass over the symbol, which keeps the walks short
  // and dense, and the last makes one run. the bits that the generators do
  // not read tell the words apart.
  function automatic logic [63:0] descriptor(int memory, int word);
    int          generator;
    int          index;
    logic [63:0] value;
    generator = word / 16;
    index = (word % 16) / 2;
    value = '0;
    if (word % 2 == 0) begin
      value[63] = (index == 7);
      for (int s = 0; s < 14; s++) begin
        value[49 + s] = (index == 7) || ((s + generator + index) % 7 == 0);
      end
      value[48:40] = 9'(32 * index + 4 * generator + memory);
      value[35:27] = 9'd1;
      value[22:14] = 9'd1;
      value[13:5] = 9'd1;
      value[4:0] = 5'(word % 32);
    end else begin
      value[63:56] = 8'(word);
      value[55:48] = 8'(memory);
      value[47:24] = 24'(32'h5a5a5a ^ (word * 32'h10101));
      value[23:12] = 12'(1 << index);
    end
    return value;
  endfunction

  function automatic logic [11:0] desc_address(int memory, int word, int half);
    logic [11:0] address;
    address = ADDR_DESC;
    address[10] = memory[0];
    address[9:3] = word[6:0];
    address[2] = half[0];
    return address;
  endfunction

  // one half of a descriptor word, with its wait states
  task automatic read_half(int memory, int word, int half, output int waits);
    logic [31:0] data;
    logic [63:0] stored;
    apb_access(1'b0, desc_address(memory, word, half), '0, data, waits);
    stored = descriptor(memory, word);
    if (data !== (half ? stored[63:32] : stored[31:0])) begin
      data_errors++;
      if (data_errors <= DETAIL_LIMIT) begin
        $error("descriptor memory %0d word %0d half %0d reads 0x%08h, stored 0x%08h", memory, word, half, data,
               half ? stored[63:32] : stored[31:0]);
      end
    end
  endtask

  function automatic int ring_level(logic [31:0] status);
    return int'(status[24:16]);
  endfunction

  // resets
  task automatic core_reset();
    @(posedge pclk);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // watchdog
  initial begin
    #2ms;
    give_up("watchdog");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] level_before;
    int          waits;
    int          memory;
    int          word;
    int          half;

    repeat (3) @(posedge tck);
    presetn = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge pclk);

    apb_write(ADDR_NUM_RB, NUM_RB);
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < DESC_WORDS; w++) begin
        apb_write(desc_address(m, w, 0), descriptor(m, w)[31:0]);
        apb_write(desc_address(m, w, 1), descriptor(m, w)[63:32]);
      end
    end

    // the idle core's wait states, over the phases between the clocks
    for (int i = 0; i < IDLE_READS; i++) begin
      read_half(i % 2, $urandom_range(DESC_WORDS - 1, 0), i % 4 / 2, waits);
      if (waits > idle_waits) begin
        idle_waits = waits;
      end
      repeat ($urandom_range(3, 0)) @(posedge pclk);
    end

    // the port and the generators take turns, so a read waits behind at most
    // eight generator reads, less than one pclk period
    bound = idle_waits + 1;

    // each trial starts both slots from a core reset, and its first read
    // comes one pclk later than the trial before, so that the reads fall at
    // every point of the first symbols' walks
    for (int trial = 0; trial < TRIALS; trial++) begin
      core_reset();
      apb_write(ADDR_DESC_READY, 32'h3);
      apb_write(ADDR_CTRL, 32'h1);
      repeat (trial) @(posedge pclk);
      apb_read(ADDR_STATUS, level_before);
      for (int r = 0; r < TRIAL_READS; r++) begin
        memory = $urandom_range(1, 0);
        word = $urandom_range(DESC_WORDS - 1, 0);
        half = $urandom_range(1, 0);
        read_half(memory, word, half, waits);
        reads++;
        if (waits > most_waits) begin
          most_waits = waits;
        end
        apb_read(ADDR_STATUS, status);
        if (ring_level(status) != ring_level(level_before)) begin
          reads_while_merging++;
        end
        level_before = status;
        if (waits > bound) begin
          over_bound++;
          if (over_bound <= DETAIL_LIMIT) begin
            $error("trial %0d: read of descriptor memory %0d word %0d half %0d took %0d wait states, bound %0d",
                   trial, memory, word, half, waits, bound);
          end
        end
      end
      if (ring_level(status) > 0) begin
        trials_merged++;
      end
    end

    print_counts();

    // the trials must have read while the generators walked
    if (trials_merged != TRIALS || 2 * reads_while_merging < reads) begin
      give_up("too few reads fell while the merge filled the ring");
    end
    if (over_bound > 0 || data_errors > 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
