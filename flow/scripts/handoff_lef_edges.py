#!/usr/bin/env python3
"""Hold the pins of the top's LEF abstract to the edges of the specification's top port table."""

import argparse
import fnmatch
import re
import sys

EDGES = [
    (["fft_*"], "west"),
    (["pilot_*", "data_*"], "east"),
    (["apb_*", "jtag_*", "pclk", "presetn", "tck", "trst_n", "rst_n", "scan_*", "test_mode"], "south"),
    (["clk"], "south"),
]

# clk enters at the south-west corner, within this share of the width from the west edge
CLOCK_CORNER_SHARE = 0.1

# shapes within this distance of the outline touch it, in um
TOUCH_UM = 0.001


def read_macro(path, name):
    size = None
    closed = False
    origin = (0.0, 0.0)
    pins = {}
    macro = None
    pin = None
    use = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != name:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                closed = True
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "USE":
                use[pin] = words[1]
            elif pin and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                pins[pin].append(values)
            elif pin and words[0] == "POLYGON":
                values = [float(word) for word in words[1:] if word != ";"]
                xs, ys = values[0::2], values[1::2]
                pins[pin].append([min(xs), min(ys), max(xs), max(ys)])
            elif pin and words[0] not in ("DIRECTION", "PORT", "LAYER", "END", "SHAPE", "ANTENNAGATEAREA",
                                          "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                                          "ANTENNAPARTIALCUTAREA", "CLASS", "MASK", "TAPERRULE"):
                raise ValueError("%s:%d: unread statement %s in pin %s" % (path, number, words[0], pin))
    if size is None or not closed:
        raise ValueError("%s has no whole macro %s with a SIZE" % (path, name))
    signal = {pin: [[x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]] for x1, y1, x2, y2 in shapes]
              for pin, shapes in pins.items() if use.get(pin, "SIGNAL") not in ("POWER", "GROUND")}
    return size, signal


def touched_edges(shapes, size):
    width, height = size
    edges = set()
    for x1, y1, x2, y2 in shapes:
        if x1 <= TOUCH_UM:
            edges.add("west")
        if x2 >= width - TOUCH_UM:
            edges.add("east")
        if y1 <= TOUCH_UM:
            edges.add("south")
        if y2 >= height - TOUCH_UM:
            edges.add("north")
    return edges


def wanted_edge(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for patterns, edge in EDGES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge, patterns
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="redm_top")
    arguments = parser.parse_args()

    try:
        size, pins = read_macro(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1

    faults = []
    matched = set()
    for pin in sorted(pins):
        shapes = pins[pin]
        edge, patterns = wanted_edge(pin)
        if edge is None:
            faults.append("pin %s is not in the top port table" % pin)
            continue
        matched.add(tuple(patterns))
        if not shapes:
            faults.append("pin %s has no shape" % pin)
            continue
        edges = touched_edges(shapes, size)
        if edges != {edge}:
            faults.append("pin %s on %s, expected %s" % (pin, " and ".join(sorted(edges)) or "no edge", edge))

    for patterns, edge in EDGES:
        if tuple(patterns) not in matched:
            faults.append("no pin matches %s" % " ".join(patterns))

    clock = pins.get("clk", [])
    if clock:
        west = min(x1 for x1, y1, x2, y2 in clock)
        print("clk at x %.3f um on the %.3f um wide outline" % (west, size[0]))
        if west > CLOCK_CORNER_SHARE * size[0]:
            faults.append("pin clk at x %.3f um is not at the south-west corner" % west)

    for fault in faults:
        print(fault)
    if faults:
        print("FAIL: %d faults among %d pins of %s in %s" % (len(faults), len(pins), arguments.macro, arguments.lef))
        return 1
    print("PASS: %d pins of %s on their edges in %s" % (len(pins), arguments.macro, arguments.lef))
    return 0


if __name__ == "__main__":
    sys.exit(main())
