module redm_burst_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_eos,
  input  logic        head_half,
  input  logic [9:0]  head_word,
  input  logic [1:0]  head_offset,
  input  logic [12:0] head_length,
  input  logic [1:0]  head_class,
  input  logic [11:0] head_pilot,
  input  logic [11:0] head_skip,
  input  logic [3:0]  head_lane_pilot,
  input  logic [3:0]  head_lane_data,
  output logic        take,

  input  logic        pilot_space,
  input  logic        data_space,
  output logic        pilot_reserve,
  output logic        data_reserve,

  output logic [3:0]  read_enable,
  output logic        read_half,
  output logic [7:0]  read_row,
  output logic [7:0]  read_row_bank0,

  output logic [3:0]  issue_pilot,
  output logic [3:0]  issue_data,
  output logic        issue_eos,
  output logic [3:0]  issue_base
);

  // command in progress, holding the next cycle of its burst
  logic        active;
  logic        current_half;
  logic [9:0]  current_word;
  logic [1:0]  current_offset;
  logic [12:0] current_remaining;
  logic [1:0]  current_class;
  logic [11:0] current_pilot;
  logic [11:0] current_skip;
  logic [3:0]  current_lane_pilot;
  logic [3:0]  current_lane_data;

  // cycle selected for this decision
  logic        selected_valid;
  logic        selected_eos;
  logic        selected_half;
  logic [9:0]  selected_word;
  logic [1:0]  selected_offset;
  logic [12:0] selected_remaining;
  logic [1:0]  selected_class;
  logic [11:0] selected_pilot;
  logic [11:0] selected_skip;

  logic [3:0]  lane_pilot;
  logic [3:0]  lane_data;
  logic [3:0]  lane_used;
  logic [3:0]  lane_second;
  logic [12:0] next_remaining;
  logic [11:0] next_pilot;
  logic [11:0] next_skip;
  logic [3:0]  next_lane_pilot;
  logic [3:0]  next_lane_data;
  logic        pilot_need;
  logic        data_need;
  logic        advance;
  logic        final_cycle;
  logic        first_read;
  logic        second_read;
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;

  // a burst in progress goes first, then the command queue
  // the lane classes of either source come from registers or from the
  // command input, so that the reservation decision starts early
  always_comb begin
    if (active) begin
      lane_pilot = current_lane_pilot;
      lane_data = current_lane_data;
    end else if (head_valid) begin
      lane_pilot = head_lane_pilot;
      lane_data = head_lane_data;
    end else begin
      lane_pilot = 4'd0;
      lane_data = 4'd0;
    end
  end

  always_comb begin
    if (active) begin
      selected_valid = 1'b1;
      selected_eos = 1'b0;
      selected_half = current_half;
      selected_word = current_word;
      selected_offset = current_offset;
      selected_remaining = current_remaining;
      selected_class = current_class;
      selected_pilot = current_pilot;
      selected_skip = current_skip;
    end else begin
      selected_valid = head_valid;
      selected_eos = head_valid & head_eos;
      selected_half = head_half;
      selected_word = head_word;
      selected_offset = head_offset;
      selected_remaining = head_length;
      selected_class = head_class;
      selected_pilot = head_pilot;
      selected_skip = head_skip;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_second[i] = ({1'b0, selected_offset} + 3'(i)) > 3'd3;
    end
  end

  assign lane_used = lane_pilot | lane_data;

  // output fifo reservation
  assign pilot_need = (|lane_pilot) | selected_eos;
  assign data_need = (|lane_data) | selected_eos;
  assign advance = selected_valid & (~pilot_need | pilot_space) & (~data_need | data_space);
  assign take = advance & ~active;
  assign pilot_reserve = advance & pilot_need;
  assign data_reserve = advance & data_need;

  assign final_cycle = selected_eos | (selected_remaining <= 13'd4);

  // burst state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (advance) begin
      active <= ~final_cycle;
    end
  end

  assign next_remaining = selected_remaining - 13'd4;
  assign next_pilot = {selected_pilot[3:0], selected_pilot[11:4]};
  assign next_skip = {selected_skip[3:0], selected_skip[11:4]};

  redm_antenna_lane_class u_next_cycle (
    .remaining (next_remaining),
    .class_rule(selected_class),
    .pilot     (next_pilot[3:0]),
    .skip      (next_skip[3:0]),
    .lane_pilot(next_lane_pilot),
    .lane_data (next_lane_data)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      current_half <= selected_half;
      current_word <= selected_word + 10'd1;
      current_offset <= selected_offset;
      current_remaining <= next_remaining;
      current_class <= selected_class;
      current_pilot <= next_pilot;
      current_skip <= next_skip;
      current_lane_pilot <= next_lane_pilot;
      current_lane_data <= next_lane_data;
    end
  end

  // bank reads, only for words that hold a used RE
  assign first_read = advance & |(lane_used & ~lane_second);
  assign second_read = advance & |(lane_used & lane_second);
  assign first_bank = selected_word[1:0];
  assign second_bank = selected_word[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      issue_pilot <= 4'd0;
      issue_data <= 4'd0;
      issue_eos <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= (first_read && (first_bank == 2'(b))) || (second_read && (second_bank == 2'(b)));
      end
      issue_pilot <= advance ? lane_pilot : 4'd0;
      issue_data <= advance ? lane_data : 4'd0;
      issue_eos <= advance & selected_eos;
    end
  end

  // the second word of a pair that starts in bank 3 is in bank 0 one row up
  always_ff @(posedge clk) begin
    read_half <= selected_half;
    read_row <= selected_word[9:2];
    read_row_bank0 <= selected_word[9:2] + {7'd0, selected_word[1:0] == 2'd3};
    issue_base <= {selected_word[1:0], selected_offset};
  end

endmodule
