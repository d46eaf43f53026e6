#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import lef_cells, read_def, read_settings  # noqa: E402

REPEATER = re.compile(r'^(BUF|HB\d|INV|CKINV)')
INVERTER = re.compile(r'^(INV|CKINV)')


def fail(message):
    sys.exit(f'partition spare report: {message}')


def read_kit(settings, path):
    for key in ('SPARE_KIT', 'SPARE_FLOPS_PER_CLUSTER', 'SPARE_DISTANCE', 'SPARE_PREFIX', 'SPARE_FLOP',
                'SPARE_TIE_LOW', 'SPARE_TIE_HIGH'):
        if not settings.get(key):
            fail(f'{path} has no {key}')
    kit = {}
    for item in settings['SPARE_KIT'].split():
        fields = item.split(':')
        if len(fields) != 3 or not fields[2].isdigit() or not re.match(r'^[a-z0-9]+$', fields[1]):
            fail(f'{path}: cannot read kit item {item!r}')
        cell, short, count = fields
        if short in kit or short in ('tielo', 'tiehi', 'flop', 'tieflop'):
            fail(f'{path}: kit name {short} is given twice or is taken')
        kit[short] = (cell, int(count))
    try:
        flops = int(settings['SPARE_FLOPS_PER_CLUSTER'])
        distance = float(settings['SPARE_DISTANCE'])
    except ValueError:
        fail(f'{path}: cannot read SPARE_FLOPS_PER_CLUSTER or SPARE_DISTANCE')
    return kit, flops, distance


def read_plan(path):
    points = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'{path}: cannot read: {error}')
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        try:
            name, x, y, lattice = fields
            points[name] = (float(x), float(y), int(lattice))
        except ValueError:
            fail(f'{path}:{number}: cannot read: {line!r}')
    if not points:
        fail(f'{path}: no cluster')
    return points


def read_ports(path):
    text = open(path).read()
    block = re.search(r'^PINS (\d+) ;(.*?)^END PINS', text, re.M | re.S)
    if not block:
        fail(f'{path}: no PINS section')
    ports = {}
    for entry in block.group(2).split(';'):
        if not entry.strip():
            continue
        match = re.match(r'\s*- (\S+) .*\+ DIRECTION (\w+)', entry, re.S)
        if not match:
            fail(f'{path}: cannot read pin: {entry.strip()[:80]}')
        ports[match.group(1).replace('\\', '')] = match.group(2)
    if len(ports) != int(block.group(1)):
        fail(f'{path}: {len(ports)} pins read of {block.group(1)}')
    return ports


