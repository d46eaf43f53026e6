#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one.

Both netlists are simulated on the same random values at their sources
(input ports, register, latch, macro and partition outputs, matched by name),
and every endpoint (register and latch data pins, macro and partition inputs,
output ports) is compared. Endpoints that differ, less those that already
differ from the netlist that the routed one was built from (scan stitching),
get the new netlist's cone, copied gate by gate down to nets whose function
the routed netlist already has. The edits are written as a Tcl file for the
layout database, with a summary in JSON.
"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WIDTH = 8192
SEED = 20261221
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|SDFL|DFFL)")
CLOCK_PINS = {"CLK", "GCLK"}


# liberty functions

def liberty_cells(paths):
    """Pins, directions and output functions of every cell in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            depth = 0
            end = start
            for index in range(text.index("{", start), len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        end = index
                        break
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def function_tree(text):
    """Syntax tree of a Liberty function: ('var', name), ('const', 0/1), ('not', x), ('and'|'or'|'xor', [x...])."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!*&+|^']|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            result = disjunction()
            take()
        elif token == "!":
            result = ("not", primary())
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("var", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError("unparsed function %r" % text)
    return tree


def python_code(tree):
    kind = tree[0]
    if kind == "var":
        return "v[%r]" % tree[1]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return "(MASK ^ %s)" % python_code(tree[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_code(item) for item in tree[1]) + ")"


def smt_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_code(tree[1], names)
    return "(%s %s)" % (kind, " ".join(smt_code(item, names) for item in tree[1]))


def tree_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        tree_inputs(tree[1], found)
    elif tree[0] != "const":
        for item in tree[1]:
            tree_inputs(item, found)
    return found


# netlists

class Design:
    def __init__(self, path, cells, macros):
        with open(path) as handle:
            modules = netlist.parse(handle.read())
        tops = [module for module in modules.values()]
        self.module = tops[0] if len(tops) == 1 else max(tops, key=lambda item: len(item.instances))
        self.cells = cells
        self.macros = macros
        find, pin_net, loads = netlist.connectivity(self.module, modules)
        self.find = find
        self.pin_net = pin_net
        self.loads = loads
        self.driver = {}
        for (instance, pin), net in pin_net.items():
            master = self.module.instances[instance][0]
            if self.direction(master, pin) == "output":
                self.driver[net] = (instance, pin)
        self.inputs = set()
        self.outputs = {}
        for port, direction in self.module.ports.items():
            for bit in self.module.port_bits(port):
                net = find(bit)
                if direction == "input":
                    self.inputs.add(net)
                    self.driver[net] = ("<port>", bit)
                else:
                    self.outputs[bit] = net
        self.instance_pins = {}
        for (instance, pin), net in pin_net.items():
            self.instance_pins.setdefault(instance, {})[pin] = net

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None:
            return cell["pins"].get(pin, ("input", None))[0]
        return self.macros.get(master, {}).get(pin, "input")

    def kind(self, instance):
        master = self.module.instances[instance][0]
        cell = self.cells.get(master)
        if cell is None:
            return "macro"
        if not cell["pins"]:
            return "physical"
        if cell["sequential"] or SEQUENTIAL.match(master):
            return "sequential"
        if master.startswith("TIE"):
            return "tie"
        return "logic"


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def source_key(design, instance, pin):
    kind = design.kind(instance)
    if kind == "sequential":
        return ("register", base_name(instance), pin)
    return ("instance", instance, pin)


def endpoint_key(design, instance, pin):
    kind = design.kind(instance)
    if kind == "sequential":
        return ("register", base_name(instance), pin)
    return ("instance", instance, pin)


class Simulation:
    def __init__(self, design, compiled, mask, values):
        self.design = design
        self.compiled = compiled
        self.mask = mask
        self.values = values
        self.net_value = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_value:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.net_value[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                self.net_value[current] = self.values(("port", pin))
                stack.pop()
                continue
            kind = self.design.kind(instance)
            master = self.design.module.instances[instance][0]
            if kind == "tie":
                self.net_value[current] = self.mask if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            if kind != "logic":
                self.net_value[current] = self.values(source_key(self.design, instance, pin))
                stack.pop()
                continue
            pins = self.design.instance_pins[instance]
            code, inputs, _ = self.compiled[(master, pin)]
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.net_value]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: (self.net_value[pins[name]] if name in pins else 0) for name in inputs}
            self.net_value[current] = eval(code, {"MASK": self.mask}, {"v": arguments})
            stack.pop()
        return self.net_value[net]


def compile_functions(cells):
    compiled = {}
    for name, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function:
                tree = function_tree(function)
                inputs = sorted(tree_inputs(tree))
                compiled[(name, pin)] = (compile(python_code(tree), name, "eval"), inputs, tree)
    return compiled


class Prover:
    """Combinational equality of nets of several netlists over shared sources, by an SMT solver."""

    def __init__(self, designs, compiled, command):
        self.designs = designs
        self.compiled = compiled
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.sources = {}
        self.alias = {}
        self.queries = 0
        self.send("(set-option :timeout 60000)")

    def send(self, line):
        self.process.stdin.write(line + "\n")

    def source(self, key):
        if key not in self.sources:
            name = "s%d" % len(self.sources)
            self.sources[key] = name
            self.send("(declare-const %s Bool)" % name)
        return self.sources[key]

    def name(self, design, net):
        return "|%s:%s|" % (design, net)

    def label(self, design, net):
        """Name of a net, or of the net that it was proved equal to."""
        return self.alias.get((design, net), self.name(design, net))

    def define(self, design_name, net):
        design = self.designs[design_name]
        stack = [net]
        while stack:
            current = stack[-1]
            label = self.label(design_name, current)
            if label in self.defined:
                stack.pop()
                continue
            driver = design.driver.get(current)
            expression = None
            if driver is None:
                expression = "false"
            else:
                instance, pin = driver
                if instance == "<port>":
                    expression = self.source(("port", pin))
                else:
                    kind = design.kind(instance)
                    master = design.module.instances[instance][0]
                    if kind == "tie":
                        expression = "true" if master.startswith("TIEHI") else "false"
                    elif kind != "logic":
                        expression = self.source(source_key(design, instance, pin))
                    else:
                        pins = design.instance_pins[instance]
                        _, inputs, tree = self.compiled[(master, pin)]
                        pending = [pins[item] for item in inputs
                                   if item in pins and self.label(design_name, pins[item]) not in self.defined]
                        if pending:
                            stack.extend(pending)
                            continue
                        names = {item: (self.label(design_name, pins[item]) if item in pins else "false")
                                 for item in inputs}
                        expression = smt_code(tree, names)
            self.send("(define-fun %s () Bool %s)" % (label, expression))
            self.defined.add(label)
            stack.pop()
        return self.label(design_name, net)

    def join(self, design_name, net, other):
        """Later definitions read the net as the other one, to which it was proved equal."""
        self.alias[(design_name, net)] = self.label(*other)

    def equal(self, first, second):
        """True, False, or raises when the solver gives no answer."""
        left = self.define(*first)
        right = self.define(*second)
        self.queries += 1
        self.send("(push 1)")
        self.send("(assert (not (= %s %s)))" % (left, right))
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        raise SystemExit("the solver gave no answer (%s) for %s against %s" % (answer, first, second))


def endpoints(design):
    """Endpoint key to net: data pins of sequential cells, macro inputs, output ports."""
    found = {}
    for instance, (master, pins) in design.module.instances.items():
        kind = design.kind(instance)
        if kind not in ("sequential", "macro"):
            continue
        for pin, net in design.instance_pins.get(instance, {}).items():
            if design.direction(master, pin) != "input" or pin in CLOCK_PINS:
                continue
            if kind == "sequential" and pin in ("SE", "SI"):
                continue
            found[endpoint_key(design, instance, pin)] = net
    for port, net in design.outputs.items():
        found[("port", port)] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--start", required=True, help="synthesized netlist that the routed one was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--solver", default="z3 -in")
    args = parser.parse_args()

    cells = liberty_cells(args.lib)
    macros = {}
    for path in args.macro_lef:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            macros[macro.group(1)] = pins
    compiled = compile_functions(cells)
    mask = (1 << WIDTH) - 1
    generator = random.Random(SEED)
    source_values = {}

    # a quarter of the patterns with sources mostly 0, a quarter mostly 1
    quarter = WIDTH // 4

    def values(key):
        if key not in source_values:
            uniform = generator.getrandbits(2 * quarter)
            sparse = (1 << quarter) - 1
            dense = 0
            for _ in range(4):
                sparse &= generator.getrandbits(quarter)
                dense |= generator.getrandbits(quarter)
            source_values[key] = uniform | (sparse << (2 * quarter)) | (dense << (3 * quarter))
        return source_values[key]

    routed = Design(args.routed, cells, macros)
    start = Design(args.start, cells, macros)
    new = Design(args.new, cells, macros)
    unknown = sorted({master for design in (routed, start, new)
                      for master, _ in design.module.instances.values()
                      if master not in cells and master not in macros})
    if unknown:
        sys.exit("no Liberty or LEF for: %s" % " ".join(unknown))

    simulations = {name: Simulation(design, compiled, mask, values)
                   for name, design in (("routed", routed), ("start", start), ("new", new))}
    routed_ends = endpoints(routed)
    start_ends = endpoints(start)
    new_ends = endpoints(new)

    prover = Prover({"routed": routed, "start": start, "new": new}, compiled, args.solver.split())

    # nets of the routed netlist by function
    candidates = {}
    for net, (instance, pin) in sorted(routed.driver.items()):
        if instance == "<port>" or pin in CLOCK_PINS or net.startswith(("clknet", "scan_enable")):
            continue
        if routed.kind(instance) not in ("logic", "sequential", "macro", "tie"):
            continue
        candidates.setdefault(simulations["routed"].value(net), []).append(net)

    # Nets of the other netlists are proved equal to routed nets from the
    # sources up, so that each proof sees the nets below it as shared.
    def sweep(design_name):
        design = designs[design_name]
        order = []
        seen = set()
        for root in sorted(design.driver):
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                instance, pin = design.driver[net]
                if instance != "<port>" and design.kind(instance) == "logic":
                    master = design.module.instances[instance][0]
                    pins = design.instance_pins[instance]
                    for item in compiled[(master, pin)][1]:
                        if item in pins and pins[item] not in seen and pins[item] in design.driver:
                            stack.append((pins[item], False))
        joined = 0
        for net in order:
            instance, pin = design.driver[net]
            if instance == "<port>" or design.kind(instance) != "logic":
                continue
            for other in candidates.get(simulations[design_name].value(net), [])[:4]:
                if prover.equal((design_name, net), ("routed", other)):
                    prover.join(design_name, net, ("routed", other))
                    equal_nets[design_name][net] = other
                    joined += 1
                    break
        print("%s: %d of %d nets proved equal to routed nets, %d proofs" % (
            design_name, joined, len(order), prover.queries))

    designs = {"routed": routed, "start": start, "new": new}
    equal_nets = {"new": {}, "start": {}}
    sweep("new")

    def differs(a_name, a_ends, b_name, b_ends, keys=None):
        changed, only_a = [], []
        for key in (a_ends if keys is None else keys):
            net = a_ends[key]
            if key not in b_ends:
                only_a.append(key)
            elif simulations[a_name].value(net) != simulations[b_name].value(b_ends[key]):
                changed.append(key)
            elif not prover.equal((a_name, net), (b_name, b_ends[key])):
                changed.append(key)
        return changed, only_a

    new_changed, new_only = differs("new", new_ends, "routed", routed_ends)
    start_keys = [key for key in new_changed if key in start_ends]
    if start_keys:
        sweep("start")
    layout_changed, _ = differs("start", start_ends, "routed", routed_ends, start_keys)
    baseline = set(layout_changed)
    changed = [key for key in new_changed if key not in baseline]
    routed_only = [key for key in routed_ends if key not in new_ends]
    added_registers = sorted({key[1] for key in new_only if key[0] == "register"})
    removed_registers = sorted({key[1] for key in routed_only if key[0] == "register"
                                and key[1] not in {item[1] for item in new_ends if item[0] == "register"}
                                and not key[1].startswith("scan_lockup")})
    if removed_registers:
        sys.exit("registers of the routed netlist missing in the new one: %s" % " ".join(removed_registers))
    print("endpoints compared %d, proofs %d" % (len(new_ends), prover.queries))

    # nets added by the patch, by function, for reuse within it
    reusable = {}

    def usable(net):
        driver = routed.driver.get(net)
        return driver is not None and driver[0] != "<port>" and routed.kind(driver[0]) != "tie"

    edits = []
    added_cells = []
    new_sim = simulations["new"]
    mapped = {}
    counter = {"net": 0, "cell": 0}
    register_nets = {}

    # new registers first, so that cones can read their outputs
    new_register_instances = {}
    for instance in new.module.instances:
        if new.kind(instance) == "sequential" and base_name(instance) in added_registers:
            new_register_instances[instance] = base_name(instance)
    for instance, name in sorted(new_register_instances.items()):
        master = new.module.instances[instance][0]
        for pin, net in new.instance_pins[instance].items():
            if new.direction(master, pin) == "output":
                counter["net"] += 1
                net_name = "eco_net_%d" % counter["net"]
                edits.append(("net", net_name))
                register_nets[(name, pin)] = net_name
                mapped[net] = net_name

    routed_by_base = {}
    for instance in routed.module.instances:
        if routed.kind(instance) == "sequential":
            routed_by_base[base_name(instance)] = instance

    def routed_source(driver):
        """Routed net of a port, register or macro output of the new netlist."""
        instance, pin = driver
        if instance == "<port>":
            net = routed.find(pin)
            loads = routed.loads.get(net, [])
            if len(loads) == 1 and routed.module.instances[loads[0][0]][0].startswith("BUF"):
                buffer = loads[0][0]
                return [item for name, item in routed.instance_pins[buffer].items() if name == "Y"][0]
            return net
        if new.kind(instance) == "sequential":
            routed_instance = routed_by_base.get(base_name(instance))
            if routed_instance is None:
                raise SystemExit("register %s has no counterpart in the routed netlist" % instance)
            return routed.instance_pins[routed_instance][pin]
        if instance not in routed.instance_pins:
            raise SystemExit("block %s has no counterpart in the routed netlist" % instance)
        return routed.instance_pins[instance][pin]

    def resolve(net):
        """Routed net that carries the new netlist's net, adding cells as needed."""
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = new_sim.value(current)
            match = equal_nets["new"].get(current)
            if match is None:
                for design_name, candidate, routed_net in reusable.get(value, [])[:4]:
                    if design_name == "new" and prover.equal(("new", current), (design_name, candidate)):
                        match = routed_net
                        break
            if match is not None and not usable(match):
                match = None
            if match is not None:
                mapped[current] = match
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is not None and (driver[0] == "<port>" or new.kind(driver[0]) in ("sequential", "macro")):
                mapped[current] = routed_source(driver)
                stack.pop()
                continue
            if driver is None or new.kind(driver[0]) not in ("logic", "tie"):
                raise SystemExit("net %s of the new netlist has no counterpart and no gate to copy" % current)
            instance, pin = driver
            master = new.module.instances[instance][0]
            pins = new.instance_pins[instance]
            inputs = [name for name, bit in pins.items() if new.direction(master, name) == "input"]
            pending = [pins[name] for name in inputs if pins[name] not in mapped]
            if pending:
                stack.extend(pending)
                continue
            counter["cell"] += 1
            counter["net"] += 1
            cell_name = "eco_cell_%d" % counter["cell"]
            net_name = "eco_net_%d" % counter["net"]
            edits.append(("net", net_name))
            edits.append(("cell", cell_name, master))
            for name in inputs:
                edits.append(("connect", cell_name, name, mapped[pins[name]]))
            edits.append(("connect", cell_name, pin, net_name))
            added_cells.append((cell_name, master, instance))
            mapped[current] = net_name
            reusable.setdefault(value, []).insert(0, ("new", current, net_name))
            stack.pop()
        return mapped[net]

    reconnected = []

    for key in sorted(changed):
        net = resolve(new_ends[key])
        if key[0] == "register":
            instance = routed_by_base[key[1]]
            pin = key[2]
        elif key[0] == "instance":
            instance, pin = key[1], key[2]
        else:
            raise SystemExit("output port %s changed: not handled" % key[1])
        edits.append(("reconnect", instance, pin, net))
        reconnected.append([instance, pin, net])

    added_register_cells = []
    for instance, name in sorted(new_register_instances.items()):
        master = new.module.instances[instance][0]
        cell_name = instance
        edits.append(("register", cell_name, args.scan_flop, name))
        pins = new.instance_pins[instance]
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                continue
            if new.direction(master, pin) == "output":
                edits.append(("connect", cell_name, pin, register_nets[(name, pin)]))
            else:
                edits.append(("connect", cell_name, pin, resolve(net)))
        added_register_cells.append(cell_name)

    # cells of the routed netlist left without loads, counting the patch's
    loads = {}
    for net, items in routed.loads.items():
        loads[net] = [(instance, pin) for instance, pin in items
                      if routed.direction(routed.module.instances[instance][0], pin) != "output"]
    for edit in edits:
        if edit[0] == "reconnect":
            _, instance, pin, net = edit
            old = routed.instance_pins[instance][pin]
            loads[old] = [item for item in loads.get(old, []) if item != (instance, pin)]
            loads.setdefault(net, []).append((instance, pin))
        elif edit[0] == "connect":
            _, instance, pin, net = edit
            loads.setdefault(net, []).append((instance, pin))
    removed = []
    ports = set(routed.outputs.values())
    queue = [net for net in loads]
    removed_set = set()
    while queue:
        net = queue.pop()
        if net in ports or loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        instance = driver[0]
        if instance in removed_set or routed.kind(instance) not in ("logic", "tie"):
            continue
        outputs = [pin_net for pin, pin_net in routed.instance_pins[instance].items()
                   if routed.direction(routed.module.instances[instance][0], pin) == "output"]
        if any(loads.get(item) or item in ports for item in outputs):
            continue
        removed_set.add(instance)
        removed.append(instance)
        for pin, pin_net in routed.instance_pins[instance].items():
            if routed.direction(routed.module.instances[instance][0], pin) == "input":
                loads[pin_net] = [item for item in loads.get(pin_net, []) if item[0] != instance]
                queue.append(pin_net)
    for instance in removed:
        edits.append(("remove", instance))

    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_diff.py from %s and %s\n" % (args.routed, args.new))
        for edit in edits:
            handle.write("eco_%s %s\n" % (edit[0], " ".join("{%s}" % item for item in edit[1:])))
    summary = {
        "changed_endpoints": [list(key) for key in sorted(changed)],
        "layout_only_differences": sorted(list(key) for key in baseline),
        "proofs": prover.queries,
        "added_registers": added_register_cells,
        "added_cells": [list(item) for item in added_cells],
        "reconnected": reconnected,
        "removed_cells": removed,
        "counts": {"changed_endpoints": len(changed), "added_cells": len(added_cells) + len(added_register_cells),
                   "removed_cells": len(removed)},
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("changed endpoints %d, cells added %d (registers %d), cells removed %d, layout-only differences %d, "
          "proofs %d" % (len(changed), len(added_cells) + len(added_register_cells), len(added_register_cells),
                         len(removed), len(baseline), prover.queries))


if __name__ == "__main__":
    main()
