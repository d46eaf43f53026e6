module redm_sram_128x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         mode_q;
  logic         ce_q;
  logic         we_q;
  logic [6:0]   addr_q;
  logic         data_q;
  logic         compare_q;
  logic         clear_q;
  logic         check_q;
  logic         expect_q;
  logic         upper_half;
  logic         macro_ce;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic [63:0]  macro_rdata;

  // the upper half of the engine's address range does not exist here
  assign upper_half = bist_addr[7];

  // bist bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      ce_q <= 1'b0;
      compare_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      ce_q <= bist_ce & ~upper_half;
      compare_q <= bist_compare & ~upper_half;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= bist_we;
    addr_q <= bist_addr[6:0];
    data_q <= bist_data;
  end

  // macro port select
  assign macro_ce = mode_q ? ce_q : ce;
  assign macro_we = mode_q ? we_q : we;
  assign macro_addr = mode_q ? addr_q : addr;
  assign macro_wdata = mode_q ? {64{data_q}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

  assign rdata = macro_rdata;

  // compare in the cycle the read data is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= mode_q & ce_q & ~we_q & compare_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (check_q && (macro_rdata != {64{expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
