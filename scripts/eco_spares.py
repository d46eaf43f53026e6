#!/usr/bin/env python3
"""Functional patch of a routed netlist with spare cells, in metal alone.

The endpoints of the routed and the new netlist are compared as for the
slot-stop change (scripts/eco_diff.py), with the spare cells left out. Each
changed endpoint is mended by replacing one net of the routed netlist with a
net of the new one (at all its loads, or at the endpoint's pin alone),
chosen by simulation and proved by the solver, with the fewest gates. The logic of each
replacement is collapsed to a function of nets that the routed netlist
already carries, mapped onto the cell types that the spare clusters hold,
and given the nearest free spare of each type within the distance rule of
the registers that it serves. A new register takes a spare flop on its
clock. The edits are written as Tcl for the layout database, with the list
of taken spares in JSON.

With --check, the edited netlist is compared instead with the new one by the
solver, with each taken spare flop standing for the register that it holds.
"""

import argparse
import itertools
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff as base  # noqa: E402

SPARE = "spare_"
MAX_LEAVES = 6
MAX_FANOUT_CONE = 3000
SEARCH_DEPTH = 6


# designs without their spare cells

def real(instance):
    return not instance.startswith(SPARE)


def endpoints(design, flop_names=None):
    found = {}
    for key, net in base.endpoints(design).items():
        if key[0] == "register" and key[1].startswith(SPARE):
            if flop_names and key[1] in flop_names:
                found[("register", flop_names[key[1]], key[2])] = net
            continue
        if key[0] == "instance" and key[1].startswith(SPARE):
            continue
        found[key] = net
    return found


def read_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            macros[macro.group(1)] = pins
    return macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_places(path, sizes):
    """Centre of every component, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        width, height = sizes.get(master, (0.0, 0.0))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2, master)
    return places


# the routed netlist evaluated with nets replaced

class Patched:
    def __init__(self, design, compiled, simulation, mask):
        self.design = design
        self.compiled = compiled
        self.simulation = simulation
        self.mask = mask
        self.fanout = defaultdict(list)
        for net, items in design.loads.items():
            for instance, pin in items:
                if design.kind(instance) == "logic" and design.direction(design.module.instances[instance][0],
                                                                         pin) == "input":
                    self.fanout[net].append(instance)

    def cone(self, net, limit):
        """Nets below net in topological order, or None past the limit."""
        order, seen, stack = [], set(), [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            for instance in self.fanout.get(current, []):
                for pin, out in self.design.instance_pins[instance].items():
                    if self.design.direction(self.design.module.instances[instance][0], pin) == "output" \
                            and out not in seen:
                        stack.append((out, False))
            if len(seen) > limit:
                return None
        order.reverse()
        return order

    def evaluate(self, overrides, order):
        """Values of the nets in order with overrides, reading the rest from the simulation."""
        values = dict(overrides)
        design = self.design
        for net in order:
            if net in values:
                continue
            driver = design.driver.get(net)
            if driver is None or driver[0] == "<port>" or design.kind(driver[0]) != "logic":
                continue
            instance, pin = driver
            master = design.module.instances[instance][0]
            pins = design.instance_pins[instance]
            code, inputs, _ = self.compiled[(master, pin)]
            arguments = {}
            for name in inputs:
                if name not in pins:
                    arguments[name] = 0
                    continue
                source = pins[name]
                arguments[name] = values[source] if source in values else self.simulation.value(source)
            values[net] = eval(code, {"MASK": self.mask}, {"v": arguments})
        return values


# two-level covers and the spare cells' functions

def prime_cover(table, count):
    """A small sum of products of the minterms of table, as lists of (leaf, polarity)."""
    minterms = [index for index, value in enumerate(table) if value]
    if not minterms:
        return []
    implicants = {(index, 0) for index in minterms}
    primes = set()
    while implicants:
        merged = set()
        used = set()
        for first in implicants:
            for second in implicants:
                if first[1] == second[1] and bin(first[0] ^ second[0]).count("1") == 1 \
                        and not (first[0] ^ second[0]) & first[1]:
                    difference = first[0] ^ second[0]
                    merged.add((first[0] & ~difference, first[1] | difference))
                    used.add(first)
                    used.add(second)
        primes |= implicants - used
        implicants = merged
    cover = []
    remaining = set(minterms)

    def covers(prime, minterm):
        return (minterm & ~prime[1]) == (prime[0] & ~prime[1])

    while remaining:
        best = max(sorted(primes), key=lambda prime: (sum(1 for m in remaining if covers(prime, m)),
                                                       bin(prime[1]).count("1")))
        cover.append(best)
        remaining -= {m for m in remaining if covers(best, m)}
    cubes = []
    for value, free in cover:
        cube = []
        for leaf in range(count):
            bit = 1 << (count - 1 - leaf)
            if not free & bit:
                cube.append((leaf, 1 if value & bit else 0))
        cubes.append(cube)
    return cubes


# Spare cell types by structure: AND terms of an AND-OR cell, OR terms of an
# OR-AND cell, and the inverting and odd ones by name.
STRUCTURE = {
    "INVx1": ("inv", None), "BUFx2": ("buf", None), "XOR2x1": ("xor", None),
    "NAND2x1": ("nand", [2]), "NOR2x1": ("nor", [2]),
    "AND2x2": ("ao", [2]), "AND3x1": ("ao", [3]), "AND4x1": ("ao", [4]), "AND5x1": ("ao", [5]),
    "OR2x2": ("oa", [2]), "OR4x1": ("oa", [4]),
    "AO21x1": ("ao", [2, 1]), "AO32x1": ("ao", [3, 2]), "AO33x2": ("ao", [3, 3]),
    "AO221x1": ("ao", [2, 2, 1]), "AO332x1": ("ao", [3, 3, 2]),
    "OA21x2": ("oa", [2, 1]), "OA22x2": ("oa", [2, 2]), "OA211x2": ("oa", [2, 1, 1]),
    "OA332x1": ("oa", [3, 3, 2]),
}
# AND and OR gates are one term of their kind; the terms of a cell as its pins
TERM_PINS = {
    "AND2x2": [["A", "B"]], "AND3x1": [["A", "B", "C"]], "AND4x1": [["A", "B", "C", "D"]],
    "AND5x1": [["A", "B", "C", "D", "E"]], "OR2x2": [["A"], ["B"]], "OR4x1": [["A"], ["B"], ["C"], ["D"]],
    "AO21x1": [["A1", "A2"], ["B"]], "AO32x1": [["A1", "A2", "A3"], ["B1", "B2"]],
    "AO33x2": [["A1", "A2", "A3"], ["B1", "B2", "B3"]], "AO221x1": [["A1", "A2"], ["B1", "B2"], ["C"]],
    "AO332x1": [["A1", "A2", "A3"], ["B1", "B2", "B3"], ["C1", "C2"]],
    "OA21x2": [["A1", "A2"], ["B"]], "OA22x2": [["A1", "A2"], ["B1", "B2"]],
    "OA211x2": [["A1", "A2"], ["B"], ["C"]], "OA332x1": [["A1", "A2", "A3"], ["B1", "B2", "B3"], ["C1", "C2"]],
    "NAND2x1": [["A", "B"]], "NOR2x1": [["A"], ["B"]],
}


def short_type(master):
    return master.split("_ASAP7")[0]


def fit_terms(terms, slots):
    """Assign each term (a list of literals) to a slot of at least its size; None if they don't fit."""
    order = sorted(range(len(terms)), key=lambda index: -len(terms[index]))
    free = sorted(range(len(slots)), key=lambda index: slots[index])
    placed = {}
    for index in order:
        choice = [slot for slot in free if slots[slot] >= len(terms[index])]
        if not choice:
            return None
        placed[choice[0]] = terms[index]
        free.remove(choice[0])
    return placed


