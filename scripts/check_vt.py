#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist or DEF to the specification's limit."""

import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")


def verilog_masters(text):
    text = re.sub(r"//[^\n]*", "", text)
    masters = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def def_masters(text):
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a netlist (.v) or a DEF (.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    if not os.path.exists(args.design):
        print("FAIL missing %s" % args.design)
        return 1
    text = open(args.design).read()
    try:
        masters = def_masters(text) if args.design.endswith(".def") else verilog_masters(text)
    except ValueError as error:
        print("FAIL %s: %s" % (args.design, error))
        return 1

    counts = {}
    others = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            others += 1
            continue
        if PHYSICAL_ONLY.match(match.group(1)):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        print("FAIL no standard cells in %s" % args.design)
        return 1

    share = 100.0 * counts.get("SL", 0) / cells
    flavours = ", ".join("%s %d" % (name, count) for name, count in sorted(counts.items()))
    print("%s: %d cells (%s), %d macros or blocks not counted, SLVT %.1f%% against %.0f%%"
          % (args.design, cells, flavours, others, share, args.limit))
    if share > args.limit:
        print("FAIL SLVT share %.1f%% over %.0f%%" % (share, args.limit))
        return 1
    print("PASS SLVT share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
