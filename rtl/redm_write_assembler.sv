module redm_write_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fft_valid,
  input  logic         fft_last,
  input  logic [31:0]  fft_re,
  output logic         fft_ready,

  input  logic         release_valid,
  input  logic         release_half,
  output logic [1:0]   half_full,

  output logic         write_enable,
  output logic         write_half,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data
);

  logic        valid_q;
  logic        last_q;
  logic [31:0] re_q;
  logic        ready_q;

  logic        transfer;
  logic [11:0] re_index;
  logic [1:0]  lane;
  logic        symbol_end;
  logic        word_done;
  logic        fill_half;
  logic        fill_half_next;
  logic        fill_busy;
  logic        pending;
  logic        pending_next;
  logic        write_now;
  logic        end_now;
  logic        symbol_done;
  logic        done_half;
  logic [1:0]  full;
  logic [1:0]  full_next;
  logic [3:0]  lane_clk;

  // pin register
  always_ff @(posedge clk) begin
    valid_q <= fft_valid;
    last_q <= fft_last;
    re_q <= fft_re;
  end

  // ready as it was when the pin register sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fft_ready;
    end
  end

  assign transfer = valid_q & ready_q;
  assign lane = re_index[1:0];
  assign symbol_end = transfer & (last_q | (&re_index));
  assign word_done = transfer & ((&lane) | symbol_end);

  // a half is busy from the end of its symbol, while the set is still in
  // flight, until its release
  assign fill_busy = full[fill_half] | (symbol_done & (done_half == fill_half));

  // the RE taken in the cycle after a symbol ends is accepted before that end
  // is seen, and may belong to a half that is still busy. it waits in lane 0,
  // and if it ends a symbol of its own, its word is held as pending until the
  // half is released
  assign write_now = (word_done | pending) & ~fill_busy;
  assign end_now = (symbol_end | pending) & ~fill_busy;
  assign pending_next = (word_done | pending) & fill_busy;
  assign fill_half_next = fill_half ^ end_now;

  // word assembly
  for (genvar i = 0; i < 4; i++) begin : g_lane
    redm_clock_gate u_gate (
      .clk      (clk),
      .enable   (transfer && (lane == 2'(i))),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge lane_clk[i]) begin
      value <= re_q;
    end

    assign write_data[32*i +: 32] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_index <= 12'd0;
      fill_half <= 1'b0;
      pending <= 1'b0;
      write_enable <= 1'b0;
      symbol_done <= 1'b0;
    end else begin
      if (transfer) begin
        re_index <= symbol_end ? 12'd0 : re_index + 12'd1;
      end
      fill_half <= fill_half_next;
      pending <= pending_next;
      write_enable <= write_now;
      symbol_done <= end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_half <= fill_half;
      write_bank <= re_index[3:2];
      write_row <= re_index[11:4];
    end
  end

  always_ff @(posedge clk) begin
    done_half <= fill_half;
  end

  // half state
  always_comb begin
    full_next = full;
    if (symbol_done) begin
      full_next[done_half] = 1'b1;
    end
    if (release_valid) begin
      full_next[release_half] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'd0;
      half_full <= 2'd0;
      fft_ready <= 1'b0;
    end else begin
      full <= full_next;
      half_full <= full;
      fft_ready <= ~pending_next & ~full_next[fill_half_next];
    end
  end

endmodule
