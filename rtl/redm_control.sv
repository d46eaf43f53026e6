module redm_control (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        mbist_active,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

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
  input  logic [7:0]  half_full
);

  logic             enable;
  logic             run_enable;
  logic [8:0]       num_rb;
  logic [1:0]       desc_ready;
  logic [1:0]       desc_ready_clear;
  logic             merge_waiting;
  logic             ring_full;
  logic [8:0]       ring_level;
  logic             symbol_issued;

  logic             desc_request;
  logic             desc_write;
  logic             desc_memory;
  logic [6:0]       desc_word;
  logic [63:0]      desc_wdata;
  logic             desc_grant;
  logic [8:0]       read_valid;
  logic [63:0]      read_data;

  logic             generator_start;
  logic [3:0]       symbol;
  logic             memory;
  logic [7:0]       generator_request;
  logic [7:0][3:0]  generator_word;
  logic [7:0]       generator_grant;

  logic [7:0]       head_valid;
  logic [7:0]       head_done;
  logic [7:0][12:0] head_start;
  logic [7:0][12:0] head_end;
  logic [7:0][11:0] head_pilot;
  logic [7:0][11:0] head_skip;
  logic [7:0]       winner;
  logic [12:0]      winner_start;
  logic [12:0]      winner_end;
  logic [11:0]      winner_pilot;
  logic [11:0]      winner_skip;
  logic [7:0]       pop;
  logic [7:0]       trim;
  logic [7:0]       swap;
  logic [12:0]      run_end;
  logic [11:0]      run_pilot;
  logic [11:0]      run_skip;

  logic             entry_room;
  logic             emit_valid;
  logic             emit_eos;
  logic [12:0]      emit_start;
  logic [12:0]      emit_end;
  logic [11:0]      emit_pilot;
  logic [11:0]      emit_skip;

  logic             word_valid;
  logic [31:0]      word;
  logic             word_ready;

  assign run_enable = enable && !mbist_active;

  redm_core_registers u_core_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .mbist_active    (mbist_active),
    .enable          (enable),
    .num_rb          (num_rb),
    .desc_ready      (desc_ready),
    .desc_ready_clear(desc_ready_clear),
    .merge_waiting   (merge_waiting),
    .ring_full       (ring_full),
    .ring_level      (ring_level),
    .symbol_issued   (symbol_issued),
    .desc_request    (desc_request),
    .desc_write      (desc_write),
    .desc_memory     (desc_memory),
    .desc_word       (desc_word),
    .desc_wdata      (desc_wdata),
    .desc_grant      (desc_grant),
    .desc_read_valid (read_valid[8]),
    .desc_read_data  (read_data)
  );

  redm_descriptor_store u_descriptor_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_active     (mbist_active),
    .memory           (memory),
    .generator_request(generator_request),
    .generator_word   (generator_word),
    .generator_grant  (generator_grant),
    .register_request (desc_request),
    .register_write   (desc_write),
    .register_memory  (desc_memory),
    .register_word    (desc_word),
    .register_wdata   (desc_wdata),
    .register_grant   (desc_grant),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .bist_mode        (bist_mode),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1:0])
  );

  for (genvar g = 0; g < 8; g++) begin : generator
    redm_interval_generator u_interval_generator (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (generator_start),
      .symbol      (symbol),
      .read_request(generator_request[g]),
      .read_word   (generator_word[g]),
      .read_grant  (generator_grant[g]),
      .read_valid  (read_valid[g]),
      .read_data   (read_data),
      .head_valid  (head_valid[g]),
      .head_done   (head_done[g]),
      .head_start  (head_start[g]),
      .head_end    (head_end[g]),
      .head_pilot  (head_pilot[g]),
      .head_skip   (head_skip[g]),
      .pop         (pop[g]),
      .trim        (trim[g]),
      .swap        (swap[g]),
      .run_end     (run_end),
      .run_pilot   (run_pilot),
      .run_skip    (run_skip)
    );
  end

  redm_comparator_tree u_comparator_tree (
    .head_valid  (head_valid),
    .head_start  (head_start),
    .head_end    (head_end),
    .head_pilot  (head_pilot),
    .head_skip   (head_skip),
    .winner      (winner),
    .winner_start(winner_start),
    .winner_end  (winner_end),
    .winner_pilot(winner_pilot),
    .winner_skip (winner_skip)
  );

  redm_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .run_enable      (run_enable),
    .desc_ready      (desc_ready),
    .desc_ready_clear(desc_ready_clear),
    .waiting         (merge_waiting),
    .generator_start (generator_start),
    .symbol          (symbol),
    .memory          (memory),
    .head_valid      (head_valid),
    .head_done       (head_done),
    .head_start      (head_start),
    .head_end        (head_end),
    .head_pilot      (head_pilot),
    .head_skip       (head_skip),
    .winner          (winner),
    .winner_start    (winner_start),
    .winner_end      (winner_end),
    .winner_pilot    (winner_pilot),
    .winner_skip     (winner_skip),
    .pop             (pop),
    .trim            (trim),
    .swap            (swap),
    .run_end         (run_end),
    .run_pilot       (run_pilot),
    .run_skip        (run_skip),
    .entry_room      (entry_room),
    .emit_valid      (emit_valid),
    .emit_eos        (emit_eos),
    .emit_start      (emit_start),
    .emit_end        (emit_end),
    .emit_pilot      (emit_pilot),
    .emit_skip       (emit_skip)
  );

  redm_list_ring u_list_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_enable  (run_enable),
    .entry_valid (emit_valid),
    .entry_eos   (emit_eos),
    .entry_start (emit_start),
    .entry_end   (emit_end),
    .entry_pilot (emit_pilot),
    .entry_skip  (emit_skip),
    .entry_room  (entry_room),
    .word_valid  (word_valid),
    .word        (word),
    .word_ready  (word_ready),
    .level       (ring_level),
    .full        (ring_full),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3:2])
  );

  redm_burst_issuer u_burst_issuer (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_enable    (run_enable),
    .num_rb        (num_rb),
    .word_valid    (word_valid),
    .word          (word),
    .word_ready    (word_ready),
    .cmd_valid     (cmd_valid),
    .cmd_eos       (cmd_eos),
    .cmd_half      (cmd_half),
    .cmd_first     (cmd_first),
    .cmd_length    (cmd_length),
    .cmd_class     (cmd_class),
    .cmd_phase     (cmd_phase),
    .cmd_pilot_mask(cmd_pilot_mask),
    .cmd_skip_mask (cmd_skip_mask),
    .cmd_credit    (cmd_credit),
    .half_full     (half_full),
    .symbol_issued (symbol_issued)
  );

endmodule
