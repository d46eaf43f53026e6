module fakeram7_128x64 (
  output logic [63:0]  rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0]  memory [128];
  logic         stuck_bit;
  logic         stuck_low_bit;
  realtime      all_stuck_until;
  string        stuck_text;

  function automatic logic path_contains(string path, string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // planted bit 0 faults for the bist tests, stuck at 1 or 0 in the named macros, and
  // stuck at 1 in every macro until the given time
  initial begin
    stuck_bit = 1'b0;
    stuck_low_bit = 1'b0;
    all_stuck_until = 0.0;
    if ($value$plusargs("stuck_macro=%s", stuck_text)) begin
      stuck_bit = path_contains($sformatf("%m"), stuck_text);
    end
    if ($value$plusargs("stuck_low_macro=%s", stuck_text)) begin
      stuck_low_bit = path_contains($sformatf("%m"), stuck_text);
    end
    void'($value$plusargs("all_stuck_until_ns=%f", all_stuck_until));
  end

  // read returns the old word, write replaces it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= (memory[addr_in] & ~{63'd0, stuck_low_bit}) | {63'd0, stuck_bit | ($realtime < all_stuck_until)};
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
