module redm_core_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        mbist_active,
  output logic        enable,
  output logic [8:0]  num_rb,
  output logic [1:0]  desc_ready,
  input  logic [1:0]  desc_ready_clear,
  input  logic        merge_waiting,
  input  logic        ring_full,
  input  logic [8:0]  ring_level,
  input  logic        symbol_issued,

  output logic        desc_request,
  output logic        desc_write,
  output logic        desc_memory,
  output logic [6:0]  desc_word,
  output logic [63:0] desc_wdata,
  input  logic        desc_grant,
  input  logic        desc_read_valid,
  input  logic [63:0] desc_read_data
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_NUM_RB = 10'h002;
  localparam logic [9:0] ADDRESS_DESC_READY = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_SYMBOLS_DONE = 10'h005;
  localparam logic [8:0] NUM_RB_RESET = 9'd273;

  typedef enum logic [1:0] {
    IDLE,
    GRANT,
    READ
  } access_state_t;

  access_state_t state;

  logic [9:0]  word_address;
  logic        window;
  logic        window_memory;
  logic        window_high;
  logic        window_error;
  logic        core_register;
  logic [31:0] register_value;
  logic [31:0] low_half;
  logic        read_high;
  logic [31:0] symbols_done;
  logic [1:0]  ready_set;

  assign word_address = reg_addr[11:2];

  // descriptor window at 0x800: bit 10 selects the memory, bits 9:3 the word
  // and bit 2 the half
  assign window = reg_addr[11];
  assign window_memory = reg_addr[10];
  assign window_high = reg_addr[2];
  assign window_error = mbist_active || (reg_write && desc_ready[window_memory]);

  assign core_register = (word_address >= ADDRESS_CTRL) && (word_address <= ADDRESS_SYMBOLS_DONE);

  always_comb begin
    case (word_address)
      ADDRESS_CTRL: begin
        register_value = {31'd0, enable};
      end
      ADDRESS_NUM_RB: begin
        register_value = {23'd0, num_rb};
      end
      ADDRESS_DESC_READY: begin
        register_value = {30'd0, desc_ready};
      end
      ADDRESS_STATUS: begin
        register_value = {7'd0, ring_level, 13'd0, ring_full, merge_waiting, mbist_active};
      end
      ADDRESS_SYMBOLS_DONE: begin
        register_value = symbols_done;
      end
      default: begin
        register_value = 32'd0;
      end
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
      desc_request <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            reg_rdata <= 32'd0;
            reg_err <= 1'b0;
            if (window) begin
              if (window_error) begin
                reg_ack <= 1'b1;
                reg_err <= 1'b1;
              end else if (reg_write && !window_high) begin
                reg_ack <= 1'b1;
              end else begin
                desc_request <= 1'b1;
                state <= GRANT;
              end
            end else if (core_register) begin
              reg_ack <= 1'b1;
              reg_rdata <= reg_write ? 32'd0 : register_value;
            end else begin
              reg_ack <= 1'b1;
              reg_err <= 1'b1;
            end
          end
        end
        GRANT: begin
          if (desc_grant) begin
            desc_request <= 1'b0;
            if (desc_write) begin
              reg_ack <= 1'b1;
              state <= IDLE;
            end else begin
              state <= READ;
            end
          end
        end
        default: begin
          if (desc_read_valid) begin
            reg_ack <= 1'b1;
            reg_rdata <= read_high ? desc_read_data[63:32] : desc_read_data[31:0];
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && reg_req && window) begin
      desc_write <= reg_write;
      desc_memory <= window_memory;
      desc_word <= reg_addr[9:3];
      desc_wdata <= {reg_wdata, low_half};
      read_high <= window_high;
    end
  end

  // low half of a descriptor word waits here for its high half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_half <= 32'd0;
    end else if ((state == IDLE) && reg_req && window && reg_write && !window_high && !window_error) begin
      low_half <= reg_wdata;
    end
  end

  // configuration
  assign ready_set = ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_DESC_READY)) ? reg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      num_rb <= NUM_RB_RESET;
      desc_ready <= 2'b00;
    end else begin
      if ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_CTRL)) begin
        enable <= reg_wdata[0];
      end
      if ((state == IDLE) && reg_req && reg_write && !window && (word_address == ADDRESS_NUM_RB)) begin
        num_rb <= reg_wdata[8:0];
      end
      // the hardware clear wins over a write of 1 in the same cycle
      desc_ready <= (desc_ready | ready_set) & ~desc_ready_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_done <= 32'd0;
    end else if (symbol_issued) begin
      symbols_done <= symbols_done + 32'd1;
    end
  end

endmodule
