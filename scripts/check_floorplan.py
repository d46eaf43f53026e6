#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of the specification."""

import argparse
import glob
import gzip
import os
import re
import sys

PARTITION_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
BAND_UM = (45.0, 55.0)
PAIR_CHANNEL_UM = (15.0, 24.0)
MACRO_HALO_UM = 1.0
ROUTING_LAYER = {"redm_antenna": "M6", "redm_top": "M7"}
CHAINS = {"redm_antenna": 8, "redm_top": 32}


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.items.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            components.append((match.group(1), match.group(2), None, None, None))
            continue
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        components.append((match.group(1), match.group(2), x, y, place.group(4)))

    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins.append((match.group(1),
                     layer.group(1) if layer else None,
                     (int(place.group(2)) / units, int(place.group(3)) / units) if place else None))
    return die, components, pins


def read_setting(path, name):
    for line in open(path):
        match = re.match(r"\s*export\s+%s\s*[:?]?=\s*(\S+)" % name, line)
        if match:
            return match.group(1)
    return None


def pin_edge(position, die, tolerance=0.5):
    x, y = position
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_pins(result, pins, die, sides):
    for name, layer, position in pins:
        if position is None:
            result.check(False, "pin %s is not placed" % name)
            continue
        edge = pin_edge(position, die)
        wanted = None
        for prefix, side in sides:
            if base_name(name).startswith(prefix):
                wanted = side
                break
        wanted = wanted or "south"
        result.check(edge == wanted, "pin %s on the %s edge, expected %s" % (name, edge, wanted))
        if edge in ("north", "south"):
            result.check(layer == "M5", "pin %s on %s, expected M5 on a horizontal edge" % (name, layer))
        elif edge in ("west", "east"):
            result.check(layer in ("M4", "M6"), "pin %s on %s, expected M4 or M6 on a vertical edge" % (name, layer))


def check_partition(result, die, components, pins, sizes, core_area):
    macros = []
    cell_area = 0.0
    for name, master, x, y, orientation in components:
        if master not in sizes:
            result.check(False, "no LEF size for %s (%s)" % (master, name))
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((name, master, x, y, orientation, width, height))
        elif not master.startswith("TAPCELL") and "FILLER" not in master and "DECAP" not in master:
            cell_area += width * height
    macro_area = sum(m[5] * m[6] for m in macros)

    result.check(len(macros) == 8, "%d symbol buffer macros, expected 8" % len(macros))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    result.check(abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "starting utilization %.1f%%, expected %.0f%%" % (utilization, PARTITION_UTILIZATION))
    print("starting utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
          % (utilization, cell_area, macro_area, core_area))

    for name, master, x, y, orientation, width, height in macros:
        match = re.search(r"h(\d)_b(\d)", name)
        if not match:
            result.check(False, "macro %s does not follow the bank naming" % name)
            continue
        half = int(match.group(1))
        wanted = "FN" if half == 0 else "N"
        result.check(orientation == wanted, "macro %s at %s, expected %s" % (name, orientation, wanted))
        top = y + height
        result.check(die[3] - top < 5.0, "macro %s top at %.1f um, not along the north edge %.1f" % (name, top, die[3]))

    by_bank = {}
    for name, master, x, y, orientation, width, height in macros:
        match = re.search(r"h(\d)_b(\d)", name)
        if match:
            by_bank.setdefault(int(match.group(2)), {})[int(match.group(1))] = (x, width)
    for bank, pair in sorted(by_bank.items()):
        if len(pair) != 2:
            result.check(False, "bank %d does not have a ping and a pong macro" % bank)
            continue
        ping_x, ping_width = pair[0]
        pong_x, _ = pair[1]
        channel = pong_x - (ping_x + ping_width)
        result.check(PAIR_CHANNEL_UM[0] <= channel <= PAIR_CHANNEL_UM[1],
                     "bank %d pin channel %.1f um, expected %.0f to %.0f" % (bank, channel, *PAIR_CHANNEL_UM))

    intruders = 0
    boxes = [(m[2] - MACRO_HALO_UM, m[3] - MACRO_HALO_UM, m[2] + m[5] + MACRO_HALO_UM, m[3] + m[6] + MACRO_HALO_UM)
             for m in macros]
    for name, master, x, y, orientation in components:
        if x is None or master.startswith("fakeram") or master not in sizes:
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        for box in boxes:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                intruders += 1
                break
    result.check(intruders == 0, "%d cells inside a macro keep-out" % intruders)

    sides = [("fft_", "west"), ("pilot_", "east"), ("data_", "east")]
    check_pins(result, pins, die, sides)
    middle = (die[1] + die[3]) / 2
    for name, layer, position in pins:
        if position and (name.startswith("fft_") or name.startswith("pilot_") or name.startswith("data_")):
            result.check(position[1] < middle, "pin %s at y %.1f is not at the band end" % (name, position[1]))
    clock = [p for p in pins if p[0] == "clk"]
    result.check(len(clock) == 1 and clock[0][2] is not None
                 and abs(clock[0][2][0] - (die[0] + die[2]) / 2) < 0.1 * (die[2] - die[0]),
                 "clk pin is not at the middle of the band-facing edge")


