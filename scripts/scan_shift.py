#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist, capture once, unload and compare."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_bench  # noqa: E402

PERIOD_NS = 10


def bench(module, chains):
    longest = max(sum(1 for e in chain["elements"] if e[0] == "flop") for chain in chains)
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", sim_bench.ports(module), ""]
    lines += [
        "  localparam int CHAINS = %d;" % count,
        "  localparam int LONGEST = %d;" % longest,
        "  localparam int FLUSH = 2 * LONGEST;",
        "  int lengths [CHAINS];",
        "  bit parity [CHAINS];",
        "  bit inverted [CHAINS][LONGEST];",
        "  logic expected [CHAINS][LONGEST];",
        "  logic data [CHAINS][LONGEST];",
        "  logic held [CHAINS][LONGEST];",
        "  bit history [CHAINS][FLUSH];",
        "  logic [31:0] random_state = 32'h1234_5679;",
        "  int flushed = 0;",
        "  int compared = 0;",
        "  int unknown = 0;",
        "  int clocked = 0;",
        "  int mismatches = 0;",
        "",
        "  always #%g clk = ~clk;" % (PERIOD_NS / 2),
    ]
    if "pclk" in module.ports:
        lines.append("  always @(clk) pclk = clk;")
    lines += ["", "  task automatic chain_data();"]
    for index, chain in enumerate(chains):
        flops = [e for e in chain["elements"] if e[0] == "flop"]
        lines.append("    lengths[%d] = %d;" % (index, len(flops)))
        lines.append("    parity[%d] = %d;" % (index, chain["inverted"]))
        for position, flop in enumerate(flops):
            if flop[2]:
                lines.append("    inverted[%d][%d] = 1;" % (index, position))
    # A flop behind a clock gate that is off in capture keeps its value, so the
    # expected value is D only where the flop's own clock pin rose.
    before = ["  task automatic sample_before();"]
    after = ["  task automatic sample_after();"]
    for index, chain in enumerate(chains):
        flops = [e for e in chain["elements"] if e[0] == "flop"]
        for position, flop in enumerate(flops):
            path = "dut." + ".".join(sim_bench.escaped(part) for part in flop[1])
            before.append("    data[%d][%d] = %s.D;" % (index, position, path))
            before.append("    held[%d][%d] = ~%s.QN;" % (index, position, path))
            after.append("    expected[%d][%d] = %s.CLK === 1'b1 ? data[%d][%d] : held[%d][%d];"
                         % (index, position, path, index, position, index, position))
            after.append("    clocked += %s.CLK === 1'b1;" % path)
    lines += ["  endtask", ""] + before + ["  endtask", ""] + after + ["  endtask", ""]
    resets = "    presetn = 1'b1;\n" if "presetn" in module.ports else ""
    lines += TEMPLATE.replace("    other_resets();\n", resets).splitlines()
    return "\n".join(lines) + "\n"


TEMPLATE = """
  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  initial begin
    chain_data();
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    other_resets();

    // load every chain twice over, checking its output once it is full
    scan_en = 1'b1;
    for (int t = 0; t < FLUSH; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        history[i][t] = random_bit();
        scan_in[i] = history[i][t];
      end
      #(4);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= lengths[i]) begin
          flushed++;
          if (scan_out[i] !== (history[i][t - lengths[i]] ^ parity[i])) begin
            mismatches++;
            if (mismatches <= 10) $display("FAIL chain %0d: shift bit %0d out %b, expected %b", i, t, scan_out[i],
                                           history[i][t - lengths[i]] ^ parity[i]);
          end
        end
      end
    end

    // one capture edge with scan_en low
    @(negedge clk);
    scan_en = 1'b0;
    #(4);
    sample_before();
    @(posedge clk);
    #(1);
    sample_after();
    @(negedge clk);
    scan_en = 1'b1;

    // unload, the flop nearest scan_out first
    for (int k = 0; k < LONGEST; k++) begin
      #(4);
      for (int i = 0; i < CHAINS; i++) begin
        if (k < lengths[i]) begin
          int position;
          logic wanted;
          position = lengths[i] - 1 - k;
          wanted = expected[i][position] ^ inverted[i][position] ^ parity[i];
          compared++;
          if (wanted === 1'bx) unknown++;
          if (scan_out[i] !== wanted) begin
            mismatches++;
            if (mismatches <= 10) $display("FAIL chain %0d: captured bit of flop %0d out %b, expected %b", i, position,
                                           scan_out[i], wanted);
          end
        end
      end
      @(negedge clk);
    end

    $display("SCAN SHIFT chains %0d, shift bits %0d, unloaded bits %0d (%0d captured from D, %0d unknown), mismatches %0d",
             CHAINS, flushed, compared, clocked, unknown, mismatches);
    if (mismatches == 0 && flushed > 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end
endmodule"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the scan check")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the partition first")
    parser.add_argument("--cells", required=True, help="simulation models of the cells")
    parser.add_argument("--model", action="append", default=[], help="memory models")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run in the folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.chains, args.cells] + args.model:
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    chains = json.load(open(args.chains))
    if not chains.get("complete") or not chains.get("chains"):
        print("FAIL the scan check did not trace every chain of %s" % chains.get("top"))
        return 1
    try:
        modules = sim_bench.read_modules(args.netlist)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    module = modules[chains["top"]]

    os.makedirs(args.folder, exist_ok=True)
    text = bench(module, chains["chains"])
    bench_path = os.path.join(args.folder, "scan_shift_tb.sv")
    open(bench_path, "w").write(text)

    log, code = sim_bench.run(args.simulate, args.folder, [args.cells] + args.model + args.netlist + [bench_path],
                              "scan_shift.log", args.timeout)
    if log is None:
        print("FAIL simulation timed out after %d s" % args.timeout)
        return 1
    summary = [line for line in log.splitlines() if line.startswith(("SCAN SHIFT", "FAIL"))]
    print("\n".join(summary[-12:]) or log[-2000:])
    if code != 0 or "SCAN SHIFT PASS" not in log:
        print("FAIL scan shift simulation of %s (exit %s), see %s/scan_shift.log" % (chains["top"], code, args.folder))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
