module redm_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_enable,

  input  logic [1:0]       desc_ready,
  output logic [1:0]       desc_ready_clear,
  output logic             waiting,
  output logic             generator_start,
  output logic [3:0]       symbol,
  output logic             memory,

  input  logic [7:0]       head_valid,
  input  logic [7:0]       head_done,
  input  logic [7:0][12:0] head_start,
  input  logic [7:0][12:0] head_end,
  input  logic [7:0][11:0] head_pilot,
  input  logic [7:0][11:0] head_skip,

  input  logic [7:0]       winner,
  input  logic [12:0]      winner_start,
  input  logic [12:0]      winner_end,
  input  logic [11:0]      winner_pilot,
  input  logic [11:0]      winner_skip,

  output logic [7:0]       pop,
  output logic [7:0]       trim,
  output logic [7:0]       swap,
  output logic [12:0]      run_end,
  output logic [11:0]      run_pilot,
  output logic [11:0]      run_skip,

  input  logic             entry_room,
  output logic             emit_valid,
  output logic             emit_eos,
  output logic [12:0]      emit_start,
  output logic [12:0]      emit_end,
  output logic [11:0]      emit_pilot,
  output logic [11:0]      emit_skip
);

  localparam logic [3:0] LAST_SYMBOL = 4'd13;
  localparam logic [11:0] ALL_POSITIONS = 12'hfff;

  typedef enum logic [1:0] {
    WAIT,
    START,
    MERGE
  } merge_state_t;

  merge_state_t state;

  logic        run_valid;
  logic [12:0] run_start;

  // compares of every head against the running entry, made alongside the tree
  logic [7:0]  start_ge_end;
  logic [7:0]  start_eq_end;
  logic [7:0]  start_eq_start;
  logic [7:0]  end_lt_end;
  logic [7:0]  end_eq_end;
  logic [7:0]  masks_eq;
  logic [7:0]  skip_all;
  logic        run_skip_all;

  logic [7:0]  take_head;
  logic [7:0]  extend_head;
  logic [7:0]  split_head;
  logic [7:0]  combine_head;
  logic [7:0]  overlap_head;
  logic [7:0]  absorb_head;
  logic [7:0]  end_gt_end;
  logic [7:0]  pop_head;
  logic [7:0]  trim_head;
  logic [7:0]  swap_head;

  logic        heads_ready;
  logic        all_done;
  logic        active;
  logic        step;
  logic        finish_run;
  logic        finish_symbol;
  logic        take;
  logic        extend;
  logic        split;
  logic        combine;
  logic        shorten;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      start_ge_end[g] = head_start[g] >= run_end;
      start_eq_end[g] = head_start[g] == run_end;
      start_eq_start[g] = head_start[g] == run_start;
      end_lt_end[g] = head_end[g] < run_end;
      end_eq_end[g] = head_end[g] == run_end;
      masks_eq[g] = (head_pilot[g] == run_pilot) && (head_skip[g] == run_skip);
      skip_all[g] = head_skip[g] == ALL_POSITIONS;
    end
  end

  assign run_skip_all = run_skip == ALL_POSITIONS;

  // a running skip interval absorbs whatever starts inside it and joins an
  // abutting skip interval whatever its pilot mask, because skip wins over
  // every class and a run of skip entries would leave the command bus idle
  // (the issuer spends a cycle on every list entry)
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      overlap_head[g] = run_valid && !start_ge_end[g];
      extend_head[g] = run_valid && start_ge_end[g] && start_eq_end[g] && (masks_eq[g] || (run_skip_all && skip_all[g]));
      take_head[g] = !run_valid || (start_ge_end[g] && !extend_head[g]);
      split_head[g] = overlap_head[g] && !run_skip_all && !start_eq_start[g];
      combine_head[g] = overlap_head[g] && !run_skip_all && start_eq_start[g];
      absorb_head[g] = overlap_head[g] && run_skip_all;
      end_gt_end[g] = !end_lt_end[g] && !end_eq_end[g];
      pop_head[g] = take_head[g] || extend_head[g] || (combine_head[g] && end_eq_end[g]) || (absorb_head[g] && !end_gt_end[g]);
      trim_head[g] = (combine_head[g] || absorb_head[g]) && end_gt_end[g];
      swap_head[g] = combine_head[g] && end_lt_end[g];
    end
  end

  assign heads_ready = &(head_valid | head_done);
  assign all_done = &head_done;
  assign active = (state == MERGE) && run_enable && heads_ready && entry_room;
  assign step = active && !all_done;
  assign finish_run = active && all_done && run_valid;
  assign finish_symbol = active && all_done && !run_valid;

  // head write-back
  assign pop = winner & pop_head & {8{step}};
  assign trim = winner & trim_head & {8{step}};
  assign swap = winner & swap_head & {8{step}};

  // winner's action
  assign take = step && |(winner & take_head);
  assign extend = step && |(winner & extend_head);
  assign split = step && |(winner & split_head);
  assign combine = step && |(winner & combine_head);
  assign shorten = |(winner & end_lt_end);

  // running entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (take) begin
      run_valid <= 1'b1;
    end else if (finish_run) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      run_start <= winner_start;
      run_end <= winner_end;
      run_pilot <= winner_pilot;
      run_skip <= winner_skip;
    end else if (extend) begin
      run_end <= winner_end;
    end else if (split) begin
      run_start <= winner_start;
    end else if (combine) begin
      if (shorten) begin
        run_end <= winner_end;
      end
      run_pilot <= run_pilot | winner_pilot;
      run_skip <= run_skip | winner_skip;
    end
  end

  // emitted entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= (take && run_valid) || split || finish_run || finish_symbol;
    end
  end

  always_ff @(posedge clk) begin
    emit_eos <= finish_symbol;
    emit_start <= finish_symbol ? {9'd0, symbol} : run_start;
    emit_end <= split ? winner_start : run_end;
    emit_pilot <= run_pilot;
    emit_skip <= run_skip;
  end

  // symbol and slot sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      symbol <= 4'd0;
      memory <= 1'b0;
      desc_ready_clear <= 2'b00;
    end else begin
      desc_ready_clear <= 2'b00;
      case (state)
        WAIT: begin
          if (run_enable && desc_ready[memory]) begin
            state <= START;
          end
        end
        START: begin
          state <= MERGE;
        end
        default: begin
          if (finish_symbol) begin
            state <= WAIT;
            if (symbol == LAST_SYMBOL) begin
              symbol <= 4'd0;
              memory <= !memory;
              desc_ready_clear[memory] <= 1'b1;
            end else begin
              symbol <= symbol + 4'd1;
            end
          end
        end
      endcase
    end
  end

  assign generator_start = state == START;
  assign waiting = (state == WAIT) && !desc_ready[memory];

endmodule
