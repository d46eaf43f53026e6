#!/usr/bin/env python3
"""Spare-cell clusters of the top: where they go, and what was placed.

plan    Chooses the cluster points in the band from the top's registers after
        global placement. The points form two lattices of diamonds of the
        plan's distance (Manhattan, um), the second shifted by half a pitch
        along the band, so that every register has a point of each lattice,
        and so two clusters, within that distance. A lattice has points on
        the band's middle line and, halfway between them, on its lowest and
        highest rows of more than 20 um; it is offset from the die's centre
        by the whole micron that leaves fewest registers out, then needs
        fewest points. Each point moves to the nearest site on a row, at
        least two microns inside the row's ends, and is kept if it reaches a
        register. Registers that a moved point no longer reaches get points
        of their own in that lattice, greedily: the site that reaches most of
        them, ties to the west and south. A register that global placement
        left outside the band counts at the band's nearer edge, where
        legalization takes it. A register that no candidate reaches stops the
        plan.

report  Reads the final DEF and the cells' LEF files and gives the spare cells
        by cell type and by cluster, the worst distance from a register of the
        top to the nearest band cluster, the utilization of the band's and the
        strips' rows, and the list of spare cells (name, cell, location). It
        also checks, for every register of the top, that the spare cells
        within the rule (each cell's centre counted on its own) hold the
        worked case's demand by cell type, and the flops it names for the
        register's clock. A register without a cluster within the rule, a
        demand that the cells in reach don't hold, a spare gate input that is
        not on a spare tie net, a spare gate output that drives a load, a
        spare name outside the plan's form, or a section of the DEF that
        cannot be read fails the report.

        With --taken, the spares that a metal-only change took are checked
        against the connections that the change recorded for them, and the
        other spares as above. A tie-low net may then also hold inputs of
        taken spares, and a tie-high cell may drive them. The spares in reach
        count the free ones only and are given as figures: a register short
        of the worked case is named in the summary but does not fail it.

Distances and positions are in microns. A cluster's position in the report is
the mean of its cells' centres.
"""
import argparse
import bisect
import csv
import json
import re
import sys
from collections import Counter, defaultdict


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f'spare_plan: {path}: cannot read: {line.rstrip()}')
            points.append((fields[0], float(fields[1]), float(fields[2])))
    return points


def read_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f'spare_plan: {path}: cannot read: {line.rstrip()}')
            rows.append((fields[0],) + tuple(float(f) for f in fields[1:]))
    return rows


class Reach:
    """Registers sorted by x, for the ones within a Manhattan distance."""

    def __init__(self, registers):
        self.registers = sorted(registers, key=lambda r: (r[1], r[2], r[0]))
        self.xs = [r[1] for r in self.registers]

    def within(self, x, y, distance):
        low = bisect.bisect_left(self.xs, x - distance)
        high = bisect.bisect_right(self.xs, x + distance)
        return [i for i in range(low, high)
                if abs(self.registers[i][1] - x) + abs(self.registers[i][2] - y) <= distance + 1e-9]


