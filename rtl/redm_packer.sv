module redm_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       issue_lanes,
  input  logic             issue_eos,

  input  logic [3:0][31:0] lane_data,

  output logic             beat_valid,
  output logic [3:0]       beat_keep,
  output logic             beat_last,
  output logic [127:0]     beat_data
);

  logic [3:0]       macro_lanes;
  logic             macro_eos;
  logic [3:0]       bank_lanes;
  logic             bank_eos;
  logic [3:0]       lanes;
  logic             eos;

  logic [3:0][2:0]  position;
  logic [3:0][3:0]  select;
  logic [3:0][31:0] packed_lanes;
  logic [2:0]       count;
  logic             valid;
  logic             data_clk;

  // align with the rotator output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_lanes <= 4'd0;
      macro_eos <= 1'b0;
      bank_lanes <= 4'd0;
      bank_eos <= 1'b0;
      lanes <= 4'd0;
      eos <= 1'b0;
    end else begin
      macro_lanes <= issue_lanes;
      macro_eos <= issue_eos;
      bank_lanes <= macro_lanes;
      bank_eos <= macro_eos;
      lanes <= bank_lanes;
      eos <= bank_eos;
    end
  end

  // output lane j takes the j-th lane of this stream
  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      position[i] = count;
      count = count + {2'd0, lanes[i]};
    end
    for (int j = 0; j < 4; j++) begin
      packed_lanes[j] = 32'd0;
      for (int i = 0; i < 4; i++) begin
        select[j][i] = lanes[i] && (position[i] == 3'(j));
        packed_lanes[j] = packed_lanes[j] | ({32{select[j][i]}} & lane_data[i]);
      end
    end
  end

  assign valid = (|lanes) | eos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_keep <= 4'd0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= valid;
      beat_keep <= 4'b1111 >> (3'd4 - count);
      beat_last <= eos;
    end
  end

  redm_clock_gate u_gate (
    .clk      (clk),
    .enable   (valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= packed_lanes;
  end

endmodule
