module redm_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        test_mode,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  localparam logic [31:0] ID_VALUE = 32'h5245_444D;

  // core handshake state, gray coded so that either bit can be synchronized
  localparam logic [1:0] CORE_DRAIN = 2'b00;
  localparam logic [1:0] CORE_IDLE = 2'b01;
  localparam logic [1:0] CORE_BUSY = 2'b11;
  localparam logic [1:0] CORE_ACKED = 2'b10;

  logic        request;
  logic        waiting;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ready;
  logic [1:0]  core_state_seen;
  logic        access_phase;
  logic        id_access;
  logic        request_sync;
  logic [1:0]  core_state;
  logic [31:0] response_rdata;
  logic        response_err;

  // core reset seen from pclk, taken from the pin. its release after two pclk
  // edges comes later than the core's own after two clk edges, because clk is
  // the faster clock in every mode that does not bypass the synchronizers.
  redm_reset_sync u_core_ready (
    .clk      (pclk),
    .rst_n_in (rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(core_ready)
  );

  // a reset value of CORE_DRAIN keeps the pclk side waiting until the core is idle
  redm_sync u_state0_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_state[0]),
    .q    (core_state_seen[0])
  );

  redm_sync u_state1_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_state[1]),
    .q    (core_state_seen[1])
  );

  assign access_phase = psel & penable;
  assign id_access = (paddr == 12'h000);

  // apb side
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (waiting) begin
      if (!core_ready) begin
        request <= 1'b0;
        waiting <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (core_state_seen == CORE_ACKED) begin
        request <= 1'b0;
        waiting <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_err;
        prdata <= response_rdata;
      end
    end else if (access_phase) begin
      if (id_access) begin
        pready <= 1'b1;
        prdata <= pwrite ? 32'd0 : ID_VALUE;
      end else if (!core_ready) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (core_state_seen == CORE_IDLE) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!waiting && !pready) begin
      hold_write <= pwrite;
      hold_addr <= paddr;
      hold_wdata <= pwdata;
    end
  end

  // the request synchronizer has no reset, so that a request still standing
  // when the core leaves reset is seen and drained instead of served
  redm_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  // core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_DRAIN;
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_DRAIN: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_BUSY;
            reg_req <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (reg_ack) begin
            core_state <= CORE_ACKED;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_DRAIN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_sync) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) && reg_ack) begin
      response_rdata <= reg_rdata;
      response_err <= reg_err;
    end
  end

endmodule