def plan(args):
    registers = read_points(args.registers)
    rows = read_rows(args.rows)
    if not registers:
        sys.exit('spare_plan: no registers to reach')
    # Global placement leaves a few registers over a partition or in the
    # channel, which have no rows; legalization takes them to the band's edge,
    # so they are planned there.
    low, high = args.band
    registers = [(n, x, min(max(y, low), high)) for n, x, y in registers]
    band = [r for r in rows if r[2] >= args.band[0] - 1e-6 and r[4] <= args.band[1] + 1e-6]
    if not band:
        sys.exit('spare_plan: no row lies in the band')
    # candidate sites: every micron along every band row, clear of its ends
    sites = []
    for name, x0, y0, x1, y1 in band:
        x = float(int(x0) + args.margin)
        while x <= x1 - args.margin:
            sites.append((x, (y0 + y1) / 2))
            x += 1.0
    sites = sorted(set(sites))
    # The lattice's edge lines are the lowest and highest band rows longer
    # than 20 um: the short rows beside the memories hold too little for a
    # cluster. With the edge rows h from the middle, a pitch of 2 (2D - h)
    # leaves no place in the band further than D from a point.
    long_rows = [r for r in band if r[3] - r[1] > 20.0]
    if not long_rows:
        sys.exit('spare_plan: no band row is longer than 20 um')
    bottom = min((r[2] + r[4]) / 2 for r in long_rows)
    top = max((r[2] + r[4]) / 2 for r in long_rows)
    middle = (bottom + top) / 2
    pitch = 2 * (2 * args.distance - (top - bottom) / 2)
    if pitch <= 0:
        sys.exit('spare_plan: the band is too tall for a lattice at this distance')
    xs = [s[0] for s in sites]
    reach = Reach(registers)
    everyone = set(range(len(registers)))

    def lattice(origin, taken):
        points = []
        k = -int((origin - min(xs)) // pitch) - 1
        while origin + k * pitch <= max(xs) + pitch:
            points.append((origin + k * pitch, middle))
            points.append((origin + (k + 0.5) * pitch, bottom))
            points.append((origin + (k + 0.5) * pitch, top))
            k += 1
        kept = []
        for px, py in points:
            # the nearest site (a macro or a row's end may move a point)
            window = sites[bisect.bisect_left(xs, px - 60):bisect.bisect_right(xs, px + 60)] or sites
            site = min(window, key=lambda s: (abs(s[0] - px) + abs(s[1] - py), s))
            found = set(reach.within(site[0], site[1], args.distance))
            if found and site not in taken and site not in [c[:2] for c in kept]:
                kept.append((site[0], site[1], found))
        missed = len(everyone - set().union(set(), *(c[2] for c in kept)))
        return missed, len(kept), kept

    def complete(chosen, taken):
        # registers that a moved point no longer reaches get points of their
        # own, greedily: the site that reaches most of them, ties to the west
        # and south
        uncovered = everyone - set().union(set(), *(c[2] for c in chosen))
        while uncovered:
            near = set()
            for index in uncovered:
                rx, ry = reach.registers[index][1:]
                near.update(s for s in sites if abs(s[0] - rx) + abs(s[1] - ry) <= args.distance + 1e-9
                            and s not in taken and s not in [c[:2] for c in chosen])
            if not near:
                missing = [reach.registers[i][0] for i in sorted(uncovered)]
                sys.exit(f'spare_plan: {len(missing)} registers have no band row within {args.distance} um: '
                         + ' '.join(missing[:10]))
            best = max(sorted(near), key=lambda s: (len(set(reach.within(s[0], s[1], args.distance)) & uncovered),
                                                    -s[0], -s[1]))
            found = set(reach.within(best[0], best[1], args.distance))
            chosen.append((best[0], best[1], found))
            uncovered -= found
        return chosen

    # the first lattice's offset from the die's centre, in whole microns,
    # that leaves fewest registers to extra points, then needs fewest points;
    # the second lattice lies half a pitch further east
    trials = [(lattice(args.centre_x + offset, set()), offset) for offset in range(int(pitch))]
    (missed, count, first), offset = min(trials, key=lambda t: (t[0][0], t[0][1], t[1]))
    first = complete(first, set())
    taken = {c[:2] for c in first}
    missed_second, _, second = lattice(args.centre_x + offset + pitch / 2, taken)
    second = complete(second, taken)
    clusters = sorted([c + ('a',) for c in first] + [c + ('b',) for c in second], key=lambda c: (c[0], c[1]))
    with open(args.out, 'w') as handle:
        handle.write(f'# spare clusters: {len(clusters)} band points in two lattices reach each of '
                     f'{len(registers)} registers within {args.distance} um\n')
        for number, (x, y, found, which) in enumerate(clusters):
            handle.write(f'c{number:02d} {x:.3f} {y:.3f} band {len(found)} {which}\n')
        for number, point in enumerate(args.strip or []):
            side, y = point.split(':')
            handle.write(f's{number} {side} {float(y):.3f} strip 0 -\n')
    print(f'spare plan: {len(clusters)} band clusters ({len(first)} and {len(second)} in the two lattices) '
          f'for {len(registers)} registers within {args.distance} um (lattice pitch {pitch:.2f} um, '
          f'edge rows {bottom:.3f} and {top:.3f} um, offset {offset} um, {missed} and {missed_second} '
          f'registers given extra points), {len(args.strip or [])} strip clusters')


# ---------------------------------------------------------------------------
# report on the final layout

def lef_sizes(paths):
    sizes, _ = lef_cells(paths)
    return sizes


def lef_cells(paths):
    """Size of each cell, and the direction of each of its signal pins."""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == 'MACRO':
                    macro = fields[1]
                elif fields[0] == 'SIZE' and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == 'PIN' and macro:
                    pin = fields[1]
                elif fields[0] == 'DIRECTION' and macro and pin:
                    pins[macro][pin] = fields[1]
                elif fields[0] == 'USE' and macro and pin and fields[1] in ('POWER', 'GROUND'):
                    pins[macro].pop(pin, None)
                elif fields[0] == 'END' and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == 'END' and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes, pins


def read_nets(text, path):
    """Each net's connections, as (instance, pin) pairs; PIN for a port."""
    block = re.search(r'^NETS (\d+) ;(.*?)^END NETS', text, re.M | re.S)
    if not block:
        sys.exit(f'spare_plan: {path}: no NETS section')
    nets = {}
    for entry in block.group(2).split(';'):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r'- (\S+)(.*)', entry, re.S)
        if not match:
            sys.exit(f'spare_plan: {path}: cannot read net: {entry[:80]}')
        name, rest = match.groups()
        head = rest.split('+')[0]
        nets[name.replace('\\', '')] = [(i.replace('\\', ''), p) for i, p in
                                          re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    if len(nets) != int(block.group(1)):
        sys.exit(f'spare_plan: {path}: {len(nets)} nets read of {block.group(1)}')
    return nets


def read_def(path):
    units = None
    components = []
    rows = []
    section = None
    text = open(path).read()
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not match:
        sys.exit(f'spare_plan: {path}: no UNITS line')
    units = float(match.group(1))
    for match in re.finditer(r'^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        name, site, x, y, orient, nx, ny, sx, sy = match.groups()
        rows.append((name, int(x) / units, int(y) / units, int(nx), int(sx) / units))
    block = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not block:
        sys.exit(f'spare_plan: {path}: no COMPONENTS section')
    expected = int(block.group(1))
    for entry in block.group(2).split(';'):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r'- (\S+) (\S+)(.*)', entry, re.S)
        if not match:
            sys.exit(f'spare_plan: {path}: cannot read component: {entry[:80]}')
        name, cell, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        if not place:
            sys.exit(f'spare_plan: {path}: component {name} is not placed')
        components.append((name.replace('\\', ''), cell, int(place.group(2)) / units,
                           int(place.group(3)) / units, place.group(4)))
    if len(components) != expected:
        sys.exit(f'spare_plan: {path}: {len(components)} components read of {expected}')
    return units, components, rows, read_nets(text, path)


SPARE_NAME = re.compile(r'^spare_(c\d\d|s\d|p\d)_[a-z0-9]+_\d+$')


def parse_counts(items, what):
    counts = {}
    for item in items or []:
        name, _, number = item.rpartition(':')
        if not name or not number.isdigit():
            sys.exit(f'spare_plan: cannot read {what} {item!r}')
        counts[name] = int(number)
    return counts


def read_taken(path):
    """The spares that a change took, by name, and the cells it left unloaded."""
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f'spare_plan: {path}: cannot read: {error}')
    if not isinstance(record, dict) or not isinstance(record.get('taken'), list):
        sys.exit(f'spare_plan: {path}: no list of taken spares')
    taken = {}
    for entry in record['taken']:
        if not isinstance(entry, dict):
            sys.exit(f'spare_plan: {path}: cannot read entry {entry!r}')
        for key, kind in (('name', str), ('cell', str), ('cluster', str), ('connections', dict),
                          ('serves', list), ('distance_um', (int, float))):
            if not isinstance(entry.get(key), kind):
                sys.exit(f'spare_plan: {path}: entry {entry.get("name")!r} has no valid {key}')
        if any(not isinstance(net, (str, type(None))) for net in entry['connections'].values()):
            sys.exit(f'spare_plan: {path}: {entry["name"]} has a connection that is not a net name')
        if entry['name'] in taken:
            sys.exit(f'spare_plan: {path}: {entry["name"]} is taken twice')
        taken[entry['name']] = entry
    unloaded = record.get('unloaded', [])
    if not isinstance(unloaded, list) or any(not isinstance(name, str) for name in unloaded):
        sys.exit(f'spare_plan: {path}: the unloaded cells are not a list of names')
    return taken, unloaded


