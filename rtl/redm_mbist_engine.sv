module redm_mbist_engine #(
  parameter int DEPTH = 256
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  output logic       done,
  output logic       bist_mode,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_clear
);

  localparam logic [7:0] LAST_ADDRESS = 8'(DEPTH - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // done rises three cycles after the last fail bit settles in the wrappers,
  // so a fail bit may pass up to three more registers on its way to the sequencer
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic       run_q;
  logic       start;
  logic       active;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [2:0] drain;
  logic       two_operations;
  logic       descending;
  logic       write_operation;
  logic       data_value;
  logic       element_end;
  logic       next_descending;

  assign start = run & ~run_q;

  // march c- element decode
  always_comb begin
    two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    descending = (element == 3'd3) || (element == 3'd4);
    next_descending = (element == 3'd2) || (element == 3'd3);
    element_end = descending ? (address == 8'd0) : (address == LAST_ADDRESS);
    case (element)
      3'd0: write_operation = 1'b1;
      LAST_ELEMENT: write_operation = 1'b0;
      default: write_operation = second;
    endcase
    case (element)
      3'd1: data_value = second;
      3'd2: data_value = ~second;
      3'd3: data_value = second;
      3'd4: data_value = ~second;
      default: data_value = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      active <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      drain <= 3'd0;
      done <= 1'b0;
    end else begin
      run_q <= run;
      if (!run) begin
        active <= 1'b0;
        drain <= 3'd0;
        done <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        address <= 8'd0;
        drain <= 3'd0;
        done <= 1'b0;
      end else if (active) begin
        if (two_operations && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!element_end) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element == LAST_ELEMENT) begin
            active <= 1'b0;
            drain <= DRAIN_CYCLES;
          end else begin
            element <= element + 3'd1;
            address <= next_descending ? LAST_ADDRESS : 8'd0;
          end
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        done <= (drain == 3'd1);
      end
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= run;
      bist_ce <= active;
      bist_we <= active & write_operation;
      bist_compare <= active & ~write_operation;
      bist_clear <= start;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= data_value;
  end

endmodule
