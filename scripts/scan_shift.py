#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist, capture once, unload and compare."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_bench  # noqa: E402

STATE_CYCLES = 16


def flops_of(definition):
    """Flops of each defined chain in scan order, as (hierarchy, inverted), with its stated length and parity."""
    chains = []
    for chain in definition["chains"]:
        flops = [(element["instance"].split("/"), bool(element["inverted"]))
                 for element in chain["elements"] if element["kind"] == "flop"]
        chains.append({"length": int(chain["length"]), "inverted": bool(chain["output_inverted"]), "flops": flops})
    return chains


def bench(module, definition, period_ns):
    chains = flops_of(definition)
    constants = definition["shift"]["constants"]
    longest = max(chain["length"] for chain in chains)
    size = max([longest] + [len(chain["flops"]) for chain in chains])
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", sim_bench.ports(module), ""]
    lines += [
        "  localparam int CHAINS = %d;" % count,
        "  localparam int LONGEST = %d;" % longest,
        "  localparam int SIZE = %d;" % size,
        "  localparam int FLUSH = 2 * LONGEST;",
        "  localparam int STATE_CYCLES = %d;" % STATE_CYCLES,
        "  localparam realtime STROBE = %g;" % (0.4 * period_ns),
        "  localparam realtime SETTLE = %g;" % (0.1 * period_ns),
        "  localparam bit SHIFT_ENABLE = %d;" % constants["scan_en"],
        "  int lengths [CHAINS];",
        "  bit parity [CHAINS];",
        "  bit inverted [CHAINS][SIZE];",
        "  logic expected [CHAINS][SIZE];",
        "  logic data [CHAINS][SIZE];",
        "  logic held [CHAINS][SIZE];",
        "  bit history [CHAINS][FLUSH];",
        "  logic [31:0] random_state = 32'h1234_5679;",
        "  int newest;",
        "  int flushed = 0;",
        "  int loaded = 0;",
        "  int compared = 0;",
        "  int unknown = 0;",
        "  int clocked = 0;",
        "  int mismatches = 0;",
        "",
        "  always #%g clk = ~clk;" % (period_ns / 2),
    ]
    for clock in definition["shift"]["clocks"]:
        if clock["port"] != "clk":
            lines.append("  always @(clk) %s = clk;" % clock["port"])
    lines += ["", "  task automatic shift_state();"]
    lines += ["    %s = 1'b%d;" % (port, value) for port, value in constants.items() if port != "scan_en"]
    lines += ["  endtask", "", "  task automatic chain_data();"]
    for index, chain in enumerate(chains):
        lines.append("    lengths[%d] = %d;" % (index, chain["length"]))
        lines.append("    parity[%d] = %d;" % (index, chain["inverted"]))
        for position, (_, flop_inverted) in enumerate(chain["flops"]):
            if flop_inverted:
                lines.append("    inverted[%d][%d] = 1;" % (index, position))
    # A flop behind a clock gate that is off in capture keeps its value, so the
    # expected value is D only where the flop's own clock pin rose.
    state = ["  task automatic check_state();"]
    before = ["  task automatic sample_before();"]
    after = ["  task automatic sample_after();"]
    for index, chain in enumerate(chains):
        for position, (hierarchy, _) in enumerate(chain["flops"]):
            path = "dut." + ".".join(sim_bench.escaped(part) for part in hierarchy)
            state.append("    compare_state(%d, %d, ~%s.QN);" % (index, position, path))
            before.append("    data[%d][%d] = %s.D;" % (index, position, path))
            before.append("    held[%d][%d] = ~%s.QN;" % (index, position, path))
            after.append("    expected[%d][%d] = %s.CLK === 1'b1 ? data[%d][%d] : held[%d][%d];"
                         % (index, position, path, index, position, index, position))
            after.append("    clocked += %s.CLK === 1'b1;" % path)
    lines += ["  endtask", ""] + state + ["  endtask", ""] + before + ["  endtask", ""] + after + ["  endtask", ""]
    resets = "    presetn = 1'b1;\n" if "presetn" in module.ports else ""
    lines += TEMPLATE.replace("    other_resets();\n", resets).splitlines()
    return "\n".join(lines) + "\n"