def check_top(result, die, components, pins, sizes):
    blocks = [c for c in components if c[1] == "redm_antenna"]
    result.check(len(blocks) == 4, "%d partitions placed, expected 4" % len(blocks))
    wanted = {"u_antenna0": ("N", "north", "west"), "u_antenna1": ("N", "north", "east"),
              "u_antenna2": ("FS", "south", "west"), "u_antenna3": ("FS", "south", "east")}
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for name, master, x, y, orientation in blocks:
        key = name.split("/")[-1]
        if key not in wanted:
            result.check(False, "partition instance %s has an unexpected name" % name)
            continue
        orient, vertical, horizontal = wanted[key]
        result.check(orientation == orient, "%s at %s, expected %s" % (name, orientation, orient))
        result.check((y > centre_y) == (vertical == "north"), "%s not in the %s half" % (name, vertical))
        result.check((x < centre_x) == (horizontal == "west"), "%s not in the %s half" % (name, horizontal))
    sides = [("fft_", "west"), ("pilot_", "east"), ("data_", "east")]
    check_pins(result, pins, die, sides)
    clock = [p for p in pins if p[0] == "clk"]
    result.check(len(clock) == 1 and clock[0][2] is not None
                 and clock[0][2][0] - die[0] < 0.1 * (die[2] - die[0]),
                 "clk pin is not at the south-west corner")

    if "redm_antenna" not in sizes:
        result.check(False, "no LEF size for redm_antenna, so channel and band are unknown")
        return
    width, height = sizes["redm_antenna"]
    place = {c[0].split("/")[-1]: (c[2], c[3]) for c in blocks if c[2] is not None}
    if set(place) != set(wanted):
        result.check(False, "partitions %s placed, channel and band are unknown" % ", ".join(sorted(place)))
        return

    # channel between the west and east partitions of each row
    for west, east in (("u_antenna0", "u_antenna1"), ("u_antenna2", "u_antenna3")):
        channel = place[east][0] - (place[west][0] + width)
        print("channel %s to %s %.2f um" % (west, east, channel))
        result.check(0.0 < channel <= CHANNEL_MAX_UM,
                     "channel %s to %s %.2f um, expected at most %.0f" % (west, east, channel, CHANNEL_MAX_UM))

    # band between the rows, holding the top's macros
    south_top = max(place["u_antenna2"][1], place["u_antenna3"][1]) + height
    north_bottom = min(place["u_antenna0"][1], place["u_antenna1"][1])
    band = north_bottom - south_top
    print("band %.2f um, from y %.2f to %.2f um" % (band, south_top, north_bottom))
    result.check(BAND_UM[0] <= band <= BAND_UM[1],
                 "band %.2f um high, expected %.0f to %.0f" % (band, *BAND_UM))
    macros = [c for c in components if c[1].startswith("fakeram")]
    result.check(len(macros) == 4, "%d macros in the top, expected 4" % len(macros))
    for name, master, x, y, orientation in macros:
        if master not in sizes or x is None:
            result.check(False, "macro %s has no LEF size or place" % name)
            continue
        result.check(y >= south_top and y + sizes[master][1] <= north_bottom,
                     "macro %s from y %.2f to %.2f um is not inside the band" % (name, y, y + sizes[master][1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["redm_antenna", "redm_top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with cell and macro sizes")
    parser.add_argument("--partition-width", type=float, default=None)
    args = parser.parse_args()

    result = Failures()
    for path in [args.def_path, args.config] + args.lef:
        if not os.path.exists(path):
            print("check_floorplan: missing %s" % path)
            print("0 passed, 1 failed")
            return 1

    die, components, pins = read_def(args.def_path)

    layer = read_setting(args.config, "MAX_ROUTING_LAYER")
    result.check(layer == ROUTING_LAYER[args.level],
                 "MAX_ROUTING_LAYER %s, expected %s" % (layer, ROUTING_LAYER[args.level]))

    scan_in = {p[0] for p in pins if base_name(p[0]) == "scan_in"}
    scan_out = {p[0] for p in pins if base_name(p[0]) == "scan_out"}
    result.check(len(scan_in) == CHAINS[args.level] and len(scan_out) == CHAINS[args.level],
                 "%d scan inputs and %d scan outputs, expected %d chains"
                 % (len(scan_in), len(scan_out), CHAINS[args.level]))

    if args.level == "redm_antenna":
        sizes = read_lef_sizes(args.lef)
        core = re.search(r"\nROW .*", open(args.def_path).read())
        rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                          open(args.def_path).read())
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_path).read()).group(1))
        if not core or not rows:
            result.check(False, "no rows in the DEF, so the core area is unknown")
        else:
            xs = [int(r[0]) / units for r in rows]
            ys = [int(r[1]) / units for r in rows]
            ends = [int(r[0]) / units + int(r[2]) * int(r[4]) / units for r in rows]
            row_height = min(b - a for a, b in zip(sorted(ys), sorted(ys)[1:]) if b > a)
            core_area = (max(ends) - min(xs)) * (max(ys) + row_height - min(ys))
            check_partition(result, die, components, pins, sizes, core_area)
    else:
        check_top(result, die, components, pins, read_lef_sizes(args.lef))

    for item in result.items[:40]:
        print("FAIL %s" % item)
    if len(result.items) > 40:
        print("... %d more" % (len(result.items) - 40))
    print("%d passed, %d failed" % (result.passed, len(result.items)))
    return 1 if result.items else 0


if __name__ == "__main__":
    sys.exit(main())
