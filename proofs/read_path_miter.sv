module read_path_miter (
  input  logic         clk,
  input  logic         functional_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   issue_pilot,
  input  logic [3:0]   issue_data,
  input  logic         issue_eos,
  input  logic [3:0]   issue_base,
  input  logic [511:0] bank_data
);

  logic         gold_pilot_valid;
  logic [3:0]   gold_pilot_keep;
  logic         gold_pilot_last;
  logic [127:0] gold_pilot_data;
  logic         gold_data_valid;
  logic [3:0]   gold_data_keep;
  logic         gold_data_last;
  logic [127:0] gold_data_data;

  logic         mutant_pilot_valid;
  logic [3:0]   mutant_pilot_keep;
  logic         mutant_pilot_last;
  logic [127:0] mutant_pilot_data;
  logic         mutant_data_valid;
  logic [3:0]   mutant_data_keep;
  logic         mutant_data_last;
  logic [127:0] mutant_data_data;

  (* gclk *) logic global_clock;

  logic         reset_seen = 1'b0;
  logic         pilot_loaded = 1'b0;
  logic         data_loaded = 1'b0;
  logic         pilot_defined;
  logic         data_defined;

  read_path_gold gold (
    .clk             (clk),
    .functional_rst_n(functional_rst_n),
    .scan_en         (scan_en),
    .issue_pilot     (issue_pilot),
    .issue_data      (issue_data),
    .issue_eos       (issue_eos),
    .issue_base      (issue_base),
    .bank_data       (bank_data),
    .pilot_beat_valid(gold_pilot_valid),
    .pilot_beat_keep (gold_pilot_keep),
    .pilot_beat_last (gold_pilot_last),
    .pilot_beat_data (gold_pilot_data),
    .data_beat_valid (gold_data_valid),
    .data_beat_keep  (gold_data_keep),
    .data_beat_last  (gold_data_last),
    .data_beat_data  (gold_data_data)
  );

  read_path_mutant mutant (
    .clk             (clk),
    .functional_rst_n(functional_rst_n),
    .scan_en         (scan_en),
    .issue_pilot     (issue_pilot),
    .issue_data      (issue_data),
    .issue_eos       (issue_eos),
    .issue_base      (issue_base),
    .bank_data       (bank_data),
    .pilot_beat_valid(mutant_pilot_valid),
    .pilot_beat_keep (mutant_pilot_keep),
    .pilot_beat_last (mutant_pilot_last),
    .pilot_beat_data (mutant_pilot_data),
    .data_beat_valid (mutant_data_valid),
    .data_beat_keep  (mutant_data_keep),
    .data_beat_last  (mutant_data_last),
    .data_beat_data  (mutant_data_data)
  );

  // clk is a free-running clock, one phase per solver step
  always @(posedge global_clock) begin
    assume (clk == !$past(clk));
  end

  // the beat data registers have no reset, so each is compared only once it
  // has been loaded after a reset, with a beat or through scan_en on its gate
  assign pilot_defined = pilot_loaded | (reset_seen & gold_pilot_valid);
  assign data_defined = data_loaded | (reset_seen & gold_data_valid);

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !functional_rst_n;
    pilot_loaded <= pilot_defined | (reset_seen & scan_en);
    data_loaded <= data_defined | (reset_seen & scan_en);
  end

  // packer outputs
  always_comb begin
    if (reset_seen) begin
      assert (mutant_pilot_valid == gold_pilot_valid);
      assert (mutant_pilot_keep == gold_pilot_keep);
      assert (mutant_pilot_last == gold_pilot_last);
      assert (mutant_data_valid == gold_data_valid);
      assert (mutant_data_keep == gold_data_keep);
      assert (mutant_data_last == gold_data_last);
    end
    if (pilot_defined) begin
      assert (mutant_pilot_data == gold_pilot_data);
    end
    if (data_defined) begin
      assert (mutant_data_data == gold_data_data);
    end
  end

endmodule