def match_cell(master, sop, pos, count):
    """Pin plan of one spare cell for a function given as a cover of itself (sop) and of its complement
    (pos), or None. A pin plan maps each input pin to ('leaf', index, polarity), ('const', 0|1)."""
    kind, _ = STRUCTURE[short_type(master)]
    terms_of = TERM_PINS.get(short_type(master))

    def plan_ao(cubes, pins_terms):
        slots = [len(term) for term in pins_terms]
        placed = fit_terms(cubes, slots)
        if placed is None:
            return None
        plan = {}
        for slot, term_pins in enumerate(pins_terms):
            literals = placed.get(slot)
            for position, pin in enumerate(term_pins):
                if literals is None:
                    # an unused AND term stays on the tie-low net, which holds it at 0
                    plan[pin] = ("const", 0)
                else:
                    # an unused input of a used AND term repeats one of the term's signals
                    leaf, polarity = literals[min(position, len(literals) - 1)]
                    plan[pin] = ("leaf", leaf, polarity)
        return plan

    def plan_oa(clauses, pins_terms):
        slots = [len(term) for term in pins_terms]
        placed = fit_terms(clauses, slots)
        if placed is None:
            return None
        plan = {}
        for slot, term_pins in enumerate(pins_terms):
            literals = placed.get(slot)
            for position, pin in enumerate(term_pins):
                if literals is None:
                    # an unused OR term must be 1
                    plan[pin] = ("const", 1)
                elif position < len(literals):
                    leaf, polarity = literals[position]
                    plan[pin] = ("leaf", leaf, polarity)
                else:
                    plan[pin] = ("const", 0)
        return plan

    # products of sums: the complement's cubes, each inverted into an OR clause
    clauses = [[(leaf, 1 - polarity) for leaf, polarity in cube] for cube in pos]
    if kind == "ao" and master.startswith(("AND",)):
        # one AND term: the function must be a single cube
        if len(sop) == 1:
            return plan_ao(sop, terms_of)
        return None
    if kind == "ao":
        if sop:
            return plan_ao(sop, terms_of)
        return None
    if kind == "oa" and master.startswith("OR"):
        # OR gate: every cube a single literal
        if sop and all(len(cube) == 1 for cube in sop):
            return plan_or(sop, [pin for term in terms_of for pin in term])
        return None
    if kind == "oa":
        if pos and clauses:
            return plan_oa(clauses, terms_of)
        return None
    if kind == "nand":
        # NAND2: complement is one cube of at most two literals
        if len(pos) == 1 and 1 <= len(pos[0]) <= 2:
            literals = pos[0]
            return {"A": ("leaf",) + literals[0], "B": ("leaf",) + literals[-1]}
        return None
    if kind == "nor":
        if pos and all(len(cube) == 1 for cube in pos) and len(pos) <= 2:
            literals = [cube[0] for cube in pos]
            return {"A": ("leaf",) + literals[0], "B": ("leaf",) + literals[-1]}
        return None
    if kind == "inv":
        if len(pos) == 1 and len(pos[0]) == 1:
            return {"A": ("leaf",) + pos[0][0]}
        return None
    if kind == "buf":
        if len(sop) == 1 and len(sop[0]) == 1:
            return {"A": ("leaf",) + sop[0][0]}
        return None
    if kind == "xor":
        return None
    return None


