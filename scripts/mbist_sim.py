#!/usr/bin/env python3
"""MBIST through the TAP on the final netlists: a clean run, and a run with a stuck bit planted in one pong macro."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_bench  # noqa: E402

TEMPLATE = """`timescale 1ns/1ps

module mbist_tb;

{ports}

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam int POLLS = 40;

  logic [35:0] expected = '0;
  logic [63:0] captured;
  logic [37:0] status;
  bit running_seen = 1'b0;

  {clock}
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  // tms and tdi change after the falling edge, and tdo is sampled at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    #(2);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle through one scan and back, shifting LSB first
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  initial begin
    void'($value$plusargs("expect_fail=%h", expected));
    jtag_tms = 1'b1;
    repeat (8) @(posedge pclk);
    trst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    // Test-Logic-Reset, then Run-Test/Idle
    for (int i = 0; i < 6; i++) tap_step(i < 5, 1'b0, captured[0]);

    tap_scan(1'b1, 4, {{60'h0, IR_MBIST_CTRL}}, captured);
    tap_scan(1'b0, 1, 64'h1, captured);
    tap_scan(1'b1, 4, {{60'h0, IR_MBIST_STATUS}}, captured);
    status = '0;
    for (int poll = 0; poll < POLLS && !status[0]; poll++) begin
      tap_scan(1'b0, 38, 64'h0, captured);
      status = captured[37:0];
      running_seen |= status[1];
    end

    $display("MBIST STATUS done %b, running seen %b, fail bits %09h, expected %09h", status[0], running_seen,
             status[37:2], expected);
    if (status[0] === 1'b1 && running_seen && status[37:2] === expected) $display("MBIST PASS");
    else $display("MBIST FAIL");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="partition and top netlists")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", required=True, help="memory models")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--stuck-partition", type=int, default=2)
    parser.add_argument("--stuck-bank", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--clock-period", default="1.0", help="clk period in ns")
    args = parser.parse_args()

    try:
        clock = sim_bench.clock_driver("clk", sim_bench.clock_period_ps(args.clock_period))
    except ValueError as error:
        print("FAIL %s" % error)
        return 1

    for path in [args.cells] + args.model:
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    try:
        modules = sim_bench.read_modules(args.netlist)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    if "redm_top" not in modules or "redm_antenna" not in modules:
        print("FAIL the netlists must hold redm_top and redm_antenna")
        return 1

    # pong macros are 4 to 7 of a partition, and partition A owns fail bits 8A to 8A+7
    stuck = "u_antenna%d.u_bank_h1_b%d" % (args.stuck_partition, args.stuck_bank)
    stuck_bit = 8 * args.stuck_partition + 4 + args.stuck_bank
    runs = [("clean", 0, []), ("stuck", 1 << stuck_bit, ["+stuck_macro=" + stuck])]

    failed = False
    for name, expected, plusargs in runs:
        folder = os.path.join(args.folder, name)
        os.makedirs(folder, exist_ok=True)
        bench_path = os.path.join(folder, "mbist_tb.sv")
        open(bench_path, "w").write(TEMPLATE.format(ports=sim_bench.ports(modules["redm_top"]), clock=clock))
        command = " ".join([args.simulate] + plusargs + ["+expect_fail=%09x" % expected])
        log, code = sim_bench.run(command, folder, [args.cells] + args.model + args.netlist + [bench_path],
                                  "mbist.log", args.timeout)
        if log is None:
            print("FAIL %s run timed out after %d s" % (name, args.timeout))
            failed = True
            continue
        lines = [line for line in log.splitlines() if line.startswith("MBIST")]
        print("%s run%s: %s" % (name, " (%s, bit %d)" % (stuck, stuck_bit) if plusargs else "", "; ".join(lines)))
        if code != 0 or "MBIST PASS" not in log:
            print("FAIL %s run, see %s/mbist.log" % (name, folder))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
