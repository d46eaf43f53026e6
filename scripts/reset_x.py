#!/usr/bin/env python3
"""Four-state simulation from power-up: no control output may be unknown once the resets have been released."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_bench  # noqa: E402

CONTROL = re.compile(r"^(fft_ready|(pilot|data)_(valid|last|keep)|cmd_credit|half_full|bist_done|bist_fail"
                     r"|apb_pready|apb_pslverr|jtag_tdo)$")
# The settle and check windows are kept in ns at any clk period, since the apb
# and jtag outputs move on pclk and tck, whose periods stay as they are.
SETTLE_NS = 40
CHECK_NS = 400

TEMPLATE = """
  int unknown = 0;
  int checked = 0;

  {clock}
  {clocks}
  task automatic check(string name, logic [1023:0] value, int width);
    checked++;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        unknown++;
        if (unknown <= 20) $display("FAIL %0s[%0d] is %b at %0.1f ns", name, i, value[i], $realtime);
      end
    end
  endtask

  initial begin
    repeat (20) @(posedge clk);
{release}
    repeat ({settle}) @(posedge clk);
    repeat ({cycles}) begin
      @(negedge clk);
{checks}
    end
    $display("RESET X outputs %0d, samples %0d, unknown bits %0d", {outputs}, checked, unknown);
    if (unknown == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end
endmodule
"""


def cycles(window_ns, period_ps):
    return -(-window_ns * 1000 // period_ps)


def bench(module, period_ps):
    outputs = [name for name, direction in module.ports.items() if direction == "output" and CONTROL.match(name)]
    clocks = []
    if "pclk" in module.ports:
        clocks.append("always #5 pclk = ~pclk;")
    if "tck" in module.ports:
        clocks.append("always #20 tck = ~tck;")
    release = []
    for name in ("trst_n", "presetn", "rst_n"):
        if name in module.ports:
            release.append("    %s = 1'b1;" % name)
    checks = []
    for name in outputs:
        width = len(module.port_bits(name))
        checks.append('      check("%s", %s, %d);' % (name, name, width))
    text = TEMPLATE.format(clock=sim_bench.clock_driver("clk", period_ps), clocks="\n  ".join(clocks),
                           release="\n".join(release), settle=cycles(SETTLE_NS, period_ps),
                           cycles=cycles(CHECK_NS, period_ps), checks="\n".join(checks), outputs=len(outputs))
    header = "`timescale 1ns/1ps\n\nmodule reset_x_tb;\n\n" + sim_bench.ports(module) + "\n"
    return header + text, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to simulate")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--clock-period", default="1.0", help="clk period in ns")
    args = parser.parse_args()

    try:
        period_ps = sim_bench.clock_period_ps(args.clock_period)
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
    if args.top not in modules:
        print("FAIL no module %s in the netlists" % args.top)
        return 1

    os.makedirs(args.folder, exist_ok=True)
    text, outputs = bench(modules[args.top], period_ps)
    if not outputs:
        print("FAIL %s has no control outputs" % args.top)
        return 1
    bench_path = os.path.join(args.folder, "reset_x_tb.sv")
    open(bench_path, "w").write(text)

    log, code = sim_bench.run(args.simulate, args.folder, [args.cells] + args.model + args.netlist + [bench_path],
                              "reset_x.log", args.timeout)
    if log is None:
        print("FAIL simulation timed out after %d s" % args.timeout)
        return 1
    summary = [line for line in log.splitlines() if line.startswith(("RESET X", "FAIL"))]
    print("%s: %s" % (args.top, ", ".join(outputs)))
    print("\n".join(summary[-24:]) or log[-2000:])
    if code != 0 or "RESET X PASS" not in log:
        print("FAIL four-state reset simulation of %s (exit %s), see %s/reset_x.log" % (args.top, code, args.folder))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
