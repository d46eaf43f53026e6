module redm_output_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         space,

  input  logic         beat_valid,
  input  logic [3:0]   beat_keep,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [3:0]   out_keep,
  output logic         out_last,
  output logic [127:0] out_data
);

  // the output register is one of the DEPTH entries
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(STORE - 1);

  typedef struct packed {
    logic [3:0]   keep;
    logic         last;
    logic [127:0] data;
  } beat_t;

  logic [COUNT_WIDTH-1:0]   free;
  logic [COUNT_WIDTH-1:0]   free_more;
  logic [COUNT_WIDTH-1:0]   free_less;
  logic [COUNT_WIDTH-1:0]   stored_held;
  logic [COUNT_WIDTH-1:0]   stored_moved;
  logic                     departing;

  beat_t                    incoming;
  beat_t                    entry [STORE];
  logic [STORE-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic                     store_empty;
  logic                     out_load;
  logic                     out_fill;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  beat_t                    stored_head;
  beat_t                    next_out;
  logic                     out_clk;

  // free entries, reserved by the sequencer and returned as beats leave
  // reserve and ready both come late, so they only select between counts
  // formed beforehand
  assign departing = out_valid & out_ready;
  assign free_more = free + COUNT_WIDTH'(1);
  assign free_less = free - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= COUNT_WIDTH'(DEPTH);
      space <= 1'b1;
    end else begin
      case ({departing, reserve})
        2'b10: begin
          free <= free_more;
          space <= 1'b1;
        end
        2'b01: begin
          free <= free_less;
          space <= free > COUNT_WIDTH'(1);
        end
        default: begin
          space <= free != '0;
        end
      endcase
    end
  end

  // storage behind the output register
  // an incoming beat is always written at the write pointer, and the pointer
  // only moves when the beat did not go straight to the output register, so
  // the entry enables do not wait for ready
  assign incoming = '{keep: beat_keep, last: beat_last, data: beat_data};
  assign store_empty = stored == '0;
  assign out_load = ~out_valid | out_ready;
  assign out_fill = out_load & (beat_valid | ~store_empty);
  assign bypass = beat_valid & store_empty & out_load;
  assign push = beat_valid & ~bypass;
  assign pop = out_load & ~store_empty;

  // stored count for either value of the late output load
  assign stored_held = stored + COUNT_WIDTH'(beat_valid);
  assign stored_moved = store_empty ? stored : stored_held - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      stored <= out_load ? stored_moved : stored_held;
    end
  end

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    redm_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid && (write_pointer == POINTER_WIDTH'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    beat_t held;

    always_ff @(posedge entry_clk[i]) begin
      held <= incoming;
    end

    assign entry[i] = held;
  end

  // output register, loaded straight from ready
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        stored_head = entry[i];
      end
    end
  end

  assign next_out = store_empty ? incoming : stored_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_keep <= 4'd0;
      out_last <= 1'b0;
    end else if (out_load) begin
      out_valid <= beat_valid | ~store_empty;
      if (out_fill) begin
        out_keep <= next_out.keep;
        out_last <= next_out.last;
      end
    end
  end

  redm_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_fill),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= next_out.data;
  end

endmodule