def plan_or(cubes, pins):
    if len(cubes) > len(pins):
        return None
    plan = {}
    for index, pin in enumerate(pins):
        if index < len(cubes):
            plan[pin] = ("leaf",) + cubes[index][0]
        else:
            # an unused input of an OR term stays on the tie-low net
            plan[pin] = ("const", 0)
    return plan


def evaluate_plan(cells, compiled, master, plan, count):
    """Truth table of a spare cell under a pin plan."""
    output = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "output"][0]
    code, inputs, _ = compiled[(master, output)]
    table = []
    for bits in itertools.product((0, 1), repeat=count):
        arguments = {}
        for name in inputs:
            item = plan.get(name, ("const", 0))
            if item[0] == "const":
                arguments[name] = item[1]
            else:
                arguments[name] = bits[item[1]] if item[2] else 1 - bits[item[1]]
        table.append(eval(code, {"MASK": 1}, {"v": arguments}) & 1)
    return tuple(table)


# the spare cells of the layout

class Spares:
    def __init__(self, routed, places, distance, avoid=()):
        self.routed = routed
        self.places = places
        self.distance = distance
        self.avoid = set(avoid)
        self.free = defaultdict(list)
        self.flops = []
        self.tie_high = {}
        self.taken = {}
        for instance, (master, _) in routed.module.instances.items():
            if not instance.startswith(SPARE):
                continue
            cluster = instance.split("_")[1]
            if master.startswith("TIEHI"):
                self.tie_high[cluster] = instance
            elif master.startswith("TIELO"):
                continue
            elif routed.kind(instance) == "sequential":
                self.flops.append(instance)
            else:
                self.free[short_type(master)].append(instance)

    def reach(self, instance, registers):
        x, y, _ = self.places[instance]
        worst = 0.0
        for register in registers:
            rx, ry, _ = self.places[register]
            worst = max(worst, abs(x - rx) + abs(y - ry))
        return worst

    def nearest(self, kind, registers, flops=False, clock=None):
        pool = self.flops if flops else self.free.get(kind, [])
        best = None
        for instance in pool:
            if instance in self.taken or instance in self.avoid:
                continue
            if flops and clock is not None and clock_net(self.routed, instance) != clock:
                continue
            worst = self.reach(instance, registers)
            if best is None or worst < best[0]:
                best = (worst, instance)
        return best


def clock_net(design, instance):
    return design.instance_pins.get(instance, {}).get("CLK")


