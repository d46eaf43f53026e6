#!/usr/bin/env python3
"""Write simulation models of the kit's cells for the LVT and SLVT names of a netlist."""

import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for name in MODEL_FILES:
        path = os.path.join(args.models, name)
        if not os.path.exists(path):
            print("sim_cells: missing %s" % path)
            return 1
        text = open(path).read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
    if not modules:
        print("sim_cells: no cell models in %s" % args.models)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for flavour in FLAVOURS:
            for text in modules:
                out.write("`celldefine\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text) + "\n")
                out.write("`endcelldefine\n\n")
    print("sim_cells: %d primitives, %d cells in %d flavours, %s"
          % (len(primitives), len(modules), len(FLAVOURS), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
