module redm_list_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_enable,

  input  logic        entry_valid,
  input  logic        entry_eos,
  input  logic [12:0] entry_start,
  input  logic [12:0] entry_end,
  input  logic [11:0] entry_pilot,
  input  logic [11:0] entry_skip,
  output logic        entry_room,

  output logic        word_valid,
  output logic [31:0] word,
  input  logic        word_ready,

  output logic [8:0]  level,
  output logic        full,

  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam int unsigned ENTRY_FIFO_DEPTH = 4;
  localparam int unsigned WORD_FIFO_DEPTH = 4;
  localparam logic [11:0] ALL_POSITIONS = 12'hfff;

  // entry fifo between the merge and the ring writer
  logic [ENTRY_FIFO_DEPTH-1:0]       fifo_eos;
  logic [ENTRY_FIFO_DEPTH-1:0][12:0] fifo_start;
  logic [ENTRY_FIFO_DEPTH-1:0][12:0] fifo_end;
  logic [ENTRY_FIFO_DEPTH-1:0][11:0] fifo_pilot;
  logic [ENTRY_FIFO_DEPTH-1:0][11:0] fifo_skip;
  logic [1:0]  fifo_write_index;
  logic [1:0]  fifo_read_index;
  logic        fifo_pop;
  logic [2:0]  entry_level;

  logic        head_eos;
  logic [12:0] head_start;
  logic [12:0] head_end;
  logic [11:0] head_pilot;
  logic [11:0] head_skip;
  logic        head_pilot_interval;
  logic        head_skip_interval;
  logic        head_masked;
  logic        second_word;
  logic [31:0] write_word;

  // ring pointers
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        write;
  logic        read;

  // macro port registers
  logic [1:0]  port_ce;
  logic [1:0]  port_we;
  logic [1:0][7:0] port_addr;
  logic [31:0] port_wdata;
  logic [1:0][31:0] port_rdata;

  // read return and word fifo
  logic        read_q1;
  logic        read_memory_q1;
  logic        read_q2;
  logic        read_memory_q2;
  logic [WORD_FIFO_DEPTH-1:0][31:0] word_fifo;
  logic [1:0]  word_write_index;
  logic [1:0]  word_read_index;
  logic [2:0]  word_count;
  logic        word_pop;
  logic [2:0]  word_committed;

  // entry fifo
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      fifo_eos[fifo_write_index] <= entry_eos;
      fifo_start[fifo_write_index] <= entry_start;
      fifo_end[fifo_write_index] <= entry_end;
      fifo_pilot[fifo_write_index] <= entry_pilot;
      fifo_skip[fifo_write_index] <= entry_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_index <= 2'd0;
      fifo_read_index <= 2'd0;
      entry_level <= 3'd0;
    end else begin
      if (entry_valid) begin
        fifo_write_index <= fifo_write_index + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_index <= fifo_read_index + 2'd1;
      end
      entry_level <= entry_level + {2'd0, entry_valid} - {2'd0, fifo_pop};
    end
  end

  // the merge registers its entries once before they reach this fifo, so the
  // entry in that register is counted as well
  assign entry_room = (entry_level + {2'd0, entry_valid}) < 3'(ENTRY_FIFO_DEPTH);

  // ring writer, a masked run takes two words
  assign head_eos = fifo_eos[fifo_read_index];
  assign head_start = fifo_start[fifo_read_index];
  assign head_end = fifo_end[fifo_read_index];
  assign head_pilot = fifo_pilot[fifo_read_index];
  assign head_skip = fifo_skip[fifo_read_index];
  assign head_pilot_interval = (head_pilot == ALL_POSITIONS) && (head_skip == 12'd0);
  assign head_skip_interval = head_skip == ALL_POSITIONS;
  assign head_masked = !head_eos && !head_pilot_interval && !head_skip_interval;

  always_comb begin
    if (second_word) begin
      write_word = {8'd0, head_pilot, head_skip};
    end else if (head_eos) begin
      write_word = {2'b11, 26'd0, head_start[3:0]};
    end else if (head_skip_interval) begin
      write_word = {2'b00, 4'd0, head_start, head_end};
    end else if (head_pilot_interval) begin
      write_word = {2'b01, 4'd0, head_start, head_end};
    end else begin
      write_word = {2'b10, 4'd0, head_start, head_end};
    end
  end

  // the reader wins when both want the same macro
  assign read = run_enable && (level != 9'd0) && ((word_count + word_committed) < 3'(WORD_FIFO_DEPTH));
  assign write = run_enable && (entry_level != 3'd0) && !full && !(read && (read_pointer[0] == write_pointer[0]));
  assign fifo_pop = write && (second_word || !head_masked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      level <= 9'd0;
    end else begin
      if (write) begin
        second_word <= !second_word && head_masked;
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      level <= level + {8'd0, write} - {8'd0, read};
    end
  end

  // one word is always left free, so the level fits in nine bits
  assign full = level == 9'h1ff;

  // word a lives in memory a mod 2 at address a / 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 2'b00;
      port_we <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        port_ce[m] <= (read && (read_pointer[0] == 1'(m))) || (write && (write_pointer[0] == 1'(m)));
        port_we[m] <= write && (write_pointer[0] == 1'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      port_addr[m] <= (read && (read_pointer[0] == 1'(m))) ? read_pointer[8:1] : write_pointer[8:1];
    end
    port_wdata <= write_word;
  end

  redm_sram_256x32 u_ring_mem0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[0]),
    .we          (port_we[0]),
    .addr        (port_addr[0]),
    .wdata       (port_wdata),
    .rdata       (port_rdata[0]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  redm_sram_256x32 u_ring_mem1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[1]),
    .we          (port_we[1]),
    .addr        (port_addr[1]),
    .wdata       (port_wdata),
    .rdata       (port_rdata[1]),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= read;
      read_q2 <= read_q1;
    end
  end

  always_ff @(posedge clk) begin
    read_memory_q1 <= read_pointer[0];
    read_memory_q2 <= read_memory_q1;
  end

  assign word_committed = {2'd0, read_q1} + {2'd0, read_q2};

  // word fifo towards the issuer
  assign word_pop = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (read_q2) begin
      word_fifo[word_write_index] <= port_rdata[read_memory_q2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write_index <= 2'd0;
      word_read_index <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (read_q2) begin
        word_write_index <= word_write_index + 2'd1;
      end
      if (word_pop) begin
        word_read_index <= word_read_index + 2'd1;
      end
      word_count <= word_count + {2'd0, read_q2} - {2'd0, word_pop};
    end
  end

  assign word_valid = word_count != 3'd0;
  assign word = word_fifo[word_read_index];

endmodule
