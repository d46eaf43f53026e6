module redm_antenna_lane_class (
  input  logic [12:0] remaining,
  input  logic [1:0]  class_rule,
  input  logic [3:0]  pilot,
  input  logic [3:0]  skip,
  output logic [3:0]  lane_pilot,
  output logic [3:0]  lane_data
);

  logic masked;
  logic pilot_only;
  logic [3:0] lane_valid;

  // class 3 reads as masked
  assign masked = class_rule[1];
  assign pilot_only = class_rule == 2'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_valid[i] = remaining > 13'(i);
      if (masked) begin
        lane_pilot[i] = lane_valid[i] && pilot[i] && !skip[i];
        lane_data[i] = lane_valid[i] && !pilot[i] && !skip[i];
      end else begin
        lane_pilot[i] = lane_valid[i] && pilot_only;
        lane_data[i] = lane_valid[i] && !pilot_only;
      end
    end
  end

endmodule
