module redm_mbist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        bist_run,
  input  logic [3:0]  partition_done,
  input  logic [31:0] partition_fail,
  input  logic        top_done,
  input  logic [3:0]  top_fail,
  output logic        mbist_done,
  output logic [35:0] mbist_fail,
  output logic        mbist_active
);

  logic       request_sync;
  logic       all_done;
  logic [1:0] release_count;

  redm_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign all_done = bist_run & (&partition_done) & top_done;

  // run and results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 36'd0;
    end else begin
      bist_run <= request_sync;
      mbist_done <= all_done;
      if (all_done && !mbist_done) begin
        mbist_fail <= {top_fail, partition_fail};
      end
    end
  end

  // the top wrappers return to the core two cycles after bist_run falls,
  // so mbist_active is held for four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= 2'd0;
      mbist_active <= 1'b0;
    end else begin
      if (request_sync || bist_run) begin
        release_count <= 2'd3;
      end else if (release_count != 2'd0) begin
        release_count <= release_count - 2'd1;
      end
      mbist_active <= request_sync | bist_run | (release_count != 2'd0);
    end
  end

endmodule