def read_settings(path):
    """The flow's 'export NAME = value' settings, with continued lines joined."""
    settings = {}
    text = open(path).read().replace('\\\n', ' ')
    for line in text.splitlines():
        match = re.match(r'^export (\w+) = (.*)$', line)
        if match:
            settings[match.group(1)] = ' '.join(match.group(2).split())
    return settings


def report(args):
    sizes, pins = lef_cells(args.lef)
    units, components, rows, nets = read_def(args.def_file)
    settings = read_settings(args.settings)
    for key in ('SPARE_DISTANCE', 'SPARE_WORKED_CASE', 'SPARE_WORKED_CASE_FLOPS'):
        if key not in settings:
            sys.exit(f'spare_plan: {args.settings} has no {key}')
    args.distance = float(settings['SPARE_DISTANCE'])
    demand = parse_counts(settings['SPARE_WORKED_CASE'].split(), 'demand')
    flop_demand = parse_counts(settings['SPARE_WORKED_CASE_FLOPS'].split(), 'flop demand')
    # the band between the south partitions' top edge and the north ones' foot
    placed = {c[0]: c for c in components}
    for name in ('u_antenna0', 'u_antenna2'):
        if name not in placed:
            sys.exit(f'spare_plan: no partition {name} in the layout')
    band_low = placed['u_antenna2'][3] + sizes[placed['u_antenna2'][1]][1]
    band_high = placed['u_antenna0'][3]
    row_height = None
    for cell in components:
        if cell[1] not in sizes:
            sys.exit(f'spare_plan: no LEF size for {cell[1]} ({cell[0]})')
    for cell in demand:
        if cell not in sizes:
            sys.exit(f'spare_plan: the demand names {cell}, which no LEF holds')
    failures = []

    def centre(cell):
        width, height = sizes[cell[1]]
        return cell[2] + width / 2, cell[3] + height / 2

    def region(x, y):
        if band_low <= y <= band_high:
            return 'band'
        return 'west strip' if x < args.die_width / 2 else 'east strip'

    # connections: the net on each pin, and each net's driver
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    def direction(inst, pin):
        if inst == 'PIN':
            return 'PORT'
        return pins[placed[inst][1]].get(pin) if inst in placed else None

    def driver(net):
        found = [c for c in nets.get(net, []) if direction(*c) in ('OUTPUT', 'PORT')]
        return found[0] if found else None

    def clock_of(inst, pin='CLK'):
        net = pin_net.get((inst, pin))
        for _ in range(40):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == 'PIN':
                return source[1]
            cell_pins = pins[placed[source[0]][1]]
            follow = 'CLK' if cell_pins.get('CLK') == 'INPUT' else 'A' if cell_pins.get('A') == 'INPUT' else None
            if follow is None:
                return None
            net = pin_net.get((source[0], follow))
        return None

    spares = [c for c in components if c[0].startswith('spare_')]
    bad = [c[0] for c in spares if not SPARE_NAME.match(c[0])]
    if bad:
        failures.append('spare names outside the plan\'s form: ' + ' '.join(bad[:10]))
    clusters = defaultdict(list)
    for cell in spares:
        clusters[cell[0].split('_')[1]].append(cell)
    positions = {}
    for name, cells in clusters.items():
        points = [centre(c) for c in cells]
        positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    band_clusters = {n: p for n, p in positions.items() if n.startswith('c')}
    if not band_clusters:
        sys.exit('spare_plan: no band cluster in the layout')

    is_register = re.compile(args.register_pattern)
    is_tie = re.compile(args.tie_pattern)
    registers = [c for c in components if is_register.match(c[1]) and not c[0].startswith('spare_')]
    if not registers:
        sys.exit('spare_plan: no register of the top in the layout')
    spare_flops = [c for c in spares if is_register.match(c[1])]
    spare_ties = [c for c in spares if is_tie.match(c[1])]
    spare_gates = [c for c in spares if c not in spare_flops and c not in spare_ties]
    taken, unloaded_cells = read_taken(args.taken) if args.taken else ({}, [])
    free_flops = [c for c in spare_flops if c[0] not in taken]
    free_ties = [c for c in spare_ties if c[0] not in taken]
    free_gates = [c for c in spare_gates if c[0] not in taken]

    # ties: every spare gate input and flop D on a spare tie-low net, outputs open
    def tied(inst, pin, alone):
        net = pin_net.get((inst, pin))
        if net is None:
            return f'{inst}/{pin} is unconnected'
        source = driver(net)
        if source is None or not source[0].startswith('spare_') or not is_tie.match(placed[source[0]][1]) \
                or not placed[source[0]][1].upper().startswith('TIELO'):
            return f'{inst}/{pin} is on {net}, which no spare tie-low cell drives'
        loads = [c for c in nets[net] if c != source]
        if any(not c[0].startswith('spare_') for c in loads):
            return f'{inst}/{pin} shares {net} with a cell that is not a spare'
        if alone and loads != [(inst, pin)]:
            return f'{inst}/{pin} does not have its tie cell to itself ({net})'
        return None

    def unloaded(inst, pin):
        net = pin_net.get((inst, pin))
        if net is not None and len(nets[net]) > 1:
            return f'{inst}/{pin} drives {net}'
        return None

    for cell in free_gates:
        for pin, kind in sorted(pins[cell[1]].items()):
            problem = tied(cell[0], pin, False) if kind == 'INPUT' else unloaded(cell[0], pin)
            if problem:
                failures.append(problem)
    for cell in free_flops:
        problem = tied(cell[0], 'D', True)
        if problem:
            failures.append(problem)
    for cell in free_ties:
        if cell[1].upper().startswith('TIEHI') and not args.taken:
            for pin in pins[cell[1]]:
                problem = unloaded(cell[0], pin)
                if problem:
                    failures.append(problem)

    # taken spares: each pin on the net that the change recorded for it
    recorded = {}
    for name, entry in sorted(taken.items()):
        cell = placed.get(name)
        if cell is None or not name.startswith('spare_'):
            failures.append(f'taken spare {name} is not a spare of the layout')
            continue
        if cell[1] != entry['cell']:
            failures.append(f'taken spare {name} is {cell[1]} in the layout, recorded as {entry["cell"]}')
            continue
        if entry['cluster'] != name.split('_')[1]:
            failures.append(f'taken spare {name} is recorded in cluster {entry["cluster"]}')
        for pin in sorted(set(pins[cell[1]]) - set(entry['connections'])):
            failures.append(f'taken spare {name}/{pin} has no recorded connection')
        for pin, net in sorted(entry['connections'].items()):
            if pin not in pins[cell[1]]:
                failures.append(f'taken spare {name} has no signal pin {pin}')
                continue
            net = net.replace('\\', '') if net else None
            recorded[(name, pin)] = net
            actual = pin_net.get((name, pin))
            if actual != net:
                failures.append(f'taken spare {name}/{pin} is on {actual or "no net"}, recorded on {net or "no net"}')
        for register in entry['serves']:
            if register.replace('\\', '') not in placed:
                failures.append(f'taken spare {name} serves {register}, which the layout lacks')

    # Once spares are taken, a tie net may also hold inputs of taken spares as
    # recorded, and a tie-high net only those; every tie net is checked from
    # its cell, since a change could leave it with no free spare on it.
    if args.taken:
        for cell in free_ties:
            high = cell[1].upper().startswith('TIEHI')
            for pin in pins[cell[1]]:
                net = pin_net.get((cell[0], pin))
                for load in [c for c in nets.get(net, []) if c != (cell[0], pin)]:
                    where = f'{cell[0]}/{pin} drives {load[0]}/{load[1]} on {net}'
                    if direction(*load) != 'INPUT' or not load[0].startswith('spare_'):
                        failures.append(f'{where}, which is not a spare input')
                    elif load[0] in taken and recorded.get(load) != net:
                        failures.append(f'{where}, not as recorded')
                    elif load[0] not in taken and high:
                        failures.append(f'{where}, a free spare')

    # cells that the change left without loads, other than each other
    dead = {name.replace('\\', '') for name in unloaded_cells}
    for name in sorted(dead):
        if name not in placed:
            failures.append(f'unloaded cell {name} is not in the layout')
            continue
        for pin, kind in sorted(pins[placed[name][1]].items()):
            net = pin_net.get((name, pin))
            if kind == 'OUTPUT' and net is not None:
                for load in nets[net]:
                    if load != (name, pin) and load[0] not in dead:
                        failures.append(f'unloaded cell {name}/{pin} drives {load[0]}/{load[1]} on {net}')
    tie_nets = {pin_net.get((c[0], p)) for c in spare_ties for p in pins[c[1]]} - {None}

    # distance to the nearest band cluster, and the worked case's demand in reach
    worst = (0.0, '', '')
    gate_points = defaultdict(list)
    for cell in free_gates:
        gate_points[cell[1]].append(centre(cell))
    flop_clock = {c[0]: clock_of(c[0]) for c in spare_flops}
    flop_points = defaultdict(list)
    for cell in free_flops:
        flop_points[flop_clock[cell[0]]].append(centre(cell))
    register_clock = Counter()
    short = Counter()
    short_names = defaultdict(list)
    least = {}
    # with spares taken, every spare cell type and flop clock is a figure
    gate_types = sorted({c[1] for c in spare_gates} - set(demand)) if args.taken else []
    flop_clocks = set(flop_demand) | ({v for v in flop_clock.values() if v} if args.taken else set())
    for cell in registers:
        x, y = centre(cell)
        best = min((abs(x - p[0]) + abs(y - p[1]), n) for n, p in band_clusters.items())
        if best[0] > worst[0]:
            worst = (best[0], cell[0], best[1])
        clock = clock_of(cell[0])
        register_clock[clock or 'none'] += 1
        needs = list(demand.items()) + [(t, 0) for t in gate_types]
        if clock in flop_clocks:
            needs.append(('flop on ' + clock, flop_demand.get(clock, 0)))
        for what, count in needs:
            points = flop_points[what[8:]] if what.startswith('flop on ') else gate_points[what]
            have = sum(1 for p in points if abs(x - p[0]) + abs(y - p[1]) <= args.distance + 1e-9)
            least[what] = min(least.get(what, have), have)
            if have < count:
                short[what] += 1
                short_names[what].append(cell[0])
                if short[what] <= 3 and not args.taken:
                    failures.append(f'register {cell[0]} has {have} {what} within {args.distance} um, '
                                    f'the worked case needs {count}')
    for what, number in sorted(short.items()):
        if number > 3 and not args.taken:
            failures.append(f'{number} registers in all lack {what} within {args.distance} um')
    # each clock's registers to the nearest spare flop on that clock
    flop_reach = {}
    for cell in registers:
        clock = clock_of(cell[0])
        if flop_points.get(clock):
            x, y = centre(cell)
            nearest = min(abs(x - p[0]) + abs(y - p[1]) for p in flop_points[clock])
            flop_reach[clock] = max(flop_reach.get(clock, 0.0), round(nearest, 2))
    # utilization: cell area over row area, taps and fillers counted apart
    row_area = Counter()
    for name, x, y, count, step in rows:
        row_height = row_height or sizes.get('TAPCELL_ASAP7_75t_R', (0, 0.27))[1]
        row_area[region(x, y + 0.1)] += count * step * row_height
    used = Counter()
    spare_area = Counter()
    for cell in components:
        if cell[1] not in sizes or sizes[cell[1]][1] > 1.0:
            continue  # macros and partitions
        if re.match(args.filler, cell[1]):
            continue
        x, y = centre(cell)
        area = sizes[cell[1]][0] * sizes[cell[1]][1]
        used[region(x, y)] += area
        if cell[0].startswith('spare_'):
            spare_area[region(x, y)] += area
    extent = 0.0
    for name, cells in clusters.items():
        for cell in cells:
            cx, cy = centre(cell)
            extent = max(extent, abs(cx - positions[name][0]) + abs(cy - positions[name][1]))
    summary = {
        'spare_cells': len(spares),
        'clusters': {'band': len(band_clusters), 'strip': sum(1 for n in positions if n.startswith('s')),
                     'pclk': sum(1 for n in positions if n.startswith('p'))},
        'by_cell': dict(sorted(Counter(c[1] for c in spares).items())),
        'spare_gates': len(spare_gates),
        'spare_flops': len(spare_flops),
        'spare_flops_by_clock': dict(sorted(Counter(str(v) for v in flop_clock.values()).items())),
        'spare_tie_cells': len(spare_ties),
        'spare_tie_nets': len(tie_nets),
        'registers': len(registers),
        'registers_by_clock': dict(sorted(register_clock.items())),
        'worst_distance_um': round(worst[0], 2),
        'worst_register': worst[1],
        'worst_cluster': worst[2],
        'widest_cluster_um': round(extent, 2),
        'distance_rule_um': args.distance,
        'demand': {**demand, **{'flop on ' + k: v for k, v in flop_demand.items()}},
        'least_in_reach': dict(sorted(least.items())),
        'worst_flop_distance_um': dict(sorted(flop_reach.items())),
        'registers_short': dict(sorted(short.items())),
        'band_um': [round(band_low, 3), round(band_high, 3)],
        'utilization_pct': {r: round(100 * used[r] / row_area[r], 1) for r in sorted(row_area) if row_area[r]},
        'spare_area_um2': {r: round(spare_area[r], 2) for r in sorted(spare_area)},
        'cluster_positions': {n: [round(p[0], 2), round(p[1], 2), len(clusters[n])]
                              for n, p in sorted(positions.items())},
        'failures': failures,
    }
    if args.taken:
        used_spares = []
        for name, entry in sorted(taken.items()):
            served = [placed.get(r.replace('\\', '')) for r in entry['serves']]
            lengths = [abs(centre(placed[name])[0] - centre(r)[0]) + abs(centre(placed[name])[1] - centre(r)[1])
                       for r in served if r and name in placed]
            used_spares.append({'name': name, 'cell': entry['cell'], 'cluster': entry['cluster'],
                                'serves': entry['serves'], 'distance_um': entry['distance_um'],
                                'layout_distance_um': round(max(lengths), 2) if lengths else None})
        summary.pop('failures')
        summary.update({
            'spares_taken': len(taken),
            'spares_free': len(spares) - sum(1 for c in spares if c[0] in taken),
            'taken': used_spares,
            'unloaded': unloaded_cells,
            'registers_short_names': {what: names for what, names in sorted(short_names.items())},
            'failures': failures,
        })
    with open(args.summary, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    if args.list:
        with open(args.list, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['name', 'cell', 'x_um', 'y_um', 'orientation'] + (['state'] if args.taken else []))
            for cell in sorted(spares):
                state = ['taken' if cell[0] in taken else 'free'] if args.taken else []
                writer.writerow([cell[0], cell[1], f'{cell[2]:.3f}', f'{cell[3]:.3f}', cell[4]] + state)
    print(f'spare cells: {len(spares)} ({len(spare_gates)} gates, {len(spare_flops)} flops, '
          f'{len(spare_ties)} tie cells) in {len(band_clusters)} band, {summary["clusters"]["strip"]} strip and '
          f'{summary["clusters"]["pclk"]} pclk clusters; worst register distance '
          f'{worst[0]:.2f} um ({worst[1]} to {worst[2]}), rule {args.distance} um')
    if args.taken:
        print(f'spares taken: {len(taken)}; registers short of the worked case in free spares: '
              + (', '.join(f'{number} on {what}' for what, number in sorted(short.items())) or 'none'))
    if worst[0] > args.distance:
        failures.append(f'register {worst[1]} is {worst[0]:.2f} um from the nearest band cluster, '
                        f'over the rule of {args.distance} um')
    if failures:
        for failure in failures:
            print('spare_plan: ' + failure, file=sys.stderr)
        sys.exit(f'spare_plan: {len(failures)} failures')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest='command', required=True)
    p = sub.add_parser('plan')
    p.add_argument('--registers', required=True, help='name x y of each register, one a line')
    p.add_argument('--rows', required=True, help='name xmin ymin xmax ymax of each row')
    p.add_argument('--band', nargs=2, type=float, required=True, metavar=('YMIN', 'YMAX'))
    p.add_argument('--distance', type=float, required=True)
    p.add_argument('--centre-x', type=float, required=True, help='x of a point of the middle line')
    p.add_argument('--margin', type=float, default=2.0)
    p.add_argument('--strip', nargs='*', help='side:y of each strip cluster')
    p.add_argument('--out', required=True)
    r = sub.add_parser('report')
    r.add_argument('--def', dest='def_file', required=True)
    r.add_argument('--lef', action='append', required=True)
    r.add_argument('--die-width', type=float, required=True)
    r.add_argument('--settings', required=True, help='the flow settings that hold SPARE_DISTANCE, '
                   'SPARE_WORKED_CASE and SPARE_WORKED_CASE_FLOPS')
    r.add_argument('--register-pattern', required=True, help='cells that are registers, as a regular expression')
    r.add_argument('--filler', default=r'^(FILLER|DECAP|TAPCELL)')
    r.add_argument('--tie-pattern', default=r'^TIE(LO|HI)', help='tie cells, as a regular expression')
    r.add_argument('--summary', required=True)
    r.add_argument('--list')
    r.add_argument('--taken', help='the spares that a change took, as JSON')
    args = parser.parse_args()
    plan(args) if args.command == 'plan' else report(args)


if __name__ == '__main__':
    main()