def clock_root(design, net):
    """The port or first register driving a clock net, through buffers and clock gates."""
    for _ in range(50):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return driver[1] if driver else net
        instance = driver[0]
        pins = design.instance_pins[instance]
        follow = "CLK" if "CLK" in pins and "GCLK" in pins else "A" if "A" in pins else None
        if follow is None:
            return instance
        net = pins[follow]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--start", required=True, help="synthesized netlist that the routed one was built from "
                        "(with --check, the routed netlist before the edits)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--def", dest="def_file", help="routed layout, for the places of registers and spares")
    parser.add_argument("--distance", type=float, default=25.0)
    parser.add_argument("--avoid", action="append", default=[],
                        help="a spare instance that the change must not take, such as one whose pins the router "
                             "could not reach")
    parser.add_argument("--tcl")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--check", help="summary of the patch: compare the routed (edited) netlist with the new one")
    parser.add_argument("--solver", default="z3 -in")
    args = parser.parse_args()

    cells = base.liberty_cells(args.lib)
    macros = read_macros(args.macro_lef)
    compiled = base.compile_functions(cells)
    mask = (1 << base.WIDTH) - 1
    generator = random.Random(base.SEED)
    source_values = {}
    quarter = base.WIDTH // 4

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

    routed = base.Design(args.routed, cells, macros)
    new = base.Design(args.new, cells, macros)
    start = base.Design(args.start, cells, macros)
    unknown = sorted({master for design in (routed, start, new) for master, _ in design.module.instances.values()
                      if master not in cells and master not in macros})
    if unknown:
        sys.exit("no Liberty or LEF for: %s" % " ".join(unknown))

    # a taken spare flop stands for the register that it holds
    flop_names = {}
    taken_list = None
    if args.check:
        taken_list = json.load(open(args.check))
        for item in taken_list["taken"]:
            if item.get("register"):
                flop_names[item["name"]] = base.base_name(item["register"])

    plain_source_key = base.source_key

    def source_key(design, instance, pin):
        key = plain_source_key(design, instance, pin)
        if key[0] == "register" and key[1] in flop_names:
            return ("register", flop_names[key[1]], pin)
        return key

    base.source_key = source_key
    simulations = {name: base.Simulation(design, compiled, mask, values)
                   for name, design in (("routed", routed), ("start", start), ("new", new))}
    routed_ends = endpoints(routed, flop_names)
    start_ends = endpoints(start)
    new_ends = endpoints(new)
    designs = {"routed": routed, "start": start, "new": new}
    prover = base.Prover(designs, compiled, args.solver.split())

    candidates = {}
    for net, (instance, pin) in sorted(routed.driver.items()):
        if instance == "<port>" or pin in base.CLOCK_PINS or net.startswith(("clknet", "scan_enable")):
            continue
        if instance.startswith(SPARE) and instance not in flop_names:
            continue
        if routed.kind(instance) not in ("logic", "sequential", "macro", "tie"):
            continue
        candidates.setdefault(simulations["routed"].value(net), []).append(net)

    equal_nets = {"new": {}, "start": {}}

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

    if args.check:
        # the edited netlist against the new one, and where the layout alone
        # differs (scan stitching) against the routed netlist before the edits
        recorded = {tuple(key) for key in taken_list["layout_only_differences"]}
        differ, only_new = differs("new", new_ends, "routed", routed_ends)
        problems = [key for key in differ if key not in recorded]
        layout_keys = [key for key in differ if key in recorded]
        if layout_keys:
            sweep("start")
        still, _ = differs("start", start_ends, "routed", routed_ends, layout_keys)
        problems += still
        missing = sorted({key[1] for key in only_new if key[0] == "register"})
        result = {"differing_endpoints": [list(key) for key in problems], "missing_registers": missing,
                  "layout_only_differences": len(layout_keys), "endpoints": len(new_ends),
                  "proofs": prover.queries}
        with open(args.summary, "w") as handle:
            json.dump(result, handle, indent=1)
        for key in problems:
            print("differs: %s" % (key,))
        for name in missing:
            print("register missing in the edited netlist: %s" % name)
        if problems or missing:
            sys.exit("the edited netlist differs from the new one at %d endpoints" % (len(problems) + len(missing)))
        print("the edited netlist equals the new one at all %d endpoints (%d as the layout left them), %d proofs"
              % (len(new_ends), len(layout_keys), prover.queries))
        return

    new_changed, new_only = differs("new", new_ends, "routed", routed_ends)
    start_keys = [key for key in new_changed if key in start_ends]
    if start_keys:
        sweep("start")
    layout_changed, _ = differs("start", start_ends, "routed", routed_ends, start_keys)
    baseline = set(layout_changed)
    changed = sorted(key for key in new_changed if key not in baseline)
    routed_only = [key for key in routed_ends if key not in new_ends]
    added_registers = sorted({key[1] for key in new_only if key[0] == "register"})
    removed_registers = sorted({key[1] for key in routed_only if key[0] == "register"
                                and key[1] not in {item[1] for item in new_ends if item[0] == "register"}
                                and not key[1].startswith("scan_lockup")})
    if removed_registers:
        sys.exit("registers of the routed netlist missing in the new one: %s" % " ".join(removed_registers))
    print("endpoints compared %d, changed %d, new registers %d, layout-only differences %d, proofs %d" % (
        len(new_ends), len(changed), len(added_registers), len(baseline), prover.queries))

    if not args.tcl or not args.def_file:
        sys.exit("--tcl and --def are needed to write a patch")
    sizes = lef_sizes(args.cell_lef + args.macro_lef)
    places = def_places(args.def_file, sizes)
    spares = Spares(routed, places, args.distance, args.avoid)
    routed_sim = simulations["routed"]
    new_sim = simulations["new"]
    patched = Patched(routed, compiled, routed_sim, mask)

    routed_by_base = {}
    for instance in routed.module.instances:
        if routed.kind(instance) == "sequential" and real(instance):
            routed_by_base[base.base_name(instance)] = instance

    def endpoint_instance(key):
        if key[0] == "register":
            return routed_by_base[key[1]], key[2]
        if key[0] == "instance":
            return key[1], key[2]
        raise SystemExit("output port %s changed: not handled" % key[1])

    # new registers take spare flops on their clock; their outputs are known nets
    new_register_instances = {}
    for instance in new.module.instances:
        if new.kind(instance) == "sequential" and base.base_name(instance) in added_registers:
            new_register_instances[instance] = base.base_name(instance)

    # nets of the new netlist that the routed one carries, or will once the spare flops are taken
    known = {}

    def counterpart(net):
        if net in known:
            return known[net]
        match = equal_nets["new"].get(net)
        if match is not None:
            driver = routed.driver.get(match)
            if driver is not None and driver[0] != "<port>" and routed.kind(driver[0]) == "tie":
                match = None
        if match is None:
            driver = new.driver.get(net)
            if driver is not None and (driver[0] == "<port>" or new.kind(driver[0]) in ("sequential", "macro")) \
                    and new_register_instances.get(driver[0]) is None:
                instance, pin = driver
                if instance == "<port>":
                    match = routed.find(pin)
                elif new.kind(instance) == "sequential":
                    match = routed.instance_pins[routed_by_base[base.base_name(instance)]][pin]
                else:
                    match = routed.instance_pins[instance][pin]
        known[net] = match
        return match

    def cone_of(net):
        """Gates of the new netlist from net down to nets with counterparts, and those leaves."""
        gates, leaves, seen, stack = [], [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if counterpart(current) is not None or current in flop_outputs:
                leaves.append(current)
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "<port>" or new.kind(driver[0]) not in ("logic", "tie"):
                raise SystemExit("net %s of the new netlist has no counterpart and no gate to copy" % current)
            instance, pin = driver
            gates.append(instance)
            master = new.module.instances[instance][0]
            for name, bit in new.instance_pins[instance].items():
                if new.direction(master, name) == "input":
                    stack.append(bit)
        return gates, sorted(leaves)

    flop_outputs = {}
    for instance in new_register_instances:
        master = new.module.instances[instance][0]
        for pin, net in new.instance_pins[instance].items():
            if new.direction(master, pin) == "output":
                flop_outputs[net] = (instance, pin)

    # candidate replacements: a routed net (at all loads) or an endpoint pin, by a net of the new netlist
    new_values = {key: new_sim.value(new_ends[key]) for key in changed}
    remaining = [key for key in changed if key[0] != "register" or key[1] not in added_registers]
    routed_cone = set()
    for key in remaining:
        stack = [(routed_ends[key], 0)]
        while stack:
            net, depth = stack.pop()
            if net in routed_cone or depth > SEARCH_DEPTH:
                continue
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "<port>" or routed.kind(driver[0]) != "logic":
                continue
            routed_cone.add(net)
            master = routed.module.instances[driver[0]][0]
            for name, bit in routed.instance_pins[driver[0]].items():
                if routed.direction(master, name) == "input":
                    stack.append((bit, depth + 1))
    new_cone = set()
    for key in changed:
        stack = [(new_ends[key], 0)]
        while stack:
            net, depth = stack.pop()
            if net in new_cone or depth > SEARCH_DEPTH + 2:
                continue
            if counterpart(net) is not None:
                continue
            new_cone.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] == "<port>" or new.kind(driver[0]) != "logic":
                continue
            master = new.module.instances[driver[0]][0]
            for name, bit in new.instance_pins[driver[0]].items():
                if new.direction(master, name) == "input":
                    stack.append((bit, depth + 1))
    by_value = defaultdict(list)
    for net in sorted(new_cone):
        by_value[new_sim.value(net)].append(net)
    print("replacement search: %d routed nets, %d new nets" % (len(routed_cone), len(new_cone)))

    routed_end_of_net = defaultdict(list)
    for key, net in routed_ends.items():
        routed_end_of_net[net].append(key)

    cones = {}

    def check_override(old_net, value):
        if old_net not in cones:
            cones[old_net] = patched.cone(old_net, MAX_FANOUT_CONE)
        order = cones[old_net]
        if order is None:
            return None
        result = patched.evaluate({old_net: value}, order)
        fixed = []
        for net in order:
            for key in routed_end_of_net.get(net, []):
                wanted = new_values.get(key)
                if wanted is None:
                    wanted = new_sim.value(new_ends[key]) if key in new_ends else None
                    if wanted is None or key in baseline:
                        continue
                if result[net] != wanted:
                    return None
                if key in remaining:
                    fixed.append(key)
        return fixed

    # A replacement found by simulation is proved by the solver before it is
    # taken, since a condition that random values seldom meet (an access to
    # one register address) can hide a difference at other endpoints.
    overrides = {}
    plain_label = prover.label
    namespace = {"name": None, "cone": set()}

    def patched_label(design_name, net):
        if design_name == namespace["name"]:
            if net in overrides:
                return plain_label("new", overrides[net])
            if net not in namespace["cone"]:
                return plain_label("routed", net)
        return plain_label(design_name, net)

    prover.label = patched_label

    def prove_override(old_net, new_net):
        namespace["name"] = "patched%d" % (len(choices) * 1000 + len(rejected))
        designs[namespace["name"]] = routed
        overrides[old_net] = new_net
        for net in overrides.values():
            prover.define("new", net)
        namespace["cone"] = set()
        for net in overrides:
            namespace["cone"] |= set(cones[net] or [])
        good = True
        for net in cones[old_net]:
            for key in routed_end_of_net.get(net, []):
                if key not in new_ends or key in baseline:
                    continue
                if not prover.equal((namespace["name"], net), ("new", new_ends[key])):
                    good = False
                    break
            if not good:
                break
        if not good:
            del overrides[old_net]
        return good

    choices = []
    rejected = set()
    while remaining:
        options = []
        for old_net in sorted(routed_cone):
            for value, new_nets in by_value.items():
                fixed = check_override(old_net, value)
                if not fixed:
                    continue
                new_net = new_nets[0]
                gates, leaves = cone_of(new_net)
                options.append(((len(fixed), -len(gates), -len(leaves)), ("net", old_net), new_net, fixed))
        options.sort(key=lambda item: (item[0], item[1], item[2]), reverse=True)
        best = None
        for option in options:
            if (option[1], option[2]) in rejected:
                continue
            if prove_override(option[1][1], option[2]):
                best = option
                break
            rejected.add((option[1], option[2]))
            print("replacing %s by new net %s fails the solver" % (option[1][1], option[2]))
        # an endpoint's own pin, as the copy of release 1.1 did
        for key in remaining:
            gates, leaves = cone_of(new_ends[key])
            score = (1, -len(gates), -len(leaves))
            if best is None or score > best[0]:
                if best is not None and best[1][0] == "net":
                    del overrides[best[1][1]]
                best = (score, ("pin",) + endpoint_instance(key), new_ends[key], [key])
        choices.append(best)
        print("replace %s by new net %s: %d endpoints, %d gates" % (best[1], best[2], len(best[3]),
                                                                       -best[0][1]))
        if best[1][0] == "net":
            routed_sim.net_value[best[1][1]] = new_sim.value(best[2])
            order = patched.cone(best[1][1], MAX_FANOUT_CONE)
            for net, value in patched.evaluate({best[1][1]: new_sim.value(best[2])}, order).items():
                routed_sim.net_value[net] = value
        remaining = [key for key in remaining if key not in best[3]]
    prover.label = plain_label

    # the logic to build: each replacement's new net, and each new register's inputs
    targets = []
    for _, place, new_net, fixed in choices:
        if place[0] == "net":
            loads = [(instance, pin) for instance, pin in routed.loads.get(place[1], [])
                     if routed.direction(routed.module.instances[instance][0], pin) == "input"]
        else:
            loads = [(place[1], place[2])]
        serves = sorted({endpoint_instance(key)[0] for key in fixed})
        targets.append({"net": new_net, "loads": loads, "serves": serves, "replaced": place})
    edits = []
    taken = []
    counter = Counter()
    built = {}

    def take_flop(instance):
        master = new.module.instances[instance][0]
        # the registers that read it or that it shares logic with
        readers = set()
        for pin, net in new.instance_pins[instance].items():
            if new.direction(master, pin) != "output":
                continue
            for key, end_net in new_ends.items():
                gates, leaves = cone_of(end_net) if end_net not in flop_outputs else ([], [end_net])
                if net in leaves and key[0] == "register" and key[1] in routed_by_base:
                    readers.add(routed_by_base[key[1]])
        clock = None
        for register in sorted(readers):
            clock = clock_net(routed, register)
            break
        clock_root_wanted = clock_root(routed, clock) if clock else "clk"
        best = None
        for flop in spares.flops:
            if flop in spares.taken or clock_root(routed, clock_net(routed, flop)) != clock_root_wanted:
                continue
            worst = spares.reach(flop, readers) if readers else 0.0
            if best is None or worst < best[0]:
                best = (worst, flop)
        if best is None:
            raise SystemExit("no free spare flop on %s for %s" % (clock_root_wanted, instance))
        if readers and best[0] > args.distance:
            raise SystemExit("the nearest spare flop for %s is %.2f um from %s, over the rule of %.1f um" % (
                instance, best[0], " ".join(sorted(readers)), args.distance))
        flop = best[1]
        spares.taken[flop] = instance
        for pin, net in new.instance_pins[instance].items():
            if new.direction(master, pin) == "output":
                known[net] = routed.instance_pins[flop][pin]
        return flop, best[0], sorted(readers)

    flop_of = {}
    for instance in sorted(new_register_instances):
        flop_of[instance] = take_flop(instance)
    for instance in sorted(new_register_instances):
        flop, distance, readers = flop_of[instance]
        master = new.module.instances[instance][0]
        data = new.instance_pins[instance]["D"]
        targets.append({"net": data, "loads": [(flop, "D")], "serves": sorted(set(readers) | {flop}),
                        "replaced": ("pin", flop, "D"), "register": instance})

    complement_checked = {}

    def prove_complement(net, other):
        first = prover.define("routed", net)
        second = prover.define("routed", other)
        prover.send("(push 1)")
        prover.send("(assert (= %s %s))" % (first, second))
        prover.send("(check-sat)")
        prover.send("(pop 1)")
        prover.process.stdin.flush()
        return prover.process.stdout.readline().strip() == "unsat"

    def place_gate(kind, connections, serves):
        best = spares.nearest(kind, serves)
        if best is None:
            raise SystemExit("no free spare %s for %s" % (kind, " ".join(serves)))
        if best[0] > args.distance:
            raise SystemExit("the nearest free spare %s (%s) is %.2f um from %s, over the rule of %.1f um" % (
                kind, best[1], best[0], " ".join(serves), args.distance))
        instance = best[1]
        spares.taken[instance] = kind
        master = routed.module.instances[instance][0]
        counter["net"] += 1
        output = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "output"][0]
        net = "eco13_net_%d" % counter["net"]
        edits.append(("net", net))
        pins = {}
        for pin, (direction, _) in sorted(cells[master]["pins"].items()):
            if direction == "output":
                continue
            target = connections.get(pin, ("const", 0))
            if isinstance(target, tuple):
                if target[1] == 1:
                    high = tie_high_net(instance)
                    edits.append(("connect", instance, pin, high))
                    pins[pin] = high
                else:
                    pins[pin] = routed.instance_pins[instance][pin]
            else:
                edits.append(("connect", instance, pin, target))
                pins[pin] = target
        edits.append(("connect", instance, output, net))
        pins[output] = net
        cluster = instance.split("_")[1]
        taken.append({"name": instance, "cell": master, "cluster": cluster, "connections": pins,
                      "serves": sorted(serves), "distance_um": round(best[0], 2)})
        return net

    def tie_high_net(instance):
        cluster = instance.split("_")[1]
        tie = spares.tie_high.get(cluster)
        if tie is None:
            raise SystemExit("cluster %s has no tie-high cell" % cluster)
        net = routed.instance_pins.get(tie, {}).get("H")
        if net is None:
            net = "spare_%s_hi_0" % cluster
            if ("tiehigh", net) not in built:
                built[("tiehigh", net)] = net
                edits.append(("net", net))
                edits.append(("connect", tie, "H", net))
                routed.instance_pins.setdefault(tie, {})["H"] = net
        return net

    def build(net, serves):
        """Routed net carrying the new netlist's net, built from spares."""
        if counterpart(net) is not None:
            return counterpart(net)
        if ("net", net) in built:
            return built[("net", net)]
        gates, leaves = cone_of(net)
        result = None
        if len(leaves) <= MAX_LEAVES:
            result = build_function(net, leaves, serves)
        if result is None:
            # gate by gate: the driver's function over its own inputs
            instance, pin = new.driver[net]
            master = new.module.instances[instance][0]
            inputs = [bit for name, bit in sorted(new.instance_pins[instance].items())
                      if new.direction(master, name) == "input"]
            for bit in inputs:
                build(bit, serves)
            for bit in inputs:
                known.setdefault(bit, built.get(("net", bit), counterpart(bit)))
            result = build_function(net, sorted(set(inputs)), serves)
            if result is None:
                raise SystemExit("no spare cell type implements %s (%s)" % (net, master))
        built[("net", net)] = result
        known[net] = result
        return result

    def build_function(net, leaves, serves):
        count = len(leaves)
        # truth table of the net over its leaves, by simulating the new netlist's cone
        table = []
        for bits in itertools.product((0, 1), repeat=count):
            local = dict(zip(leaves, bits))
            table.append(local_value(net, local))
        table = tuple(table)
        complement = tuple(1 - value for value in table)
        sop = prime_cover(table, count)
        pos = prime_cover(complement, count)
        if not sop:
            raise SystemExit("net %s is constant 0 over its leaves" % net)
        if not pos:
            raise SystemExit("net %s is constant 1 over its leaves" % net)
        options = []
        for kind in sorted(spares.free):
            master = routed.module.instances[spares.free[kind][0]][0]
            if short_type(master) not in STRUCTURE:
                continue
            plan = match_cell(master, sop, pos, count)
            if plan is None:
                continue
            if evaluate_plan(cells, compiled, master, plan, count) != table:
                raise SystemExit("pin plan of %s for %s does not give its function" % (master, net))
            inversions = {(item[1]) for item in plan.values() if item[0] == "leaf" and not item[2]}
            ties = sum(1 for item in plan.values() if item[0] == "const" and item[1] == 1)
            size = len(cells[master]["pins"])
            if spares.nearest(kind, serves) is None or spares.nearest(kind, serves)[0] > args.distance:
                continue
            options.append(((len(inversions), ties, size), kind, plan))
        if not options:
            return None
        options.sort()
        _, kind, plan = options[0]
        connections = {}
        for pin, item in plan.items():
            if item[0] == "const":
                connections[pin] = item
            else:
                leaf = leaves[item[1]]
                base_net = known.get(leaf) or counterpart(leaf)
                if item[2]:
                    connections[pin] = base_net
                else:
                    connections[pin] = complement_net(leaf, base_net, serves)
        return place_gate(kind, connections, serves)

    def complement_net(leaf, net, serves):
        value = mask ^ new_sim.value(leaf)
        for other in candidates.get(value, []):
            driver = routed.driver.get(other)
            if driver is None or driver[0] == "<port>" or routed.kind(driver[0]) == "tie":
                continue
            if driver[0].startswith(SPARE):
                continue
            if other not in complement_checked:
                complement_checked[other] = prove_complement(net, other)
            if complement_checked[other]:
                return other
        key = ("inv", net)
        if key not in built:
            built[key] = place_gate("INVx1", {"A": net}, serves)
        return built[key]

    def local_value(net, local):
        stack = [net]
        cache = dict(local)
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            instance, pin = new.driver[current]
            master = new.module.instances[instance][0]
            if new.kind(instance) == "tie":
                cache[current] = 1 if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            pins = new.instance_pins[instance]
            code, inputs, _ = compiled[(master, pin)]
            pending = [pins[name] for name in inputs if name in pins and pins[name] not in cache]
            if pending:
                stack.extend(pending)
                continue
            arguments = {name: (cache[pins[name]] if name in pins else 0) for name in inputs}
            cache[current] = eval(code, {"MASK": 1}, {"v": arguments}) & 1
            stack.pop()
        return cache[net]

    for target in targets:
        routed_net = build(target["net"], target["serves"])
        for instance, pin in target["loads"]:
            edits.append(("reconnect", instance, pin, routed_net))
        target["routed_net"] = routed_net

    for instance, (flop, distance, readers) in sorted(flop_of.items()):
        master = routed.module.instances[flop][0]
        pins = dict(routed.instance_pins[flop])
        pins["D"] = [target["routed_net"] for target in targets if target.get("register") == instance][0]
        taken.append({"name": flop, "cell": master, "cluster": flop.split("_")[1], "connections": pins,
                      "serves": readers, "distance_um": round(distance, 2), "register": instance})

    # gates of the routed netlist that the change leaves without loads stay placed, inputs connected
    loads = {net: [item for item in items
                   if routed.direction(routed.module.instances[item[0]][0], item[1]) == "input"]
             for net, items in routed.loads.items()}
    for edit in edits:
        if edit[0] == "reconnect":
            _, instance, pin, net = edit
            old = routed.instance_pins[instance][pin]
            loads[old] = [item for item in loads.get(old, []) if item != (instance, pin)]
    unloaded = []
    ports = set(routed.outputs.values())
    for target in targets:
        place = target["replaced"]
        old = place[1] if place[0] == "net" else routed.instance_pins[place[1]][place[2]]
        queue = [old]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net in ports or loads.get(net):
                continue
            seen.add(net)
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "<port>" or routed.kind(driver[0]) not in ("logic",):
                continue
            if driver[0].startswith(SPARE):
                continue
            instance = driver[0]
            unloaded.append(instance)
            for pin, pin_net in routed.instance_pins[instance].items():
                if routed.direction(routed.module.instances[instance][0], pin) == "input":
                    loads[pin_net] = [item for item in loads.get(pin_net, []) if item[0] != instance]
                    queue.append(pin_net)

    changed_nets = set()
    for edit in edits:
        if edit[0] in ("connect", "reconnect"):
            changed_nets.add(edit[3])
            if edit[0] == "reconnect" or edit[1].startswith(SPARE):
                old = routed.instance_pins.get(edit[1], {}).get(edit[2])
                if old:
                    changed_nets.add(old)
    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_spares.py from %s and %s\n" % (args.routed, args.new))
        for edit in edits:
            handle.write("eco_%s %s\n" % (edit[0], " ".join("{%s}" % item for item in edit[1:])))
    summary = {
        "changed_endpoints": [list(key) for key in changed],
        "added_registers": added_registers,
        "layout_only_differences": sorted(list(key) for key in baseline),
        "replacements": [{"replaced": list(target["replaced"]), "new_net": target["net"],
                          "routed_net": target["routed_net"], "loads": [list(item) for item in target["loads"]],
                          "serves": target["serves"]} for target in targets],
        "taken": taken,
        "unloaded": sorted(set(unloaded)),
        "changed_nets": sorted(changed_nets),
        "proofs": prover.queries,
        "counts": {"changed_endpoints": len(changed), "taken_spares": len(taken),
                   "taken_by_cell": dict(Counter(item["cell"] for item in taken)),
                   "unloaded_gates": len(set(unloaded)), "changed_nets": len(changed_nets)},
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("changed endpoints %d, spares taken %d (%s), gates left without loads %d, nets changed %d" % (
        len(changed), len(taken), ", ".join("%s %d" % item for item in sorted(summary["counts"]["taken_by_cell"].items())),
        len(set(unloaded)), len(changed_nets)))


if __name__ == "__main__":
    main()
