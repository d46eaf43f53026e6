module redm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic [3:0]   fft_valid,
  output logic [3:0]   fft_ready,
  input  logic [127:0] fft_re,
  input  logic [3:0]   fft_last,
  output logic [3:0]   pilot_valid,
  input  logic [3:0]   pilot_ready,
  output logic [511:0] pilot_re,
  output logic [15:0]  pilot_keep,
  output logic [3:0]   pilot_last,
  output logic [3:0]   data_valid,
  input  logic [3:0]   data_ready,
  output logic [511:0] data_re,
  output logic [15:0]  data_keep,
  output logic [3:0]   data_last,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        jtag_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        cmd_valid;
  logic        cmd_eos;
  logic        cmd_half;
  logic [11:0] cmd_first;
  logic [12:0] cmd_length;
  logic [1:0]  cmd_class;
  logic [3:0]  cmd_phase;
  logic [11:0] cmd_pilot_mask;
  logic [11:0] cmd_skip_mask;
  logic [3:0]  cmd_credit;
  logic [7:0]  half_full;
  logic        mbist_request;
  logic        bist_run;
  logic [3:0]  partition_done;
  logic [31:0] partition_fail;
  logic        mbist_done;
  logic [35:0] mbist_fail;
  logic        mbist_active;
  logic        top_done;
  logic [3:0]  top_fail;
  logic        top_bist_mode;
  logic        top_bist_ce;
  logic        top_bist_we;
  logic [7:0]  top_bist_addr;
  logic        top_bist_data;
  logic        top_bist_compare;
  logic        top_bist_clear;

  // reset synchronizers
  redm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  redm_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  redm_reset_sync u_jtag_reset (
    .clk      (tck),
    .rst_n_in (trst_n),
    .test_mode(test_mode),
    .rst_n_out(jtag_rst_n)
  );

  // partitions, top scan chain i runs into chain i mod 8 of partition i/8
  redm_antenna u_antenna0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .fft_valid     (fft_valid[0]),
    .fft_last      (fft_last[0]),
    .fft_re        (fft_re[31:0]),
    .fft_ready     (fft_ready[0]),
    .pilot_valid   (pilot_valid[0]),
    .pilot_last    (pilot_last[0]),
    .pilot_re      (pilot_re[127:0]),
    .pilot_keep    (pilot_keep[3:0]),
    .pilot_ready   (pilot_ready[0]),
    .data_valid    (data_valid[0]),
    .data_last     (data_last[0]),
    .data_re       (data_re[127:0]),
    .data_keep     (data_keep[3:0]),
    .data_ready    (data_ready[0]),
    .cmd_valid     (cmd_valid),
    .cmd_eos       (cmd_eos),
    .cmd_half      (cmd_half),
    .cmd_first     (cmd_first),
    .cmd_length    (cmd_length),
    .cmd_class     (cmd_class),
    .cmd_phase     (cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask (cmd_skip_mask),
    .cmd_credit    (cmd_credit[0]),
    .half_full     (half_full[1:0]),
    .bist_run      (bist_run),
    .bist_done     (partition_done[0]),
    .bist_fail     (partition_fail[7:0])
  );

  redm_antenna u_antenna1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .fft_valid     (fft_valid[1]),
    .fft_last      (fft_last[1]),
    .fft_re        (fft_re[63:32]),
    .fft_ready     (fft_ready[1]),
    .pilot_valid   (pilot_valid[1]),
    .pilot_last    (pilot_last[1]),
    .pilot_re      (pilot_re[255:128]),
    .pilot_keep    (pilot_keep[7:4]),
    .pilot_ready   (pilot_ready[1]),
    .data_valid    (data_valid[1]),
    .data_last     (data_last[1]),
    .data_re       (data_re[255:128]),
    .data_keep     (data_keep[7:4]),
    .data_ready    (data_ready[1]),
    .cmd_valid     (cmd_valid),
    .cmd_eos       (cmd_eos),
    .cmd_half      (cmd_half),
    .cmd_first     (cmd_first),
    .cmd_length    (cmd_length),
    .cmd_class     (cmd_class),
    .cmd_phase     (cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask (cmd_skip_mask),
    .cmd_credit    (cmd_credit[1]),
    .half_full     (half_full[3:2]),
    .bist_run      (bist_run),
    .bist_done     (partition_done[1]),
    .bist_fail     (partition_fail[15:8])
  );

  redm_antenna u_antenna2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .fft_valid     (fft_valid[2]),
    .fft_last      (fft_last[2]),
    .fft_re        (fft_re[95:64]),
    .fft_ready     (fft_ready[2]),
    .pilot_valid   (pilot_valid[2]),
    .pilot_last    (pilot_last[2]),
    .pilot_re      (pilot_re[383:256]),
    .pilot_keep    (pilot_keep[11:8]),
    .pilot_ready   (pilot_ready[2]),
    .data_valid    (data_valid[2]),
    .data_last     (data_last[2]),
    .data_re       (data_re[383:256]),
    .data_keep     (data_keep[11:8]),
    .data_ready    (data_ready[2]),
    .cmd_valid     (cmd_valid),
    .cmd_eos       (cmd_eos),
    .cmd_half      (cmd_half),
    .cmd_first     (cmd_first),
    .cmd_length    (cmd_length),
    .cmd_class     (cmd_class),
    .cmd_phase     (cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask (cmd_skip_mask),
    .cmd_credit    (cmd_credit[2]),
    .half_full     (half_full[5:4]),
    .bist_run      (bist_run),
    .bist_done     (partition_done[2]),
    .bist_fail     (partition_fail[23:16])
  );

  redm_antenna u_antenna3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .fft_valid     (fft_valid[3]),
    .fft_last      (fft_last[3]),
    .fft_re        (fft_re[127:96]),
    .fft_ready     (fft_ready[3]),
    .pilot_valid   (pilot_valid[3]),
    .pilot_last    (pilot_last[3]),
    .pilot_re      (pilot_re[511:384]),
    .pilot_keep    (pilot_keep[15:12]),
    .pilot_ready   (pilot_ready[3]),
    .data_valid    (data_valid[3]),
    .data_last     (data_last[3]),
    .data_re       (data_re[511:384]),
    .data_keep     (data_keep[15:12]),
    .data_ready    (data_ready[3]),
    .cmd_valid     (cmd_valid),
    .cmd_eos       (cmd_eos),
    .cmd_half      (cmd_half),
    .cmd_first     (cmd_first),
    .cmd_length    (cmd_length),
    .cmd_class     (cmd_class),
    .cmd_phase     (cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask (cmd_skip_mask),
    .cmd_credit    (cmd_credit[3]),
    .half_full     (half_full[7:6]),
    .bist_run      (bist_run),
    .bist_done     (partition_done[3]),
    .bist_fail     (partition_fail[31:24])
  );

  // control
  redm_control u_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .mbist_active  (mbist_active),
    .bist_mode     (top_bist_mode),
    .bist_ce       (top_bist_ce),
    .bist_we       (top_bist_we),
    .bist_addr     (top_bist_addr),
    .bist_data     (top_bist_data),
    .bist_compare  (top_bist_compare),
    .bist_clear    (top_bist_clear),
    .bist_fail     (top_fail),
    .cmd_valid     (cmd_valid),
    .cmd_eos       (cmd_eos),
    .cmd_half      (cmd_half),
    .cmd_first     (cmd_first),
    .cmd_length    (cmd_length),
    .cmd_class     (cmd_class),
    .cmd_phase     (cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask (cmd_skip_mask),
    .cmd_credit    (cmd_credit),
    .half_full     (half_full)
  );

  // apb
  redm_apb_bridge u_apb_bridge (
    .pclk     (pclk),
    .presetn  (apb_rst_n),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .paddr    (apb_paddr),
    .pwdata   (apb_pwdata),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr),
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err  (reg_err)
  );

  // test access port and mbist
  redm_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tck_rst_n   (jtag_rst_n),
    .tms         (jtag_tms),
    .tdi         (jtag_tdi),
    .tdo         (jtag_tdo),
    .mbist_run   (mbist_request),
    .mbist_done  (mbist_done),
    .mbist_active(mbist_active),
    .mbist_fail  (mbist_fail)
  );

  redm_mbist_sequencer u_mbist_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (mbist_request),
    .bist_run      (bist_run),
    .partition_done(partition_done),
    .partition_fail(partition_fail),
    .top_done      (top_done),
    .top_fail      (top_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_active  (mbist_active)
  );

  redm_mbist_engine #(
    .DEPTH(256)
  ) u_top_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run         (bist_run),
    .done        (top_done),
    .bist_mode   (top_bist_mode),
    .bist_ce     (top_bist_ce),
    .bist_we     (top_bist_we),
    .bist_addr   (top_bist_addr),
    .bist_data   (top_bist_data),
    .bist_compare(top_bist_compare),
    .bist_clear  (top_bist_clear)
  );

endmodule
