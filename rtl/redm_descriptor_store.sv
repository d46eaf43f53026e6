module redm_descriptor_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mbist_active,
  input  logic            memory,

  input  logic [7:0]      generator_request,
  input  logic [7:0][3:0] generator_word,
  output logic [7:0]      generator_grant,

  input  logic            register_request,
  input  logic            register_write,
  input  logic            register_memory,
  input  logic [6:0]      register_word,
  input  logic [63:0]     register_wdata,
  output logic            register_grant,

  output logic [8:0]      read_valid,
  output logic [63:0]     read_data,

  input  logic            bist_mode,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_compare,
  input  logic            bist_clear,
  output logic [1:0]      bist_fail
);

  localparam int unsigned REQUESTERS = 9;

  logic [8:0]  request;
  logic [8:0]  masked_request;
  logic [8:0]  priority_mask;
  logic [8:0]  grant;
  logic [3:0]  grant_index;
  logic        grant_any;

  logic [2:0]  generator_index;
  logic        select_memory;
  logic        select_write;
  logic [6:0]  select_address;

  // registered access, drives the macros
  logic        access_valid;
  logic        access_memory;
  logic        access_write;
  logic [6:0]  access_address;
  logic [63:0] access_wdata;
  logic [3:0]  access_tag;

  // read data return
  logic        return_valid;
  logic        return_memory;
  logic [3:0]  return_tag;

  logic [63:0] memory0_rdata;
  logic [63:0] memory1_rdata;

  assign request = mbist_active ? 9'd0 : {register_request, generator_request};

  // round robin, the ports above the last grant come first
  assign masked_request = request & priority_mask;
  assign grant_any = |request;
  assign grant = (|masked_request) ? (masked_request & (~masked_request + 9'd1)) : (request & (~request + 9'd1));

  always_comb begin
    grant_index = 4'd0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        grant_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 9'h1ff;
    end else if (grant_any) begin
      priority_mask <= ~(grant | (grant - 9'd1));
    end
  end

  assign generator_grant = grant[7:0];
  assign register_grant = grant[8];

  // generator g owns words 16g to 16g+15
  assign generator_index = grant_index[2:0];
  assign select_memory = grant[8] ? register_memory : memory;
  assign select_write = grant[8] && register_write;
  assign select_address = grant[8] ? register_word : {generator_index, generator_word[generator_index]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      access_valid <= grant_any;
      return_valid <= access_valid && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    access_memory <= select_memory;
    access_write <= select_write;
    access_address <= select_address;
    access_tag <= grant_index;
    return_memory <= access_memory;
    return_tag <= access_tag;
  end

  always_ff @(posedge clk) begin
    if (grant[8]) begin
      access_wdata <= register_wdata;
    end
  end

  redm_sram_128x64 u_desc_mem0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (access_valid && !access_memory),
    .we          (access_write),
    .addr        (access_address),
    .wdata       (access_wdata),
    .rdata       (memory0_rdata),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  redm_sram_128x64 u_desc_mem1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (access_valid && access_memory),
    .we          (access_write),
    .addr        (access_address),
    .wdata       (access_wdata),
    .rdata       (memory1_rdata),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_compare(bist_compare),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // macro output is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 9'd0;
    end else begin
      read_valid <= 9'd0;
      if (return_valid) begin
        read_valid[return_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      read_data <= return_memory ? memory1_rdata : memory0_rdata;
    end
  end

endmodule
