#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import SPARE_NAME, lef_sizes, read_def  # noqa: E402

# Costs at the slow corner in ps, as the Distance rule of the specification
# (section Spare cells) counts them. It prices the wire to the cluster and
# back as one length L, so the reach is half of that length.
WIRE_LINEAR = 0.88
WIRE_SQUARE = 0.0028
GATE = 30.0

SLACK_LINE = re.compile(r'^(\S+) (-?\d+(?:\.\d+)?|unconstrained)$')


def fail(message):
    sys.exit(f'spare_reach: {message}')


def wire_cost(length):
    return WIRE_LINEAR * length + WIRE_SQUARE * length * length


def reach(slack, gates):
    budget = slack - gates * GATE
    if budget <= 0:
        return 0.0
    length = (-WIRE_LINEAR + math.sqrt(WIRE_LINEAR ** 2 + 4 * WIRE_SQUARE * budget)) / (2 * WIRE_SQUARE)
    return length / 2


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def read_slack(path, registers):
    slack = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'{path}: cannot read: {error}')
    if not lines:
        fail(f'{path}: empty')
    for number, line in enumerate(lines, 1):
        match = SLACK_LINE.match(line)
        if not match:
            fail(f'{path}:{number}: cannot read: {line!r}')
        name, text = match.groups()
        if name not in registers:
            fail(f'{path}:{number}: {name} is no register of the layout')
        if name in slack:
            fail(f'{path}:{number}: {name} is given twice')
        slack[name] = None if text == 'unconstrained' else float(text)
    missing = sorted(set(registers) - set(slack))
    if missing:
        fail(f'{path}: no slack for {len(missing)} of the layout\'s registers, {missing[0]} first')
    return slack


def read_spares(path, sizes, is_register):
    """Each band cluster's position, the mean centre of its free gates."""
    clusters = {}
    try:
        handle = open(path, newline='')
    except OSError as error:
        fail(f'{path}: cannot read: {error}')
    with handle:
        rows = list(csv.reader(handle))
    if not rows:
        fail(f'{path}: empty')
    header = ['name', 'cell', 'x_um', 'y_um', 'orientation']
    if rows[0] not in (header, header + ['state']):
        fail(f'{path}:1: cannot read the header: {rows[0]}')
    if len(rows) == 1:
        fail(f'{path}: no spare cell')
    for number, row in enumerate(rows[1:], 2):
        try:
            name, cell, x, y = row[0], row[1], float(row[2]), float(row[3])
        except (IndexError, ValueError):
            fail(f'{path}:{number}: cannot read: {row}')
        if len(row) != len(rows[0]) or not SPARE_NAME.match(name) or cell not in sizes \
                or (len(row) == 6 and row[5] not in ('free', 'taken')):
            fail(f'{path}:{number}: cannot read: {row}')
        cluster = name.split('_')[1]
        if not cluster.startswith('c') or cell.startswith('TIE') or is_register.match(cell) or row[-1] == 'taken':
            continue
        width, height = sizes[cell]
        clusters.setdefault(cluster, []).append((x + width / 2, y + height / 2))
    if not clusters:
        fail(f'{path}: no free gate in a band cluster')
    return {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for name, points in clusters.items()}


def main():
    parser = argparse.ArgumentParser(description='What a fix through the spares can reach in the registers\' '
                                     'own setup slack.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--spares', required=True, help='the spare report\'s list of spare cells')
    parser.add_argument('--slack', action='append', required=True, metavar='MODE=FILE',
                        help='register and worst setup slack in ps, one a line, for each mode')
    parser.add_argument('--register-pattern', required=True, help='cells that are registers, as a regular expression')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    _, components, _, _ = read_def(args.def_file)
    is_register = re.compile(args.register_pattern)
    registers = {}
    for name, cell, x, y, _ in components:
        if is_register.match(cell) and not name.startswith('spare_'):
            if cell not in sizes:
                fail(f'no LEF size for {cell} ({name})')
            registers[name] = (x + sizes[cell][0] / 2, y + sizes[cell][1] / 2)
    if not registers:
        fail(f'{args.def_file}: no register matches {args.register_pattern}')
    clusters = read_spares(args.spares, sizes, is_register)

    # worst slack over the modes, func first on a tie
    modes = []
    worst = {name: None for name in registers}
    worst_mode = {}
    for item in args.slack:
        mode, _, path = item.partition('=')
        if not mode or not path or mode in modes:
            fail(f'cannot read --slack {item!r}')
        modes.append(mode)
        for name, value in read_slack(path, registers).items():
            if value is not None and (worst[name] is None or value < worst[name]):
                worst[name] = value
                worst_mode[name] = mode
    timed = {name: value for name, value in worst.items() if value is not None}
    if not timed:
        fail('no register has a timed data input')

    # nearest band cluster, and what fits in each register's own slack
    def nearest(name):
        x, y = registers[name]
        return min(abs(x - p[0]) + abs(y - p[1]) for p in clusters.values())

    distance = {name: nearest(name) for name in timed}

    def fitting(names, gates):
        count = sum(1 for n in names if gates * GATE + wire_cost(2 * distance[n]) <= timed[n])
        return round(100 * count / len(names), 1)

    groups = {'top': sorted(timed), 'u_control': sorted(n for n in timed if n.startswith('u_control.'))}
    figures = {}
    for group, names in groups.items():
        if not names:
            fail(f'no timed register in {group}')
        low = percentile([timed[n] for n in names], 0.1)
        figures[group] = {
            'registers': len(names),
            'slack_p10_ps': round(low, 2),
            'reach_two_gates_p10_um': round(reach(low, 2), 1),
            'reach_one_gate_p10_um': round(reach(low, 1), 1),
            'fits_two_gates_pct': fitting(names, 2),
            'fits_one_gate_pct': fitting(names, 1),
        }
    lowest = min(timed, key=lambda n: (timed[n], n))
    summary = {
        'registers': len(registers),
        'untimed_registers': sorted(set(registers) - set(timed)),
        'modes': modes,
        'registers_set_by_mode': {m: sum(1 for n in timed if worst_mode[n] == m) for m in modes},
        'worst_slack_ps': round(timed[lowest], 2),
        'worst_register': lowest,
        'band_clusters': len(clusters),
        'nearest_cluster_um': {'median': round(percentile(distance.values(), 0.5), 2),
                               'worst': round(max(distance.values()), 2)},
        'model': {'gate_ps': GATE, 'wire_ps_per_um': WIRE_LINEAR, 'wire_ps_per_um2': WIRE_SQUARE,
                  'cluster': 'nearest band cluster, the mean of its free gates\' centres'},
        **figures,
    }
    with open(args.out, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    top, control = figures['top'], figures['u_control']
    print(f'spare reach: slack p10 {top["slack_p10_ps"]:.1f} ps ({control["slack_p10_ps"]:.1f} ps in u_control), '
          f'two gates reach {top["reach_two_gates_p10_um"]:.1f} um there ({control["reach_two_gates_p10_um"]:.1f} um); '
          f'a fix through the nearest band cluster fits {top["fits_two_gates_pct"]:.1f}% of {top["registers"]} '
          f'timed registers with two gates, {top["fits_one_gate_pct"]:.1f}% with one')


if __name__ == '__main__':
    main()
