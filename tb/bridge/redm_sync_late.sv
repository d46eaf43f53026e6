`timescale 1ns/1ps

module redm_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam realtime LATE_WINDOW = 0.5ns;

  logic    first_stage;
  logic    current_value;
  logic    previous_value;
  realtime change_time = -1.0us;
  bit      late_enabled;

  initial begin
    late_enabled = !$test$plusargs("no_late");
  end

  // a first stage that resolves late keeps the old value of d for one more edge.
  // this is drawn at random for a change less than LATE_WINDOW before the edge.
  always @(d) begin
    previous_value = current_value;
    current_value = d;
    change_time = $realtime;
  end

  // a change of d in this very time step may not have been recorded yet
  function automatic logic sampled_d();
    logic    old_value;
    realtime age;
    if (d !== current_value) begin
      old_value = current_value;
      age = 0.0;
    end else begin
      old_value = previous_value;
      age = $realtime - change_time;
    end
    if (late_enabled && (age < LATE_WINDOW) && ($urandom_range(1, 0) == 1)) begin
      return old_value;
    end
    return d;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= sampled_d();
      q <= first_stage;
    end
  end

endmodule
