module redm_antenna #(
  parameter int OUTPUT_FIFO_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         fft_valid,
  input  logic         fft_last,
  input  logic [31:0]  fft_re,
  output logic         fft_ready,

  output logic         pilot_valid,
  input  logic         pilot_ready,
  output logic [127:0] pilot_re,
  output logic [3:0]   pilot_keep,
  output logic         pilot_last,

  output logic         data_valid,
  input  logic         data_ready,
  output logic [127:0] data_re,
  output logic [3:0]   data_keep,
  output logic         data_last,

  input  logic         cmd_valid,
  input  logic         cmd_eos,
  input  logic         cmd_half,
  input  logic [11:0]  cmd_first,
  input  logic [12:0]  cmd_length,
  input  logic [1:0]   cmd_class,
  input  logic [3:0]   cmd_phase,
  input  logic [11:0]  cmd_pilot_mask,
  input  logic [11:0]  cmd_skip_mask,
  output logic         cmd_credit,
  output logic [1:0]   half_full,

  input  logic         bist_run,
  output logic         bist_done,
  output logic [7:0]   bist_fail
);

  logic         rst_n_q;
  logic         bist_run_q;
  logic         core_rst_n;
  logic         functional_rst_n;

  logic         head_valid;
  logic         head_eos;
  logic         head_half;
  logic [9:0]   head_word;
  logic [1:0]   head_offset;
  logic [12:0]  head_length;
  logic [1:0]   head_class;
  logic [11:0]  head_pilot;
  logic [11:0]  head_skip;
  logic [3:0]   head_lane_pilot;
  logic [3:0]   head_lane_data;
  logic         take;

  logic         pilot_space;
  logic         data_space;
  logic         pilot_reserve;
  logic         data_reserve;

  logic [3:0]   read_enable;
  logic         read_half;
  logic [7:0]   read_row;
  logic [7:0]   read_row_bank0;
  logic [3:0]   issue_pilot;
  logic [3:0]   issue_data;
  logic         issue_eos;
  logic [3:0]   issue_base;
  logic         issue_used;

  logic         write_enable;
  logic         write_half;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;

  logic [7:0]   write_hit;
  logic [7:0]   read_hit;
  logic [7:0]   macro_ce;
  logic [7:0]   macro_we;
  logic [7:0]   macro_addr [8];
  logic [127:0] macro_rdata [8];
  logic [7:0]   macro_fail;
  logic [3:0][127:0] ping_data;
  logic [3:0][127:0] pong_data;
  logic [3:0][127:0] bank_data;
  logic [3:0][31:0]  lane_data;

  logic         pilot_beat_valid;
  logic [3:0]   pilot_beat_keep;
  logic         pilot_beat_last;
  logic [127:0] pilot_beat_data;
  logic         data_beat_valid;
  logic [3:0]   data_beat_keep;
  logic         data_beat_last;
  logic [127:0] data_beat_data;

  logic         bist_mode;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_compare;
  logic         bist_clear;
  logic         engine_done;

  assign scan_out = 8'd0;

  // reset and bist pin registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    bist_run_q <= bist_run;
  end

  // scan drives the reset from the pin, and mbist holds the datapath in reset
  assign core_rst_n = test_mode ? rst_n : rst_n_q;
  assign functional_rst_n = core_rst_n & ~bist_run_q;

  // write path
  redm_write_assembler u_write_assembler (
    .clk          (clk),
    .rst_n        (functional_rst_n),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_last     (fft_last),
    .fft_re       (fft_re),
    .fft_ready    (fft_ready),
    .release_valid(issue_eos),
    .release_half (read_half),
    .half_full    (half_full),
    .write_enable (write_enable),
    .write_half   (write_half),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  // commands
  redm_command_input u_command_input (
    .clk            (clk),
    .rst_n          (functional_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_eos        (cmd_eos),
    .cmd_half       (cmd_half),
    .cmd_first      (cmd_first),
    .cmd_length     (cmd_length),
    .cmd_class      (cmd_class),
    .cmd_phase      (cmd_phase),
    .cmd_pilot_mask (cmd_pilot_mask),
    .cmd_skip_mask  (cmd_skip_mask),
    .cmd_credit     (cmd_credit),
    .head_valid     (head_valid),
    .head_eos       (head_eos),
    .head_half      (head_half),
    .head_word      (head_word),
    .head_offset    (head_offset),
    .head_length    (head_length),
    .head_class     (head_class),
    .head_pilot     (head_pilot),
    .head_skip      (head_skip),
    .head_lane_pilot(head_lane_pilot),
    .head_lane_data (head_lane_data),
    .take           (take)
  );

  redm_burst_sequencer u_burst_sequencer (
    .clk            (clk),
    .rst_n          (functional_rst_n),
    .head_valid     (head_valid),
    .head_eos       (head_eos),
    .head_half      (head_half),
    .head_word      (head_word),
    .head_offset    (head_offset),
    .head_length    (head_length),
    .head_class     (head_class),
    .head_pilot     (head_pilot),
    .head_skip      (head_skip),
    .head_lane_pilot(head_lane_pilot),
    .head_lane_data (head_lane_data),
    .take           (take),
    .pilot_space    (pilot_space),
    .data_space     (data_space),
    .pilot_reserve  (pilot_reserve),
    .data_reserve   (data_reserve),
    .read_enable    (read_enable),
    .read_half      (read_half),
    .read_row       (read_row),
    .read_row_bank0 (read_row_bank0),
    .issue_pilot    (issue_pilot),
    .issue_data     (issue_data),
    .issue_eos      (issue_eos),
    .issue_base     (issue_base)
  );

  // macro ports, macro m is half m/4, bank m%4
  // a half is written only while it is free and read only while it is full,
  // so reads and writes never meet on one macro (the write would win)
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_hit[m] = write_enable && (write_half == m[2]) && (write_bank == m[1:0]);
      read_hit[m] = read_enable[m[1:0]] && (read_half == m[2]);
      macro_ce[m] = write_hit[m] || read_hit[m];
      macro_we[m] = write_hit[m];
      if (write_hit[m]) begin
        macro_addr[m] = write_row;
      end else if (m[1:0] == 2'd0) begin
        macro_addr[m] = read_row_bank0;
      end else begin
        macro_addr[m] = read_row;
      end
    end
  end

  // symbol buffer
  redm_sram_256x128 u_bank_h0_b0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[0]),
    .we          (macro_we[0]),
    .addr        (macro_addr[0]),
    .wdata       (write_data),
    .rdata       (macro_rdata[0]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[0])
  );

  redm_sram_256x128 u_bank_h0_b1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[1]),
    .we          (macro_we[1]),
    .addr        (macro_addr[1]),
    .wdata       (write_data),
    .rdata       (macro_rdata[1]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[1])
  );

  redm_sram_256x128 u_bank_h0_b2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[2]),
    .we          (macro_we[2]),
    .addr        (macro_addr[2]),
    .wdata       (write_data),
    .rdata       (macro_rdata[2]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[2])
  );

  redm_sram_256x128 u_bank_h0_b3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[3]),
    .we          (macro_we[3]),
    .addr        (macro_addr[3]),
    .wdata       (write_data),
    .rdata       (macro_rdata[3]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[3])
  );

  redm_sram_256x128 u_bank_h1_b0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[4]),
    .we          (macro_we[4]),
    .addr        (macro_addr[4]),
    .wdata       (write_data),
    .rdata       (macro_rdata[4]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[4])
  );

  redm_sram_256x128 u_bank_h1_b1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[5]),
    .we          (macro_we[5]),
    .addr        (macro_addr[5]),
    .wdata       (write_data),
    .rdata       (macro_rdata[5]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[5])
  );

  redm_sram_256x128 u_bank_h1_b2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[6]),
    .we          (macro_we[6]),
    .addr        (macro_addr[6]),
    .wdata       (write_data),
    .rdata       (macro_rdata[6]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[6])
  );

  redm_sram_256x128 u_bank_h1_b3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (macro_ce[7]),
    .we          (macro_we[7]),
    .addr        (macro_addr[7]),
    .wdata       (write_data),
    .rdata       (macro_rdata[7]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[7])
  );

  // read path
  assign issue_used = |(issue_pilot | issue_data);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ping_data[b] = macro_rdata[b];
      pong_data[b] = macro_rdata[4 + b];
    end
  end

  redm_bank_read u_bank_read (
    .clk        (clk),
    .rst_n      (functional_rst_n),
    .scan_en    (scan_en),
    .read_enable(read_enable),
    .read_half  (read_half),
    .ping_data  (ping_data),
    .pong_data  (pong_data),
    .bank_data  (bank_data)
  );

  redm_rotator u_rotator (
    .clk       (clk),
    .rst_n     (functional_rst_n),
    .scan_en   (scan_en),
    .issue_base(issue_base),
    .issue_used(issue_used),
    .bank_data (bank_data),
    .lane_data (lane_data)
  );

  redm_packer u_pilot_packer (
    .clk        (clk),
    .rst_n      (functional_rst_n),
    .scan_en    (scan_en),
    .issue_lanes(issue_pilot),
    .issue_eos  (issue_eos),
    .lane_data  (lane_data),
    .beat_valid (pilot_beat_valid),
    .beat_keep  (pilot_beat_keep),
    .beat_last  (pilot_beat_last),
    .beat_data  (pilot_beat_data)
  );

  redm_packer u_data_packer (
    .clk        (clk),
    .rst_n      (functional_rst_n),
    .scan_en    (scan_en),
    .issue_lanes(issue_data),
    .issue_eos  (issue_eos),
    .lane_data  (lane_data),
    .beat_valid (data_beat_valid),
    .beat_keep  (data_beat_keep),
    .beat_last  (data_beat_last),
    .beat_data  (data_beat_data)
  );

  // output streams
  redm_output_fifo #(
    .DEPTH(OUTPUT_FIFO_DEPTH)
  ) u_pilot_fifo (
    .clk       (clk),
    .rst_n     (functional_rst_n),
    .scan_en   (scan_en),
    .reserve   (pilot_reserve),
    .space     (pilot_space),
    .beat_valid(pilot_beat_valid),
    .beat_keep (pilot_beat_keep),
    .beat_last (pilot_beat_last),
    .beat_data (pilot_beat_data),
    .out_valid (pilot_valid),
    .out_ready (pilot_ready),
    .out_keep  (pilot_keep),
    .out_last  (pilot_last),
    .out_data  (pilot_re)
  );

  redm_output_fifo #(
    .DEPTH(OUTPUT_FIFO_DEPTH)
  ) u_data_fifo (
    .clk       (clk),
    .rst_n     (functional_rst_n),
    .scan_en   (scan_en),
    .reserve   (data_reserve),
    .space     (data_space),
    .beat_valid(data_beat_valid),
    .beat_keep (data_beat_keep),
    .beat_last (data_beat_last),
    .beat_data (data_beat_data),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .out_keep  (data_keep),
    .out_last  (data_last),
    .out_data  (data_re)
  );

  // mbist
  redm_mbist_engine #(
    .DEPTH(256)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run         (bist_run_q),
    .done        (engine_done),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 8'd0;
    end else begin
      bist_done <= engine_done;
      bist_fail <= macro_fail;
    end
  end

endmodule
