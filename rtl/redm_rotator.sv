module redm_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        issue_base,
  input  logic              issue_used,

  input  logic [3:0][127:0] bank_data,
  output logic [3:0][31:0]  lane_data
);

  logic [3:0]       macro_base;
  logic             macro_used;
  logic [3:0][15:0] select;
  logic             select_used;
  logic [15:0][31:0] words;
  logic [3:0][31:0] rotated;
  logic             lane_clk;

  // align with the bank read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_used <= 1'b0;
      select_used <= 1'b0;
    end else begin
      macro_used <= issue_used;
      select_used <= macro_used;
    end
  end

  always_ff @(posedge clk) begin
    macro_base <= issue_base;
  end

  // lane i takes RE (base + i) mod 16 of the four banks
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      select[i] <= 16'd1 << (macro_base + 4'(i));
    end
  end

  // word pair select and rotate
  assign words = bank_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = 32'd0;
      for (int k = 0; k < 16; k++) begin
        rotated[i] = rotated[i] | ({32{select[i][k]}} & words[k]);
      end
    end
  end

  redm_clock_gate u_gate (
    .clk      (clk),
    .enable   (select_used),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= rotated;
  end

endmodule
