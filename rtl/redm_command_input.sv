module redm_command_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic        cmd_eos,
  input  logic        cmd_half,
  input  logic [11:0] cmd_first,
  input  logic [12:0] cmd_length,
  input  logic [1:0]  cmd_class,
  input  logic [3:0]  cmd_phase,
  input  logic [11:0] cmd_pilot_mask,
  input  logic [11:0] cmd_skip_mask,
  output logic        cmd_credit,

  output logic        head_valid,
  output logic        head_eos,
  output logic        head_half,
  output logic [9:0]  head_word,
  output logic [1:0]  head_offset,
  output logic [12:0] head_length,
  output logic [1:0]  head_class,
  output logic [11:0] head_pilot,
  output logic [11:0] head_skip,
  output logic [3:0]  head_lane_pilot,
  output logic [3:0]  head_lane_data,
  input  logic        take
);

  localparam int ENTRIES = 4;

  typedef struct packed {
    logic        eos;
    logic        half;
    logic [9:0]  word;
    logic [1:0]  offset;
    logic [12:0] length;
    logic [1:0]  class_rule;
    logic [11:0] pilot;
    logic [11:0] skip;
    logic [3:0]  lane_pilot;
    logic [3:0]  lane_data;
  } command_t;

  logic        arriving;
  logic        pin_eos_q;
  logic        pin_half_q;
  logic [11:0] pin_first_q;
  logic [12:0] pin_length_q;
  logic [1:0]  pin_class_q;
  logic [3:0]  pin_phase_q;
  logic [11:0] pin_pilot_q;
  logic [11:0] pin_skip_q;

  logic [11:0] pilot_rotated;
  logic [11:0] skip_rotated;
  logic [3:0]  first_pilot;
  logic [3:0]  first_data;
  command_t    arriving_command;
  command_t    head;
  command_t    entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic [2:0]  count_kept;
  logic [2:0]  count_taken;
  logic        empty;
  logic        bypass;
  logic        push;
  logic        pop;

  // bit k of the result is the mask bit of RB position phase + k
  function automatic logic [11:0] rotate_mask(input logic [11:0] mask, input logic [3:0] phase);
    return 12'({mask, mask, mask} >> phase);
  endfunction

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_eos_q <= cmd_eos;
    pin_half_q <= cmd_half;
    pin_first_q <= cmd_first;
    pin_length_q <= cmd_length;
    pin_class_q <= cmd_class;
    pin_phase_q <= cmd_phase;
    pin_pilot_q <= cmd_pilot_mask;
    pin_skip_q <= cmd_skip_mask;
  end

  // masks are stored rotated to the first RE, with the classes of its first cycle
  assign pilot_rotated = rotate_mask(pin_pilot_q, pin_phase_q);
  assign skip_rotated = rotate_mask(pin_skip_q, pin_phase_q);

  redm_antenna_lane_class u_first_cycle (
    .remaining (pin_length_q),
    .class_rule(pin_class_q),
    .pilot     (pilot_rotated[3:0]),
    .skip      (skip_rotated[3:0]),
    .lane_pilot(first_pilot),
    .lane_data (first_data)
  );

  always_comb begin
    arriving_command.eos = pin_eos_q;
    arriving_command.half = pin_half_q;
    arriving_command.word = pin_first_q[11:2];
    arriving_command.offset = pin_first_q[1:0];
    arriving_command.length = pin_length_q;
    arriving_command.class_rule = pin_class_q;
    arriving_command.pilot = pilot_rotated;
    arriving_command.skip = skip_rotated;
    arriving_command.lane_pilot = pin_eos_q ? 4'd0 : first_pilot;
    arriving_command.lane_data = pin_eos_q ? 4'd0 : first_data;
  end

  // command fifo
  // every arriving command is written at the write pointer, and the pointer only
  // moves when the sequencer did not take the command straight from the pin
  // register, which keeps the late take signal off the entry enables
  assign empty = count == 3'd0;
  assign bypass = take & empty;
  assign push = arriving & ~bypass;
  assign pop = take & ~empty;

  // both outcomes of the count are ready before take
  assign count_kept = count + {2'd0, arriving};
  assign count_taken = empty ? count : count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= take ? count_taken : count_kept;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    redm_clock_gate u_gate (
      .clk      (clk),
      .enable   (arriving && (write_pointer == 2'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    command_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= arriving_command;
    end

    assign entry[i] = stored;
  end

  // head of the queue, or the pin register when the queue is empty
  assign head = empty ? arriving_command : entry[read_pointer];
  assign head_valid = arriving | ~empty;
  assign head_eos = head.eos;
  assign head_half = head.half;
  assign head_word = head.word;
  assign head_offset = head.offset;
  assign head_length = head.length;
  assign head_class = head.class_rule;
  assign head_pilot = head.pilot;
  assign head_skip = head.skip;
  assign head_lane_pilot = head.lane_pilot;
  assign head_lane_data = head.lane_data;

  // credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= take;
    end
  end

endmodule
