#!/usr/bin/env python3
"""Spare-cell clusters of the top: where they go, and what was placed.

plan    Chooses the cluster points in the band from the top's registers after
        global placement. Every register must have a cluster point within the
        distance rule (Manhattan, um). The points form a lattice of diamonds
        of that radius on the band's middle and edge rows, offset from the
        die's centre by the whole micron that leaves fewest registers out,
        then needs fewest points; each moves to the nearest site on a row, at
        least two microns inside the row's ends, and is kept if it reaches a
        register. Registers
        that a point inside a macro no longer reaches get points of their own,
        greedily: the site that reaches most of them, ties to the west and
        south. A register that global placement left outside the band
        counts at the band's nearer edge, where legalization takes it. A
        register that no candidate reaches stops the plan.

report  Reads the final DEF and the cells' LEF files and gives the spare cells
        by cell type and by cluster, the worst distance from a register of the
        top to the nearest band cluster, the utilization of the band's and the
        strips' rows, and the list of spare cells (name, cell, location). A
        register without a cluster within the rule, a spare name that does not
        follow the plan's form, or a section of the DEF that cannot be read
        fails the report.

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
    # lattice of diamonds of the rule's radius: a middle line and the band's
    # two edge rows, with the edge points halfway between the middle ones.
    # With the edge rows h from the middle, a pitch of 2 (2D - h) leaves no
    # place in the band further than D from a point.
    bottom = min(s[1] for s in sites)
    top = max(s[1] for s in sites)
    middle = (bottom + top) / 2
    pitch = 2 * (2 * args.distance - (top - bottom) / 2)
    if pitch <= 0:
        sys.exit('spare_plan: the band is too tall for a lattice at this distance')
    xs = [s[0] for s in sites]
    reach = Reach(registers)

    def lattice(origin):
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
            if found and site not in [c[:2] for c in kept]:
                kept.append((site[0], site[1], found))
        missed = len(set(range(len(registers))) - set().union(*(c[2] for c in kept)))
        return missed, len(kept), kept

    # the lattice's offset from the die's centre, in whole microns, that
    # leaves fewest registers to extra points, then needs fewest points
    trials = [(lattice(args.centre_x + offset), offset) for offset in range(int(pitch))]
    (missed, count, chosen), offset = min(trials, key=lambda t: (t[0][0], t[0][1], t[1]))
    uncovered = set(range(len(registers))) - set().union(*(c[2] for c in chosen))
    # registers that a moved point no longer reaches get points of their own,
    # greedily: the site that reaches most of them, ties to the west and south
    while uncovered:
        near = set()
        for index in uncovered:
            rx, ry = reach.registers[index][1:]
            near.update(s for s in sites if abs(s[0] - rx) + abs(s[1] - ry) <= args.distance + 1e-9)
        if not near:
            missing = [reach.registers[i][0] for i in sorted(uncovered)]
            sys.exit(f'spare_plan: {len(missing)} registers have no band row within {args.distance} um: '
                     + ' '.join(missing[:10]))
        best = max(sorted(near), key=lambda s: (len(set(reach.within(s[0], s[1], args.distance)) & uncovered),
                                                -s[0], -s[1]))
        found = set(reach.within(best[0], best[1], args.distance))
        chosen.append((best[0], best[1], found))
        uncovered -= found
    chosen.sort(key=lambda c: (c[0], c[1]))
    with open(args.out, 'w') as handle:
        handle.write(f'# spare clusters: {len(chosen)} band points reach {len(registers)} registers '
                     f'within {args.distance} um\n')
        for number, (x, y, found) in enumerate(chosen):
            handle.write(f'c{number:02d} {x:.3f} {y:.3f} band {len(found)}\n')
        for number, point in enumerate(args.strip or []):
            side, y = point.split(':')
            handle.write(f's{number} {side} {float(y):.3f} strip 0\n')
    print(f'spare plan: {len(chosen)} band clusters for {len(registers)} registers within '
          f'{args.distance} um (lattice pitch {pitch:.2f} um, offset {offset} um, {missed} registers '
          f'given extra points), {len(args.strip or [])} strip clusters')


# ---------------------------------------------------------------------------
# report on the final layout

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == 'MACRO':
                    macro = fields[1]
                elif fields[0] == 'SIZE' and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == 'END' and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes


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
    return units, components, rows


SPARE_NAME = re.compile(r'^spare_((c\d\d)|(s\d))_\w+$')


def report(args):
    sizes = lef_sizes(args.lef)
    units, components, rows = read_def(args.def_file)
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

    def centre(cell):
        width, height = sizes[cell[1]]
        return cell[2] + width / 2, cell[3] + height / 2

    def region(x, y):
        if band_low <= y <= band_high:
            return 'band'
        return 'west strip' if x < args.die_width / 2 else 'east strip'

    spares = [c for c in components if c[0].startswith('spare_')]
    bad = [c[0] for c in spares if not SPARE_NAME.match(c[0])]
    if bad:
        sys.exit('spare_plan: spare names outside the plan\'s form: ' + ' '.join(bad[:10]))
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

    registers = [c for c in components if re.match(args.register_pattern, c[1]) and not c[0].startswith('spare_')]
    if not registers:
        sys.exit('spare_plan: no register of the top in the layout')
    worst = (0.0, '', '')
    for cell in registers:
        x, y = centre(cell)
        best = min((abs(x - p[0]) + abs(y - p[1]), n) for n, p in band_clusters.items())
        if best[0] > worst[0]:
            worst = (best[0], cell[0], best[1])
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
    summary = {
        'spare_cells': len(spares),
        'clusters': {'band': len(band_clusters), 'strip': len(positions) - len(band_clusters)},
        'by_cell': dict(sorted(Counter(c[1] for c in spares).items())),
        'spare_flops': sum(1 for c in spares if re.match(args.register_pattern, c[1])),
        'registers': len(registers),
        'worst_distance_um': round(worst[0], 2),
        'worst_register': worst[1],
        'worst_cluster': worst[2],
        'distance_rule_um': args.distance,
        'band_um': [round(band_low, 3), round(band_high, 3)],
        'utilization_pct': {r: round(100 * used[r] / row_area[r], 1) for r in sorted(row_area) if row_area[r]},
        'spare_area_um2': {r: round(spare_area[r], 2) for r in sorted(spare_area)},
        'cluster_positions': {n: [round(p[0], 2), round(p[1], 2), len(clusters[n])]
                              for n, p in sorted(positions.items())},
    }
    with open(args.summary, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    if args.list:
        with open(args.list, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['name', 'cell', 'x_um', 'y_um', 'orientation'])
            for cell in sorted(spares):
                writer.writerow([cell[0], cell[1], f'{cell[2]:.3f}', f'{cell[3]:.3f}', cell[4]])
    print(f'spare cells: {len(spares)} in {len(band_clusters)} band and '
          f'{len(positions) - len(band_clusters)} strip clusters; worst register distance '
          f'{worst[0]:.2f} um ({worst[1]} to {worst[2]}), rule {args.distance} um')
    if worst[0] > args.distance:
        sys.exit(f'spare_plan: register {worst[1]} is {worst[0]:.2f} um from the nearest cluster, '
                 f'over the rule of {args.distance} um')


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
    r.add_argument('--distance', type=float, required=True)
    r.add_argument('--register-pattern', required=True, help='cells that are registers, as a regular expression')
    r.add_argument('--filler', default=r'^(FILLER|DECAP|TAPCELL)')
    r.add_argument('--summary', required=True)
    r.add_argument('--list')
    args = parser.parse_args()
    plan(args) if args.command == 'plan' else report(args)


if __name__ == '__main__':
    main()
