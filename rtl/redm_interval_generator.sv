module redm_interval_generator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [3:0]  symbol,

  output logic        read_request,
  output logic [3:0]  read_word,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  output logic        head_valid,
  output logic        head_done,
  output logic [12:0] head_start,
  output logic [12:0] head_end,
  output logic [11:0] head_pilot,
  output logic [11:0] head_skip,

  input  logic        pop,
  input  logic        trim,
  input  logic        swap,
  input  logic [12:0] run_end,
  input  logic [11:0] run_pilot,
  input  logic [11:0] run_skip
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH_A,
    WAIT_A,
    FETCH_B,
    WAIT_B,
    PENDING
  } walk_state_t;

  walk_state_t walk_state;
  logic [2:0]  descriptor;
  logic [3:0]  symbol_q;

  // descriptor A fields
  logic        a_last;
  logic [15:0] a_symbols;
  logic [8:0]  a_start_rb;
  logic [3:0]  a_start_k;
  logic [8:0]  a_length_rb;
  logic [3:0]  a_length_k;
  logic [8:0]  a_period_rb;
  logic [8:0]  a_count;
  logic        a_applies;
  logic        a_final;
  logic [4:0]  end_k_sum;
  logic        end_k_carry;

  // prefetched descriptor
  logic        pending_valid;
  logic        pending_last;
  logic [8:0]  pending_start_rb;
  logic [3:0]  pending_start_k;
  logic [3:0]  pending_end_k;
  logic [9:0]  pending_end_offset;
  logic [8:0]  pending_period;
  logic [8:0]  pending_count;
  logic [11:0] pending_pilot;
  logic [11:0] pending_skip;

  // run engine
  logic        engine_active;
  logic [9:0]  engine_rb;
  logic [3:0]  engine_start_k;
  logic [3:0]  engine_end_k;
  logic [9:0]  engine_end_offset;
  logic [8:0]  engine_period;
  logic [8:0]  engine_remaining;
  logic [11:0] engine_pilot;
  logic [11:0] engine_skip;
  logic        engine_free;
  logic        engine_load;

  // run being pushed into the head buffer
  logic        push;
  logic [9:0]  run_end_rb;
  logic [12:0] new_start;
  logic [12:0] new_end;

  // head buffer, entry 0 is the head
  logic        entry0_valid;
  logic [12:0] entry0_start;
  logic [12:0] entry0_end;
  logic [11:0] entry0_pilot;
  logic [11:0] entry0_skip;
  logic        entry1_valid;
  logic [12:0] entry1_start;
  logic [12:0] entry1_end;
  logic [11:0] entry1_pilot;
  logic [11:0] entry1_skip;

  // descriptor A decode
  assign a_last = read_data[63];
  assign a_symbols = {2'b00, read_data[62:49]};
  assign a_start_rb = read_data[48:40];
  assign a_start_k = read_data[39:36];
  assign a_length_rb = read_data[35:27];
  assign a_length_k = read_data[26:23];
  assign a_period_rb = read_data[22:14];
  assign a_count = read_data[13:5];

  assign a_applies = a_symbols[symbol_q] && (a_count != 9'd0) && ((a_length_rb != 9'd0) || (a_length_k != 4'd0));

  // the walk also ends after the eighth descriptor when LAST is missing
  assign a_final = a_last || (descriptor == 3'd7);

  assign end_k_sum = {1'b0, a_start_k} + {1'b0, a_length_k};
  assign end_k_carry = end_k_sum >= 5'd12;

  // descriptor walk
  assign read_request = (walk_state == FETCH_A) || (walk_state == FETCH_B);
  assign read_word = {descriptor, walk_state == FETCH_B};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= IDLE;
      descriptor <= 3'd0;
      symbol_q <= 4'd0;
      pending_valid <= 1'b0;
      pending_last <= 1'b0;
    end else if (start) begin
      walk_state <= FETCH_A;
      descriptor <= 3'd0;
      symbol_q <= symbol;
      pending_valid <= 1'b0;
    end else begin
      case (walk_state)
        FETCH_A: begin
          if (read_grant) begin
            walk_state <= WAIT_A;
          end
        end
        WAIT_A: begin
          if (read_valid) begin
            pending_last <= a_final;
            if (a_applies) begin
              walk_state <= FETCH_B;
            end else if (a_final) begin
              walk_state <= IDLE;
            end else begin
              walk_state <= FETCH_A;
              descriptor <= descriptor + 3'd1;
            end
          end
        end
        FETCH_B: begin
          if (read_grant) begin
            walk_state <= WAIT_B;
          end
        end
        WAIT_B: begin
          if (read_valid) begin
            walk_state <= PENDING;
            pending_valid <= 1'b1;
          end
        end
        PENDING: begin
          if (engine_load) begin
            pending_valid <= 1'b0;
            if (pending_last) begin
              walk_state <= IDLE;
            end else begin
              walk_state <= FETCH_A;
              descriptor <= descriptor + 3'd1;
            end
          end
        end
        default: begin
          walk_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((walk_state == WAIT_A) && read_valid) begin
      pending_start_rb <= a_start_rb;
      pending_start_k <= a_start_k;
      pending_end_k <= end_k_carry ? 4'(end_k_sum - 5'd12) : end_k_sum[3:0];
      pending_end_offset <= {1'b0, a_length_rb} + {9'd0, end_k_carry};
      pending_period <= a_period_rb;
      pending_count <= a_count;
    end
  end

  always_ff @(posedge clk) begin
    if ((walk_state == WAIT_B) && read_valid) begin
      pending_pilot <= read_data[23:12];
      pending_skip <= read_data[11:0];
    end
  end

  // run engine, one run per cycle while the head buffer has room
  assign push = engine_active && !entry1_valid && !engine_rb[9];
  assign engine_free = !engine_active || engine_rb[9] || (push && (engine_remaining == 9'd1));
  assign engine_load = engine_free && pending_valid && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
    end else if (start) begin
      engine_active <= 1'b0;
    end else if (engine_load) begin
      engine_active <= 1'b1;
    end else if (engine_free) begin
      engine_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      engine_rb <= {1'b0, pending_start_rb};
      engine_start_k <= pending_start_k;
      engine_end_k <= pending_end_k;
      engine_end_offset <= pending_end_offset;
      engine_period <= pending_period;
      engine_remaining <= pending_count;
      engine_pilot <= pending_pilot;
      engine_skip <= pending_skip;
    end else if (push) begin
      engine_rb <= engine_rb + {1'b0, engine_period};
      engine_remaining <= engine_remaining - 9'd1;
    end
  end

  // runs past RB 511 end the descriptor, and an end past RB 511 saturates
  assign run_end_rb = engine_rb + engine_end_offset;
  assign new_start = {engine_rb[8:0], engine_start_k};
  assign new_end = run_end_rb[9] ? 13'h1fff : {run_end_rb[8:0], engine_end_k};

  // head buffer
  // pop, trim and swap come late in the cycle from the merge decision, so they
  // only steer multiplexers whose data inputs are all ready early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else if (start) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else if (pop) begin
      entry0_valid <= entry1_valid || push;
      entry1_valid <= 1'b0;
    end else if (push) begin
      entry0_valid <= 1'b1;
      entry1_valid <= entry0_valid;
    end
  end

  // the head start is reset so that the tree compares known values from the
  // first cycle on, also in a four-state simulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry0_start <= 13'd0;
    end else if (pop) begin
      entry0_start <= entry1_valid ? entry1_start : new_start;
    end else if (trim) begin
      entry0_start <= run_end;
    end else if (swap) begin
      entry0_start <= entry0_end;
    end else if (push && !entry0_valid) begin
      entry0_start <= new_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (entry1_valid) begin
        entry0_end <= entry1_end;
        entry0_pilot <= entry1_pilot;
        entry0_skip <= entry1_skip;
      end else begin
        entry0_end <= new_end;
        entry0_pilot <= engine_pilot;
        entry0_skip <= engine_skip;
      end
    end else if (swap) begin
      entry0_end <= run_end;
      entry0_pilot <= run_pilot;
      entry0_skip <= run_skip;
    end else if (push && !entry0_valid) begin
      entry0_end <= new_end;
      entry0_pilot <= engine_pilot;
      entry0_skip <= engine_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (push && entry0_valid) begin
      entry1_start <= new_start;
      entry1_end <= new_end;
      entry1_pilot <= engine_pilot;
      entry1_skip <= engine_skip;
    end
  end

  assign head_valid = entry0_valid;
  assign head_start = entry0_start;
  assign head_end = entry0_end;
  assign head_pilot = entry0_pilot;
  assign head_skip = entry0_skip;
  assign head_done = (walk_state == IDLE) && !pending_valid && !engine_active && !entry0_valid && !entry1_valid;

endmodule
