module redm_burst_issuer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_enable,
  input  logic [8:0]  num_rb,

  input  logic        word_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] word,
  // verilator lint_on UNUSEDSIGNAL
  output logic        word_ready,

  output logic        cmd_valid,
  output logic        cmd_eos,
  output logic        cmd_half,
  output logic [11:0] cmd_first,
  output logic [12:0] cmd_length,
  output logic [1:0]  cmd_class,
  output logic [3:0]  cmd_phase,
  output logic [11:0] cmd_pilot_mask,
  output logic [11:0] cmd_skip_mask,
  input  logic [3:0]  cmd_credit,
  input  logic [7:0]  half_full,

  output logic        symbol_issued
);

  localparam logic [1:0] KIND_PILOT = 2'b01;
  localparam logic [1:0] KIND_MASKED = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;
  localparam logic [1:0] CLASS_DATA = 2'd0;
  localparam logic [1:0] CLASS_PILOT = 2'd1;
  localparam logic [1:0] CLASS_MASKED = 2'd2;
  localparam logic [8:0] MAX_RB = 9'd341;
  localparam int unsigned QUEUE_DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'd4;

  logic [12:0] limit;
  logic [8:0]  limit_rb;

  // word decode
  logic [1:0]  word_kind;
  logic [12:0] word_start_index;
  logic [12:0] word_end_index;
  logic        word_pop;
  logic        pending_valid;
  logic [12:0] pending_start;
  logic [12:0] pending_end;
  logic [3:0]  pending_phase;

  logic [1:0][1:0]  decode_kind;
  logic [1:0][12:0] decode_start;
  logic [1:0][12:0] decode_end;
  logic [1:0][3:0]  decode_phase;
  logic [1:0][11:0] decode_pilot;
  logic [1:0][11:0] decode_skip;
  logic        decode_write_index;
  logic        decode_read_index;
  logic [1:0]  decode_count;
  logic        decode_push;
  logic        decode_valid;
  logic        decode_take;

  // clip to the carrier
  logic        clip_valid;
  logic        clip_take;
  logic [1:0]  clip_kind;
  logic [12:0] clip_start;
  logic [12:0] clip_end;
  logic [3:0]  clip_phase;
  logic [11:0] clip_pilot;
  logic [11:0] clip_skip;

  // command forming
  logic [12:0] position;
  logic        symbol_head;
  logic        clip_eos;
  logic        gap;
  logic [12:0] gap_end;
  logic [12:0] gap_length;
  logic [9:0]  gap_pace;
  logic        body;
  logic [12:0] body_length;
  logic [9:0]  body_pace;
  logic        form;
  logic        push;

  // command queue
  logic [QUEUE_DEPTH-1:0]       queue_head;
  logic [QUEUE_DEPTH-1:0]       queue_eos;
  logic [QUEUE_DEPTH-1:0][11:0] queue_first;
  logic [QUEUE_DEPTH-1:0][12:0] queue_length;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_class;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_phase;
  logic [QUEUE_DEPTH-1:0][11:0] queue_pilot;
  logic [QUEUE_DEPTH-1:0][11:0] queue_skip;
  logic [QUEUE_DEPTH-1:0][9:0]  queue_pace;
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic [2:0]  queue_count;

  // issue
  logic [7:0]  half_full_q;
  logic [3:0][1:0] stale;
  logic [3:0][2:0] credits;
  logic [3:0]  credit_ok;
  logic [3:0]  half_ok;
  logic        issue_half;
  logic [9:0]  pace;
  logic        load;

  // carrier size in REs, held below 4096
  assign limit_rb = (num_rb > MAX_RB) ? MAX_RB : num_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 13'd0;
    end else begin
      limit <= ({4'd0, limit_rb} << 3) + ({4'd0, limit_rb} << 2);
    end
  end

  // ring words to entries, positions to RE indices
  assign word_kind = word[31:30];
  assign word_start_index = ({4'd0, word[25:17]} << 3) + ({4'd0, word[25:17]} << 2) + {9'd0, word[16:13]};
  assign word_end_index = ({4'd0, word[12:4]} << 3) + ({4'd0, word[12:4]} << 2) + {9'd0, word[3:0]};
  // two decoded entries are held, so that word_ready depends on registers
  // alone and the ready chain from the command former stops here
  assign word_ready = decode_count != 2'd2;
  assign word_pop = word_valid && word_ready;
  assign decode_push = word_pop && (pending_valid || (word_kind != KIND_MASKED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (word_pop) begin
      pending_valid <= !pending_valid && (word_kind == KIND_MASKED);
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop && !pending_valid) begin
      pending_start <= word_start_index;
      pending_end <= word_end_index;
      pending_phase <= word[16:13];
    end
  end

  always_ff @(posedge clk) begin
    if (decode_push) begin
      if (pending_valid) begin
        decode_kind[decode_write_index] <= KIND_MASKED;
        decode_start[decode_write_index] <= pending_start;
        decode_end[decode_write_index] <= pending_end;
        decode_phase[decode_write_index] <= pending_phase;
        decode_pilot[decode_write_index] <= word[23:12];
        decode_skip[decode_write_index] <= word[11:0];
      end else begin
        decode_kind[decode_write_index] <= word_kind;
        decode_start[decode_write_index] <= word_start_index;
        decode_end[decode_write_index] <= word_end_index;
        decode_phase[decode_write_index] <= word[16:13];
        decode_pilot[decode_write_index] <= 12'd0;
        decode_skip[decode_write_index] <= 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_write_index <= 1'b0;
      decode_read_index <= 1'b0;
      decode_count <= 2'd0;
    end else begin
      if (decode_push) begin
        decode_write_index <= !decode_write_index;
      end
      if (decode_take) begin
        decode_read_index <= !decode_read_index;
      end
      decode_count <= decode_count + {1'b0, decode_push} - {1'b0, decode_take};
    end
  end

  // clip
  assign decode_valid = decode_count != 2'd0;
  assign decode_take = decode_valid && (!clip_valid || clip_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
    end else if (decode_take) begin
      clip_valid <= 1'b1;
    end else if (clip_take) begin
      clip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_take) begin
      clip_kind <= decode_kind[decode_read_index];
      clip_start <= (decode_start[decode_read_index] > limit) ? limit : decode_start[decode_read_index];
      clip_end <= (decode_end[decode_read_index] > limit) ? limit : decode_end[decode_read_index];
      clip_phase <= decode_phase[decode_read_index];
      clip_pilot <= decode_pilot[decode_read_index];
      clip_skip <= decode_skip[decode_read_index];
    end
  end

  // a list entry becomes a data burst for the gap in front of it and then
  // its own burst, and the end word becomes the tail data burst and the end
  // command
  assign clip_eos = clip_kind == KIND_END;
  assign gap = clip_eos ? (position < limit) : (clip_start > position);
  assign gap_end = clip_eos ? limit : clip_start;
  assign gap_length = gap_end - position;
  assign gap_pace = 10'((gap_end + ~position) >> 2);
  assign body = ((clip_kind == KIND_PILOT) || (clip_kind == KIND_MASKED)) && (clip_end > clip_start);
  assign body_length = clip_end - clip_start;
  assign body_pace = 10'((clip_end + ~clip_start) >> 2);

  assign form = clip_valid && (queue_count < 3'(QUEUE_DEPTH));
  assign push = form && (gap || clip_eos || body);
  assign clip_take = form && !gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 13'd0;
      symbol_head <= 1'b1;
    end else if (form) begin
      if (gap) begin
        position <= gap_end;
      end else if (clip_eos) begin
        position <= 13'd0;
      end else if (clip_end > position) begin
        position <= clip_end;
      end
      if (push) begin
        symbol_head <= clip_eos && !gap;
      end
    end
  end

  // command queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue_head[queue_write_index] <= symbol_head;
      queue_eos[queue_write_index] <= clip_eos && !gap;
      if (gap) begin
        queue_first[queue_write_index] <= position[11:0];
        queue_length[queue_write_index] <= gap_length;
        queue_class[queue_write_index] <= CLASS_DATA;
        queue_phase[queue_write_index] <= 4'd0;
        queue_pilot[queue_write_index] <= 12'd0;
        queue_skip[queue_write_index] <= 12'd0;
        queue_pace[queue_write_index] <= gap_pace;
      end else if (clip_eos) begin
        queue_first[queue_write_index] <= 12'd0;
        queue_length[queue_write_index] <= 13'd0;
        queue_class[queue_write_index] <= CLASS_DATA;
        queue_phase[queue_write_index] <= 4'd0;
        queue_pilot[queue_write_index] <= 12'd0;
        queue_skip[queue_write_index] <= 12'd0;
        queue_pace[queue_write_index] <= 10'd0;
      end else if (clip_kind == KIND_MASKED) begin
        queue_first[queue_write_index] <= clip_start[11:0];
        queue_length[queue_write_index] <= body_length;
        queue_class[queue_write_index] <= CLASS_MASKED;
        queue_phase[queue_write_index] <= clip_phase;
        queue_pilot[queue_write_index] <= clip_pilot;
        queue_skip[queue_write_index] <= clip_skip;
        queue_pace[queue_write_index] <= body_pace;
      end else begin
        queue_first[queue_write_index] <= clip_start[11:0];
        queue_length[queue_write_index] <= body_length;
        queue_class[queue_write_index] <= CLASS_PILOT;
        queue_phase[queue_write_index] <= 4'd0;
        queue_pilot[queue_write_index] <= 12'd0;
        queue_skip[queue_write_index] <= 12'd0;
        queue_pace[queue_write_index] <= body_pace;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (load) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, load};
    end
  end

  // issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full_q <= 8'd0;
    end else begin
      half_full_q <= half_full;
    end
  end

  // a credit returned in this cycle already counts, so four credits cover
  // the four cycles between an issue and its credit
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      credit_ok[a] = (credits[a] != 3'd0) || cmd_credit[a];
      half_ok[a] = half_full_q[2 * a + int'(issue_half)] && !stale[a][issue_half];
    end
  end

  assign load = run_enable
                && (queue_count != 3'd0)
                && (pace == 10'd0)
                && (&credit_ok)
                && (!queue_head[queue_read_index] || (&half_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        credits[a] <= CREDITS;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        credits[a] <= credits[a] + {2'd0, cmd_credit[a]} - {2'd0, load};
      end
    end
  end

  // a released half keeps its half_full bit for a few cycles after the end
  // command, so it stays blocked until each partition has shown it low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        for (int h = 0; h < 2; h++) begin
          if (load && queue_eos[queue_read_index] && (int'(issue_half) == h)) begin
            stale[a][h] <= 1'b1;
          end else if (!half_full_q[2 * a + h]) begin
            stale[a][h] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      issue_half <= 1'b0;
      pace <= 10'd0;
      symbol_issued <= 1'b0;
    end else begin
      cmd_valid <= load;
      symbol_issued <= load && queue_eos[queue_read_index];
      if (load) begin
        pace <= queue_pace[queue_read_index];
        if (queue_eos[queue_read_index]) begin
          issue_half <= !issue_half;
        end
      end else if (pace != 10'd0) begin
        pace <= pace - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_eos <= 1'b0;
      cmd_half <= 1'b0;
      cmd_first <= 12'd0;
      cmd_length <= 13'd0;
      cmd_class <= 2'd0;
      cmd_phase <= 4'd0;
      cmd_pilot_mask <= 12'd0;
      cmd_skip_mask <= 12'd0;
    end else if (load) begin
      cmd_eos <= queue_eos[queue_read_index];
      cmd_half <= issue_half;
      cmd_first <= queue_first[queue_read_index];
      cmd_length <= queue_length[queue_read_index];
      cmd_class <= queue_class[queue_read_index];
      cmd_phase <= queue_phase[queue_read_index];
      cmd_pilot_mask <= queue_pilot[queue_read_index];
      cmd_skip_mask <= queue_skip[queue_read_index];
    end
  end

endmodule