def shift_setup(module, definition):
    """Shift period in ns from the definition, or a reason why this bench cannot run it."""
    for chain in definition["chains"]:
        for element in chain["elements"]:
            wanted = "rise" if element["kind"] == "flop" else "low"
            if element["active"] != wanted:
                return None, "%s is active at %s, and the bench shifts rising-edge flops and low-transparent " \
                             "latches only" % (element["instance"], element["active"])
    clocks = definition["shift"]["clocks"]
    constants = definition["shift"]["constants"]
    ports = [clock["port"] for clock in clocks] + list(constants)
    missing = [port for port in ports if port not in module.ports]
    if missing:
        return None, "%s has no port %s, which the scan definition names" % (module.name, ", ".join(missing))
    if "clk" not in ports or "scan_en" not in constants:
        return None, "the scan definition gives no clk clock or no scan_en value for shift"
    periods = {clock["period_ps"] for clock in clocks}
    if len(periods) != 1:
        return None, "the shift clocks have periods %s ps, and the bench drives them as one" % sorted(periods)
    return periods.pop() / 1000.0, None


TEMPLATE = """
  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  task automatic compare_state(int chain, int position, logic value);
    logic wanted;
    if (newest < position) return;
    wanted = history[chain][newest - position] ^ inverted[chain][position];
    loaded++;
    if (value !== wanted) begin
      mismatches++;
      if (mismatches <= 10) $display("FAIL chain %0d: flop %0d holds %b after shift bit %0d, expected %b", chain,
                                     position, value, newest, wanted);
    end
  endtask

  initial begin
    chain_data();
    shift_state();
    scan_en = !SHIFT_ENABLE;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    other_resets();

    // load every chain twice over, checking its output once it is full and
    // every flop's state over the last cycles
    scan_en = SHIFT_ENABLE;
    for (int t = 0; t < FLUSH; t++) begin
      @(negedge clk);
      if (t >= FLUSH - STATE_CYCLES) begin
        newest = t - 1;
        check_state();
      end
      for (int i = 0; i < CHAINS; i++) begin
        history[i][t] = random_bit();
        scan_in[i] = history[i][t];
      end
      #(STROBE);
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
    scan_en = !SHIFT_ENABLE;
    #(STROBE);
    sample_before();
    @(posedge clk);
    #(SETTLE);
    sample_after();
    @(negedge clk);
    scan_en = SHIFT_ENABLE;

    // unload, the flop nearest scan_out first
    for (int k = 0; k < LONGEST; k++) begin
      #(STROBE);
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

    $display("SCAN SHIFT chains %0d, shift bits %0d, state bits %0d, unloaded bits %0d (%0d captured from D, %0d unknown), mismatches %0d",
             CHAINS, flushed, loaded, compared, clocked, unknown, mismatches);
    if (mismatches == 0 && flushed > 0 && loaded > 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end
endmodule"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--definition", required=True, help="scan definition: chain lengths, order and inversions")
    parser.add_argument("--chains", required=True, help="chain file of the scan check, which must be complete")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the partition first")
    parser.add_argument("--cells", required=True, help="simulation models of the cells")
    parser.add_argument("--model", action="append", default=[], help="memory models")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run in the folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.definition, args.chains, args.cells] + args.model:
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    chains = json.load(open(args.chains))
    if not chains.get("complete") or not chains.get("chains"):
        print("FAIL the scan check did not trace every chain of %s, or found a fault in them" % chains.get("top"))
        return 1
    try:
        definition = json.load(open(args.definition))
        design = definition["design"]
        flops_of(definition)
    except (ValueError, KeyError, TypeError) as error:
        print("FAIL scan definition %s not read: %s" % (args.definition, error))
        return 1
    if design != chains.get("top"):
        print("FAIL the scan definition is for %s, the scan check traced %s" % (design, chains.get("top")))
        return 1
    try:
        modules = sim_bench.read_modules(args.netlist)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    module = modules.get(design)
    if module is None:
        print("FAIL no module %s in the netlists" % design)
        return 1
    try:
        period_ns, reason = shift_setup(module, definition)
    except (KeyError, TypeError) as error:
        print("FAIL scan definition %s not read: %s" % (args.definition, error))
        return 1
    if reason:
        print("FAIL %s" % reason)
        return 1

    os.makedirs(args.folder, exist_ok=True)
    text = bench(module, definition, period_ns)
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
        print("FAIL scan shift simulation of %s (exit %s), see %s/scan_shift.log" % (design, code, args.folder))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