def main():
    parser = argparse.ArgumentParser(description='Spare cells of the routed partition: counts, places, '
                                     'connections and reach.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--settings', required=True, help='the partition\'s flow settings')
    parser.add_argument('--plan', required=True, help='the cluster plan, name x y lattice a line')
    parser.add_argument('--register-pattern', default=r'^(SDFH|DFFHQN|DFFASRHQN)')
    parser.add_argument('--physical', default=r'^(TAPCELL|FILLER|DECAP)',
                        help='cells counted apart: taps, fillers and decaps')
    parser.add_argument('--summary', required=True)
    parser.add_argument('--list', required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.settings, args.plan] + args.lef:
        if not os.path.isfile(path):
            fail(f'{path}: no such file')
    settings = read_settings(args.settings)
    kit, flops_per_cluster, distance = read_kit(settings, args.settings)
    prefix = settings['SPARE_PREFIX']
    flop_cell = settings['SPARE_FLOP']
    tie_low = settings['SPARE_TIE_LOW']
    tie_high = settings['SPARE_TIE_HIGH']
    plan = read_plan(args.plan)
    sizes, pins = lef_cells(args.lef)
    _, components, _, nets = read_def(args.def_file)
    ports = read_ports(args.def_file)
    for name, cell, *_ in components:
        if cell not in sizes:
            fail(f'no LEF size for {cell} ({name})')
    for cell in [c for c, _ in kit.values()] + [flop_cell, tie_low, tie_high]:
        if cell not in sizes:
            fail(f'the settings name {cell}, which no LEF holds')
    placed = {c[0]: c for c in components}
    is_register = re.compile(args.register_pattern)
    is_physical = re.compile(args.physical)
    failures = []

    def centre(cell):
        width, height = sizes[cell[1]]
        return cell[2] + width / 2, cell[3] + height / 2

    # connections
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    def direction(inst, pin):
        if inst == 'PIN':
            return 'OUTPUT' if ports.get(pin) == 'INPUT' else 'INPUT'
        return pins[placed[inst][1]].get(pin) if inst in placed else None

    def driver(net):
        found = [c for c in nets.get(net, []) if direction(*c) == 'OUTPUT']
        return found[0] if len(found) == 1 else None

    def single_pin(inst, kind):
        found = [p for p, d in pins[placed[inst][1]].items() if d == kind]
        return found[0] if len(found) == 1 else None

    def port_net(name):
        found = [n for n, connections in nets.items() if ('PIN', name) in connections]
        if len(found) != 1:
            fail(f'{args.def_file}: no net on port {name}')
        return found[0]

    # nets of a tree from a port through buffers and inverters, with their
    # polarity
    def tree(port):
        polarity = {port_net(port): 0}
        queue = [port_net(port)]
        while queue:
            net = queue.pop()
            for inst, pin in nets[net]:
                if inst == 'PIN' or direction(inst, pin) != 'INPUT' or not REPEATER.match(placed[inst][1]):
                    continue
                out = pin_net.get((inst, single_pin(inst, 'OUTPUT')))
                if out is not None and out not in polarity:
                    polarity[out] = polarity[net] ^ bool(INVERTER.match(placed[inst][1]))
                    queue.append(out)
        return polarity

    clock_tree = tree('clk')
    enable_tree = {net for net, inverted in tree('scan_en').items() if not inverted}

    # spare names: spare_<cluster>_<kind>_<index>
    kinds = {short: cell for short, (cell, _) in kit.items()}
    kinds.update({'tielo': tie_low, 'tiehi': tie_high, 'flop': flop_cell, 'tieflop': tie_low})
    form = re.compile(rf'^spare_({re.escape(prefix)}\d\d)_([a-z0-9]+)_(\d+)$')
    spares = [c for c in components if c[0].startswith('spare_')]
    if not spares:
        fail(f'{args.def_file}: no spare cell')
    parsed = {}
    unplanned = Counter()
    for cell in spares:
        match = form.match(cell[0])
        if not match or match.group(2) not in kinds:
            failures.append(f'{cell[0]} ({cell[1]}) is outside the spare names\' form')
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        limit = kit[kind][1] if kind in kit else flops_per_cluster if kind in ('flop', 'tieflop') else \
            1 if kind == 'tiehi' else None
        if cell[1] != kinds[kind] or (limit is not None and index >= limit):
            failures.append(f'{cell[0]} ({cell[1]}) is outside the spare names\' form')
            continue
        if cluster not in plan:
            unplanned[cluster] += 1
            continue
        parsed[cell[0]] = (cluster, kind, index)

    for cluster, count in sorted(unplanned.items()):
        failures.append(f'{count} spare cells stand in cluster {cluster}, which the plan lacks')

    # each planned cluster holds the kit and its flops
    held = defaultdict(Counter)
    for cluster, kind, _ in parsed.values():
        held[cluster][kind] += 1
    for cluster in sorted(plan):
        wanted = {short: count for short, (_, count) in kit.items()}
        wanted.update({'flop': flops_per_cluster, 'tieflop': flops_per_cluster, 'tiehi': 1})
        for kind, count in sorted(wanted.items()):
            if held[cluster][kind] != count:
                failures.append(f'cluster {cluster} holds {held[cluster][kind]} {kind}, the kit {count}')
        if not held[cluster]['tielo']:
            failures.append(f'cluster {cluster} holds no tie-low cell for its gates')

    # gates: every input on a tie-low net of the gate's own cluster, every
    # output open
    def tie_problem(inst, pin, cluster, kind, index=None):
        net = pin_net.get((inst, pin))
        if net is None:
            return f'{inst}/{pin} is unconnected'
        source = driver(net)
        wanted = f'spare_{cluster}_tieflop_{index}' if kind == 'flop' else None
        if source is None or source[0] not in parsed or placed[source[0]][1] != tie_low \
                or parsed[source[0]][0] != cluster \
                or (wanted and source[0] != wanted) or (not wanted and parsed[source[0]][1] != 'tielo'):
            return f'{inst}/{pin} is on {net}, which no tie-low cell of its own in {cluster} drives'
        loads = [c for c in nets[net] if c != source]
        if kind == 'flop' and loads != [(inst, pin)]:
            return f'{inst}/{pin} shares its tie cell\'s net {net}'
        return None

    def load_problem(inst, pin):
        net = pin_net.get((inst, pin))
        if net is not None and len(nets[net]) > 1:
            return f'{inst}/{pin} drives {net}'
        return None

    for name, (cluster, kind, index) in sorted(parsed.items()):
        if kind not in kit:
            continue
        for pin, way in sorted(pins[placed[name][1]].items()):
            problem = tie_problem(name, pin, cluster, kind) if way == 'INPUT' else load_problem(name, pin)
            if problem:
                failures.append(problem)

    # tie cells: loads only their own cluster's spare inputs, tie-high none
    for name, (cluster, kind, index) in sorted(parsed.items()):
        if kind not in ('tielo', 'tiehi', 'tieflop'):
            continue
        pin = single_pin(name, 'OUTPUT')
        net = pin_net.get((name, pin))
        loads = [c for c in nets.get(net, []) if c != (name, pin)]
        if kind == 'tiehi':
            if loads:
                failures.append(f'{name}/{pin} drives {net}')
            continue
        if not loads:
            failures.append(f'{name}/{pin} drives nothing')
        for inst, load_pin in loads:
            owner = parsed.get(inst)
            good = owner and owner[0] == cluster and direction(inst, load_pin) == 'INPUT' and \
                ((kind == 'tielo' and owner[1] in kit) or
                 (kind == 'tieflop' and owner[1] == 'flop' and owner[2] == index and load_pin == 'D'))
            if not good:
                failures.append(f'{name}/{pin} drives {inst}/{load_pin} on {net}, no spare input of its own')

    # flops: D on its own tie cell, clock and scan enable on their trees,
    # and a link of a scan chain both ways
    def chain_source(inst):
        net = pin_net.get((inst, 'SI'))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == 'PIN':
                return source[1] if source[1].startswith('scan_in') else None
            master = placed[source[0]][1]
            if is_register.match(master) and source[1] == 'QN':
                return source[0] if source[0] != inst else None
            if not REPEATER.match(master):
                return None
            net = pin_net.get((source[0], single_pin(source[0], 'INPUT')))
        return None

    def chain_sinks(inst):
        found = []
        queue = [pin_net.get((inst, 'QN'))]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in nets[net]:
                if direction(load, pin) != 'INPUT':
                    continue
                if load == 'PIN':
                    if pin.startswith('scan_out'):
                        found.append(pin)
                elif is_register.match(placed[load][1]) and pin == 'SI' and load != inst:
                    found.append(load)
                elif REPEATER.match(placed[load][1]):
                    queue.append(pin_net.get((load, single_pin(load, 'OUTPUT'))))
        return found

    chain_links = {}
    for name, (cluster, kind, index) in sorted(parsed.items()):
        if kind != 'flop':
            continue
        problem = tie_problem(name, 'D', cluster, 'flop', index)
        if problem:
            failures.append(problem)
        if pin_net.get((name, 'CLK')) not in clock_tree:
            failures.append(f'{name}/CLK is on {pin_net.get((name, "CLK"))}, off the core clock tree')
        if pin_net.get((name, 'SE')) not in enable_tree:
            failures.append(f'{name}/SE is on {pin_net.get((name, "SE"))}, off the scan-enable tree')
        source, sinks = chain_source(name), chain_sinks(name)
        if source is None:
            failures.append(f'{name}/SI is on {pin_net.get((name, "SI"))}, driven by no scan flop or scan input')
        if not sinks:
            failures.append(f'{name}/QN is on {pin_net.get((name, "QN"))}, which reaches no scan input '
                            f'or scan output')
        chain_links[name] = [source, sinks[0] if sinks else None]

    # clusters as laid out
    members = defaultdict(list)
    for cell in spares:
        if cell[0] in parsed:
            members[parsed[cell[0]][0]].append(cell)
    positions = {}
    for cluster, cells in members.items():
        points = [centre(c) for c in cells]
        positions[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not positions:
        fail('no spare cell has a name of the form')

    # registers and the demand of two clusters within the rule
    registers = [c for c in components if is_register.match(c[1]) and not c[0].startswith('spare_')]
    if not registers:
        fail(f'{args.def_file}: no register matches {args.register_pattern}')
    demand = {cell: 2 * count for cell, count in kit.values()}
    demand[flop_cell] = demand.get(flop_cell, 0) + 2 * flops_per_cluster
    points = defaultdict(list)
    for name, (cluster, kind, _) in parsed.items():
        if kind in kit or kind == 'flop':
            points[placed[name][1]].append(centre(placed[name]))
    short = Counter()
    short_registers = set()
    least = {}
    worst = (0.0, '', '')
    for register in registers:
        x, y = centre(register)
        nearest = min((abs(x - p[0]) + abs(y - p[1]), n) for n, p in positions.items())
        if nearest[0] > worst[0]:
            worst = (nearest[0], register[0], nearest[1])
        for cell, count in demand.items():
            have = sum(1 for p in points[cell] if abs(x - p[0]) + abs(y - p[1]) <= distance + 1e-9)
            least[cell] = min(least.get(cell, have), have)
            if have < count:
                short[cell] += 1
                if len(short_registers) < 3 and register[0] not in short_registers:
                    failures.append(f'register {register[0]} has {have} {cell} within {distance:g} um, '
                                    f'the demand {count}')
                short_registers.add(register[0])
    if len(short_registers) > 3:
        failures.append(f'{len(short_registers)} registers in all lack the demand within {distance:g} um')

    # shares of instances and of standard-cell area
    apart = Counter()
    apart_area = 0.0
    macros = Counter()
    instances = 0
    cell_area = 0.0
    spare_area = 0.0
    for name, cell, *_ in components:
        area = sizes[cell][0] * sizes[cell][1]
        if is_physical.match(cell):
            apart[is_physical.match(cell).group(0)] += 1
            apart_area += area
            continue
        instances += 1
        if sizes[cell][1] > 1.0:
            macros[cell] += 1
            continue
        cell_area += area
        if name.startswith('spare_'):
            spare_area += area

    summary = {
        'spare_cells': len(spares),
        'by_cell': dict(sorted(Counter(c[1] for c in spares).items())),
        'by_kind': {
            'gates': sum(1 for v in parsed.values() if v[1] in kit),
            'flops': sum(1 for v in parsed.values() if v[1] == 'flop'),
            'tie_cells': sum(1 for v in parsed.values() if v[1] in ('tielo', 'tiehi', 'tieflop')),
        },
        'share': {
            'instances': instances,
            'instances_pct': round(100 * len(spares) / instances, 2),
            'cell_area_um2': round(cell_area, 2),
            'spare_area_um2': round(spare_area, 2),
            'cell_area_pct': round(100 * spare_area / cell_area, 2),
            'macros_in_instances_not_in_area': dict(sorted(macros.items())),
            'counted_apart': dict(sorted(apart.items())),
            'counted_apart_area_um2': round(apart_area, 2),
        },
        'clusters': {
            name: {
                'lattice': plan[name][2],
                'cells': len(members.get(name, [])),
                'by_kind': dict(sorted(Counter(
                    'gate' if parsed[c[0]][1] in kit else parsed[c[0]][1] for c in members.get(name, [])).items())),
                'position_um': [round(v, 3) for v in positions[name]] if name in positions else None,
                'planned_um': [plan[name][0], plan[name][1]],
                'from_plan_um': round(abs(positions[name][0] - plan[name][0]) +
                                      abs(positions[name][1] - plan[name][1]), 3) if name in positions else None,
                'widest_cell_um': round(max(abs(centre(c)[0] - positions[name][0]) +
                                            abs(centre(c)[1] - positions[name][1]) for c in members[name]), 3)
                if name in positions else None,
            } for name in sorted(plan)
        },
        'registers': len(registers),
        'distance_rule_um': distance,
        'demand': dict(sorted(demand.items())),
        'least_in_reach': dict(sorted(least.items())),
        'registers_short': dict(sorted(short.items())),
        'registers_with_demand_pct': round(100 * (len(registers) - len(short_registers)) / len(registers), 2),
        'worst_register_distance_um': round(worst[0], 2),
        'worst_register': worst[1],
        'worst_register_cluster': worst[2],
        'spare_flop_chain_links': chain_links,
        'failures': failures,
    }
    with open(args.summary, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    with open(args.list, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['name', 'cell', 'x_um', 'y_um', 'orientation'])
        for cell in sorted(spares):
            writer.writerow([cell[0], cell[1], f'{cell[2]:.3f}', f'{cell[3]:.3f}', cell[4]])

    counts = summary['by_kind']
    share = summary['share']
    print(f'spare cells: {len(spares)} in {len(positions)} clusters ({counts["gates"]} gates, '
          f'{counts["flops"]} flops, {counts["tie_cells"]} tie cells), {share["instances_pct"]:.2f}% of '
          f'{instances} instances and {share["cell_area_pct"]:.2f}% of {cell_area:.1f} um2 of cell area '
          f'({sum(apart.values())} tap, filler and decap cells apart)')
    print(f'registers: {summary["registers_with_demand_pct"]:.2f}% of {len(registers)} have the demand of two '
          f'clusters within {distance:g} um; worst distance to a cluster {worst[0]:.2f} um ({worst[1]} to '
          f'{worst[2]}); clusters {max(v["from_plan_um"] or 0 for v in summary["clusters"].values()):.2f} um '
          f'from their plan at most')
    if failures:
        for failure in failures:
            print('partition spare report: ' + failure, file=sys.stderr)
        fail(f'{len(failures)} failures')


if __name__ == '__main__':
    main()
