#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import lef_sizes, read_def  # noqa: E402

# Costs at the slow corner in ps, as the top's distance rule counts them. The
# wire to the spare and back is priced as one length L.
WIRE_LINEAR = 0.88
WIRE_SQUARE = 0.0028
GATE = 30.0

SLACK_LINE = re.compile(r'^(\S+) (-?\d+(?:\.\d+)?|unconstrained)$')
SPARE_NAME = re.compile(r'^spare_[a-z]+\d\d_[a-z0-9]+_\d+$')


def fail(message):
    sys.exit(f'partition spare reach: {message}')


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
    gates = {}
    try:
        handle = open(path, newline='')
    except OSError as error:
        fail(f'{path}: cannot read: {error}')
    with handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ['name', 'cell', 'x_um', 'y_um', 'orientation']:
        fail(f'{path}:1: cannot read the header')
    for number, row in enumerate(rows[1:], 2):
        try:
            name, cell, x, y = row[0], row[1], float(row[2]), float(row[3])
        except (IndexError, ValueError):
            fail(f'{path}:{number}: cannot read: {row}')
        if len(row) != 5 or not SPARE_NAME.match(name) or cell not in sizes:
            fail(f'{path}:{number}: cannot read: {row}')
        if cell.startswith('TIE') or is_register.match(cell):
            continue
        width, height = sizes[cell]
        gates.setdefault(cell, []).append((x + width / 2, y + height / 2))
    if not gates:
        fail(f'{path}: no spare gate')
    return gates


def main():
    parser = argparse.ArgumentParser(description='What a fix through the partition\'s spares can reach in the '
                                     'registers\' own setup slack.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--spares', required=True, help='the spare report\'s list of spare cells')
    parser.add_argument('--slack', action='append', required=True, metavar='MODE=FILE',
                        help='register and worst setup slack in ps, one a line, for each mode')
    parser.add_argument('--register-pattern', required=True)
    parser.add_argument('--control', nargs='+', required=True, help='name prefixes of the control logic')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail(f'{path}: no such file')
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
    gates = read_spares(args.spares, sizes, is_register)

    # worst slack over the modes, the first given first on a tie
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

    # A fix can need any of the kit's gate types, so a register is served at
    # the distance of the farthest type's nearest spare.
    def nearest(name, cells):
        x, y = registers[name]
        return min(abs(x - p[0]) + abs(y - p[1]) for p in cells)

    distance = {name: max(nearest(name, cells) for cells in gates.values()) for name in timed}

    def fitting(names, count):
        fits = sum(1 for n in names if count * GATE + wire_cost(2 * distance[n]) <= timed[n])
        return round(100 * fits / len(names), 1)

    groups = {'partition': sorted(timed),
              'control': sorted(n for n in timed if n.startswith(tuple(p + '.' for p in args.control)))}
    for prefix in args.control:
        groups[prefix] = sorted(n for n in timed if n.startswith(prefix + '.'))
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
        'spare_gate_types': len(gates),
        'spare_distance_um': {'median': round(percentile(distance.values(), 0.5), 2),
                              'worst': round(max(distance.values()), 2)},
        'model': {'gate_ps': GATE, 'wire_ps_per_um': WIRE_LINEAR, 'wire_ps_per_um2': WIRE_SQUARE,
                  'spare': 'the nearest spare of each gate type, centre to centre, the farthest of them'},
        'groups': figures,
    }
    with open(args.out, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    whole, control = figures['partition'], figures['control']
    print(f'spare reach: slack p10 {whole["slack_p10_ps"]:.1f} ps over {len(modes)} modes '
          f'({control["slack_p10_ps"]:.1f} ps in the control logic), two gates reach '
          f'{whole["reach_two_gates_p10_um"]:.1f} um there ({control["reach_two_gates_p10_um"]:.1f} um)')
    print(f'spare reach: the nearest spares of every gate type lie {summary["spare_distance_um"]["median"]:.1f} um '
          f'from a register at the median, {summary["spare_distance_um"]["worst"]:.1f} um at the worst')
    for group, values in figures.items():
        print(f'spare reach: {group}: {values["registers"]} timed registers, p10 {values["slack_p10_ps"]:.1f} ps, '
              f'a fix fits with two gates for {values["fits_two_gates_pct"]:.1f}%, with one for '
              f'{values["fits_one_gate_pct"]:.1f}%')


if __name__ == '__main__':
    main()
