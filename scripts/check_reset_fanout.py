#!/usr/bin/env python3
"""Hold the output of a reset synchronizer to a single load, the first flop of a two-flop synchronizer."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
TIE = re.compile(r"^TIE")


class Design:
    def __init__(self, module, modules):
        self.module = module
        self.find, self.pin_net, self.loads = netlist.connectivity(module, modules)
        self.drivers = {}
        self.inputs = {}
        self.driven = {}
        for (instance, pin), net in self.pin_net.items():
            child = modules.get(self.master(instance))
            if child:
                output = child.ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
            else:
                output = pin in OUTPUT_PINS
            if output:
                self.drivers[net] = (instance, pin)
                self.driven.setdefault(instance, []).append(net)
            else:
                self.inputs.setdefault(instance, []).append((pin, net))
        self.output_ports = {}
        for name, direction in module.ports.items():
            if direction != "input":
                for bit in module.port_bits(name):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def master(self, instance):
        return self.module.instances[instance][0]

    def outputs(self, instance):
        return self.driven.get(instance, [])

    def root(self, net):
        """Net upstream of any buffers and inverters."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            instance, _ = self.drivers[net]
            if not REPEATER.match(self.master(instance)):
                break
            net = self.inputs[instance][0][1]
        return net

    def ends(self, net, through=None):
        """Pins and ports that a net reaches downstream of any buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", bit) for bit in self.output_ports.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                if (instance, pin) == self.drivers.get(net):
                    continue
                onward = self.outputs(instance) if REPEATER.match(self.master(instance)) else []
                if onward and any(self.loads.get(item) or item in self.output_ports for item in onward):
                    if through is not None:
                        through.append(instance)
                    queue += onward
                else:
                    found.append((instance, pin))
        return found


def under(instance, prefix):
    return instance.replace("/", ".").startswith(prefix + ".")


def describe(design, end):
    instance, pin = end
    if instance == "port":
        return "output port %s" % pin
    return "%s/%s (%s)" % (instance, pin, design.master(instance))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="redm_top")
    parser.add_argument("--synchronizer", default="u_apb_bridge.u_core_ready",
                        help="instance of the reset synchronizer")
    parser.add_argument("--receiver", help="instance that must hold both flops of the two-flop synchronizer")
    parser.add_argument("--bypass-select", default="test_mode",
                        help="net that selects the bypass of the synchronizer in test")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = netlist.parse(handle.read())
    except (OSError, ValueError) as error:
        print("FAIL cannot read %s: %s" % (args.netlist, error))
        return 1
    if args.top not in modules:
        print("FAIL %s has no module %s" % (args.netlist, args.top))
        return 1
    design = Design(modules[args.top], modules)
    print("netlist %s" % args.netlist)

    # cells of the synchronizer by name
    cells = {name for name in design.module.instances if under(name, args.synchronizer)}
    flops = sorted(name for name in cells if FLOP.match(design.master(name)))
    if not flops:
        print("FAIL no flops under %s" % args.synchronizer)
        return 1
    print("synchronizer flops: %s" % ", ".join(flops))

    # nets that may enter the bypass mux besides the flops' own outputs
    allowed = set()
    for flop in flops:
        allowed |= {design.root(net) for pin, net in design.inputs[flop] if pin not in ("D", "CLK", "SI", "SE")}
    select = design.find(args.bypass_select)
    if select not in design.loads and select not in design.drivers:
        print("FAIL no net %s" % args.bypass_select)
        return 1
    allowed.add(design.root(select))
    allowed |= {net for net, (instance, _) in design.drivers.items() if TIE.match(design.master(instance))}

    # the bypass mux keeps no name of the synchronizer after synthesis, so it is
    # taken structurally: gates fed only by the flops, the reset pin and the select
    inside = {net for name in cells if not TIE.match(design.master(name)) for net in design.outputs(name)}
    absorbed = []
    grown = True
    while grown:
        grown = False
        for net in list(inside):
            for instance, _ in design.ends(net):
                if instance == "port" or instance in cells:
                    continue
                master = design.master(instance)
                if FLOP.match(master) or master in modules or not design.outputs(instance):
                    continue
                roots = {design.root(item) for _, item in design.inputs[instance]}
                if roots <= (allowed | {design.root(item) for item in inside}):
                    cells.add(instance)
                    absorbed.append(instance)
                    inside |= set(design.outputs(instance))
                    grown = True
    if absorbed:
        print("bypass gates: %s" % ", ".join("%s (%s)" % (name, design.master(name)) for name in absorbed))

    # loads outside the synchronizer
    through = []
    leaving = {}
    for net in sorted(inside):
        repeaters = []
        ends = [end for end in design.ends(net, repeaters) if end[0] == "port" or end[0] not in cells]
        if ends:
            leaving[net] = ends
            through += repeaters
    if through:
        print("followed through: %s" % ", ".join(sorted(set(through))))
    if not leaving:
        print("FAIL the output of %s reaches no load" % args.synchronizer)
        return 1
    loads = []
    for net, ends in leaving.items():
        print("output net %s, %d load(s)" % (net, len(ends)))
        for end in ends:
            print("  load %s" % describe(design, end))
        loads += ends

    failures = []
    if len(leaving) > 1:
        failures.append("%d nets leave the synchronizer" % len(leaving))
    if len(loads) != 1:
        failures.append("%d loads outside the synchronizer, 1 expected" % len(loads))
    first, pin = loads[0]
    if len(loads) == 1 and not (first != "port" and FLOP.match(design.master(first)) and pin == "D"):
        failures.append("the load is not the D input of a flop")

    # the two-flop synchronizer behind it
    if not failures:
        first_ends = [end for net in design.outputs(first) for end in design.ends(net)]
        print("first flop %s drives: %s" % (first, ", ".join(describe(design, end) for end in first_ends) or "nothing"))
        if len(first_ends) != 1:
            failures.append("first flop %s has %d loads, 1 expected" % (first, len(first_ends)))
        else:
            second, pin = first_ends[0]
            if second == "port" or not FLOP.match(design.master(second)) or pin != "D":
                failures.append("first flop %s does not drive only the D input of a flop" % first)
            else:
                clocks = {name: design.root(design.pin_net.get((name, "CLK"))) for name in flops + [first, second]}
                print("second flop %s" % second)
                print("clocks: %s" % ", ".join("%s %s" % item for item in sorted(clocks.items())))
                if len(set(clocks.values())) != 1:
                    failures.append("the flops are not on one clock")
                if args.receiver and not (under(first, args.receiver) and under(second, args.receiver)):
                    failures.append("the two flops are not under %s" % args.receiver)

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS %s reaches only the synchronizer %s" % (args.synchronizer, args.receiver or first))
    return 0


if __name__ == "__main__":
    sys.exit(main())
