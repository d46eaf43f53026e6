module redm_bank_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       read_enable,
  input  logic             read_half,

  input  logic [3:0][127:0] ping_data,
  input  logic [3:0][127:0] pong_data,
  output logic [3:0][127:0] bank_data
);

  logic       macro_half;
  logic [3:0] macro_read;
  logic [3:0] bank_clk;

  // macro output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 4'd0;
    end else begin
      macro_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_half <= read_half;
  end

  // bank read register, only the half select after the macro
  for (genvar b = 0; b < 4; b++) begin : g_bank
    redm_clock_gate u_gate (
      .clk      (clk),
      .enable   (macro_read[b]),
      .scan_en  (scan_en),
      .gated_clk(bank_clk[b])
    );

    logic [127:0] word;

    always_ff @(posedge bank_clk[b]) begin
      word <= macro_half ? pong_data[b] : ping_data[b];
    end

    assign bank_data[b] = word;
  end

endmodule
