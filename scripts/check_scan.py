#!/usr/bin/env python3
"""Trace the scan chains of the final netlists and hold them to the specification's scan rules."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PARTITION = "redm_antenna"
TOP = "redm_top"
BALANCE_PCT = 5.0
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SYNCHRONIZER = re.compile(r"\.(first_stage|second_stage)\$|_sync\.q\$")


def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("ICG"):
        return "gate"
    return None


def event(master, inverted):
    """Active edge of a flop or transparent level of a latch, after inversions on its clock."""
    if master.startswith("SDFH"):
        events = ("rise", "fall")
    elif master.startswith("SDFL"):
        events = ("fall", "rise")
    elif master.startswith("DLL"):
        events = ("low", "high")
    elif master.startswith("DHL"):
        events = ("high", "low")
    else:
        return "unknown"
    return events[inverted]


FLIP = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}


class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.find, self.pin_net, self.loads = netlist.connectivity(module, modules)
        self.drivers = {}
        for (instance, pin), net in self.pin_net.items():
            master = module.instances[instance][0]
            child = modules.get(master)
            output = child.ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output" if child else pin in OUTPUT_PINS
            if output:
                self.drivers[net] = (instance, pin)
        self.outputs = {self.find(bit): bit for name, direction in module.ports.items() if direction == "output"
                        for bit in module.port_bits(name)}

    def master(self, instance):
        return self.module.instances[instance][0]

    def stops(self, net, inverted, seen):
        if net in seen:
            return [("loop", net, inverted)]
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            master = self.master(instance)
            cell = kind(master)
            if cell == "flop" and pin == "SI":
                found.append(("flop", instance, inverted))
            elif cell == "latch" and pin == "D":
                found.append(("latch", instance, inverted))
            elif cell in ("buffer", "inverter") and pin == "A":
                following = self.pin_net.get((instance, "Y"))
                if following:
                    found += self.stops(following, inverted ^ (cell == "inverter"), seen)
            elif master == PARTITION and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inverted))
        if net in self.outputs and self.outputs[net].startswith("scan_out["):
            found.append(("port", self.outputs[net], inverted))
        return found

    def source(self, net, limit=200):
        """Port or cell pin behind a net, through buffers, inverters and clock gates, with its inversion."""
        inverted = 0
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                return net, inverted
            instance, pin = driver
            cell = kind(self.master(instance))
            if cell in ("buffer", "inverter"):
                net = self.pin_net.get((instance, "A"))
                inverted ^= cell == "inverter"
            elif cell == "gate":
                net = self.pin_net.get((instance, "CLK"))
            else:
                return "%s/%s" % (instance, pin), inverted
            if net is None:
                return "%s/open" % instance, inverted
        return "%s/too deep" % net, inverted


def walk(level, start, inner, problems, label):
    """Elements of one chain from a scan_in net: (kind, path, inversion at its input, clock branch)."""
    elements = []
    visited = set()
    net = level.find(start)
    inverted = 0
    while True:
        found = level.stops(net, inverted, set())
        if len(found) != 1:
            problems.append("%s splits or ends after %d elements (%d next stops)" % (label, len(elements), len(found)))
            return None
        step, item, inverted = found[0]
        if step == "loop" or (step in ("flop", "latch") and item in visited):
            problems.append("%s loops back on itself" % label)
            return None
        if step == "port":
            return {"output": item, "inverted": inverted, "elements": elements}
        if step == "partition":
            instance, pin = item
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            chain = inner.get(index) if inner else None
            if chain is None:
                problems.append("%s enters %s.%s, which has no traced chain" % (label, instance, pin))
                return None
            root, clock_inverted = level.source(level.pin_net.get((instance, "clk")))
            for element in chain["elements"]:
                active = FLIP.get(element[4], element[4]) if clock_inverted else element[4]
                elements.append([element[0], [instance] + element[1], inverted ^ element[2], [root, instance],
                                 active])
            inverted ^= chain["inverted"]
            net = level.pin_net.get((instance, pin.replace("scan_in", "scan_out")))
        else:
            visited.add(item)
            root, clock_inverted = level.source(level.pin_net.get((item, "CLK")))
            elements.append([step, [item], inverted, [root, "top" if level.module.name == TOP else ""],
                             event(level.master(item), clock_inverted)])
            net = level.pin_net.get((item, "QN" if step == "flop" else "Q"))
            inverted ^= step == "flop"
        if net is None:
            problems.append("%s stops at an open pin after %d elements" % (label, len(elements)))
            return None


def trace(level, inner, problems):
    ports = level.module.port_bits("scan_in") if "scan_in" in level.module.ports else []
    chains = {}
    for index in range(len(ports)):
        chain = walk(level, "scan_in[%d]" % index, inner, problems, "%s chain %d" % (level.module.name, index))
        if chain:
            chains[index] = chain
    return chains, len(ports)


def check_chains(level, chains, count, expected, problems):
    name = level.module.name
    if count != expected:
        problems.append("%s has %d chains, expected %d" % (name, count, expected))

    lengths = {index: sum(1 for e in chain["elements"] if e[0] == "flop") for index, chain in chains.items()}
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        imbalance = 100.0 * (longest - shortest) / longest if longest else 100.0
        print("%s: %d chains, %d to %d flops, imbalance %.2f%%, %d lockup latches"
              % (name, len(chains), shortest, longest, imbalance,
                 sum(1 for chain in chains.values() for e in chain["elements"] if e[0] == "latch")))
        if imbalance > BALANCE_PCT:
            problems.append("%s chains differ by %.2f%%, more than %.0f%%" % (name, imbalance, BALANCE_PCT))

    for index, chain in sorted(chains.items()):
        if chain["output"] != "scan_out[%d]" % index:
            problems.append("%s chain %d ends at %s" % (name, index, chain["output"]))
        previous = None
        latch = False
        for step, path, inverted, branch, _ in chain["elements"]:
            if step == "latch":
                latch = True
                continue
            if SYNCHRONIZER.search(path[-1]):
                problems.append("%s chain %d holds synchronizer flop %s" % (name, index, "/".join(path)))
            if previous and branch != previous[1] and not latch:
                problems.append("%s chain %d passes from %s (%s) to %s (%s) with no lockup latch"
                                % (name, index, previous[0], "/".join(previous[1]), "/".join(path), "/".join(branch)))
            previous = ("/".join(path), branch)
            latch = False
        if name == TOP and not any(len(e[1]) == 1 and e[0] == "flop" for e in chain["elements"]):
            problems.append("%s chain %d has no segment of the top's own flops" % (name, index))
        last = [e for e in chain["elements"] if e[0] == "flop"]
        if last and ".first_stage$" in last[-1][1][-1]:
            problems.append("%s chain %d ends on a synchronizer's first stage" % (name, index))


def check_enable(level, chains, problems):
    """Every scan flop is in a chain, and its SE comes from scan_en without inversion."""
    stitched = {e[1][-1] for chain in chains.values() for e in chain["elements"] if len(e[1]) == 1 and e[0] == "flop"}
    loose = [i for i, (m, _) in level.module.instances.items() if kind(m) == "flop" and i not in stitched]
    if loose:
        problems.append("%s has %d scan flops in no chain, %s first" % (level.module.name, len(loose), loose[0]))
    plain = [i for i, (m, _) in level.module.instances.items()
             if m.startswith("DFF") and not i.startswith("u_tap.") and not SYNCHRONIZER.search(i)]
    if plain:
        problems.append("%s has %d flops outside the TAP and synchronizers that are not scan flops, %s first"
                        % (level.module.name, len(plain), plain[0]))
    wrong = 0
    pins = [(i, "SE") for i in stitched] + [(i, "scan_en") for i, (m, _) in level.module.instances.items()
                                             if m == PARTITION]
    for pin in pins:
        source, inverted = level.source(level.pin_net.get(pin))
        if source != "scan_en" or inverted:
            wrong += 1
            if wrong == 1:
                problems.append("%s %s/%s is driven from %s%s, not scan_en" % (
                    level.module.name, pin[0], pin[1], "inverted " if inverted else "", source))
    if wrong > 1:
        problems.append("%s has %d more enable pins not driven from scan_en" % (level.module.name, wrong - 1))


def describe(element):
    if element is None:
        return "nothing"
    step, path, inverted, clock, active = element
    return "%s %s (%s, %s %s)" % (step, path, "inverted" if inverted else "not inverted", clock, active)


def compare_definition(level, chains, count, path, problems):
    """The traced chains against the hand-off scan definition: ports, length, order, inversion and clocks."""
    name = level.module.name
    try:
        definition = json.load(open(path))
        design = definition["design"]
        defined = {chain["index"]: chain for chain in definition["chains"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append("scan definition %s not read: %s" % (path, error))
        return
    if design != name:
        problems.append("scan definition %s is for %s, not %s" % (path, design, name))
        return
    if sorted(defined) != list(range(count)):
        problems.append("scan definition lists chains %s, %s has %d" % (sorted(defined), name, count))

    for index, chain in sorted(chains.items()):
        label = "%s chain %d" % (name, index)
        entry = defined.get(index)
        if entry is None:
            continue
        try:
            stated = [(e["kind"], e["instance"], bool(e["inverted"]), e["clock"], e["active"])
                      for e in entry["elements"]]
            if entry["scan_in"] != "scan_in[%d]" % index or entry["scan_out"] != chain["output"]:
                problems.append("%s runs to %s, the scan definition from %s to %s"
                                % (label, chain["output"], entry["scan_in"], entry["scan_out"]))
            flops = sum(1 for e in chain["elements"] if e[0] == "flop")
            if entry["length"] != flops:
                problems.append("%s has %d flops, the scan definition gives length %s"
                                % (label, flops, entry["length"]))
            if bool(entry["output_inverted"]) != bool(chain["inverted"]):
                problems.append("%s %s the bit at scan_out, the scan definition says otherwise"
                                % (label, "inverts" if chain["inverted"] else "does not invert"))
        except (KeyError, TypeError) as error:
            problems.append("%s: scan definition entry not read: %s" % (label, error))
            continue
        traced = [(e[0], "/".join(e[1]), bool(e[2]), e[3][0], e[4]) for e in chain["elements"]]
        differ = [position for position in range(max(len(traced), len(stated)))
                  if position >= len(traced) or position >= len(stated) or traced[position] != stated[position]]
        if differ:
            first = differ[0]
            problems.append("%s element %d is %s, the scan definition has %s (%d of %d elements differ)"
                            % (label, first, describe(traced[first] if first < len(traced) else None),
                               describe(stated[first] if first < len(stated) else None), len(differ),
                               len(traced)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top", help="netlist of the top, which instantiates the partition")
    parser.add_argument("--chains-out", help="chain file for the shift simulation")
    parser.add_argument("--definition", help="scan definition of the outermost level to compare with the trace")
    args = parser.parse_args()

    problems = []
    for path in [args.partition] + ([args.top] if args.top else []):
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    try:
        modules = netlist.parse(open(args.partition).read())
        if args.top:
            modules.update(netlist.parse(open(args.top).read()))
    except ValueError as error:
        print("FAIL netlist not read: %s" % error)
        return 1
    if PARTITION not in modules or (args.top and TOP not in modules):
        print("FAIL no module %s" % (TOP if PARTITION in modules else PARTITION))
        return 1

    partition = Level(modules[PARTITION], modules)
    inner, count = trace(partition, None, problems)
    check_chains(partition, inner, count, 8, problems)
    check_enable(partition, inner, problems)
    chains, level = inner, partition
    if args.top:
        level = Level(modules[TOP], modules)
        chains, count = trace(level, inner, problems)
        check_chains(level, chains, count, 32, problems)
        check_enable(level, chains, problems)
    if args.definition:
        compare_definition(level, chains, count, args.definition, problems)

    if args.chains_out:
        os.makedirs(os.path.dirname(os.path.abspath(args.chains_out)), exist_ok=True)
        with open(args.chains_out, "w") as handle:
            json.dump({"top": level.module.name, "complete": not problems,
                       "chains": [dict(chain, index=index) for index, chain in sorted(chains.items())]}, handle)

    for problem in problems[:40]:
        print("FAIL %s" % problem)
    if len(problems) > 40:
        print("... %d more" % (len(problems) - 40))
    if problems:
        return 1
    print("PASS scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
