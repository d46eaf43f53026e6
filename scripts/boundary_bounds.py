#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from arc_compare import LibertyError, read_liberty  # noqa: E402


def read_slack(paths):
    lines = {}
    problems = []
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            problems.append(f'{path}: {error.strerror}')
            continue
        if not text.strip():
            problems.append(f'{path}: empty')
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0].count('/') != 1:
                problems.append(f'{path} line {number}: not read: {line}')
                continue
            pin, mode, check, value = fields
            if value not in ('clock', 'unconstrained'):
                try:
                    value = float(value)
                except ValueError:
                    problems.append(f'{path} line {number}: slack {value} is not a number')
                    continue
            key = (pin, mode, check)
            if key in lines:
                problems.append(f'{path} line {number}: {pin} {mode} {check} given twice')
            lines[key] = value
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description='Worst slack at each partition port over its copies and modes.')
    parser.add_argument('--liberty', required=True, nargs='+', help="the partition's views, for its port names")
    parser.add_argument('--slack', required=True, nargs='+', help='files of boundary_slack.tcl')
    parser.add_argument('--json', required=True)
    parser.add_argument('--modes', nargs='+', default=['func', 'shift', 'capture', 'mbist', 'jtag'])
    parser.add_argument('--checks', nargs='+', default=['hold_fast', 'hold_slow', 'setup_slow'])
    parser.add_argument('--instances', nargs='+', default=[f'u_antenna{number}' for number in range(4)])
    parser.add_argument('--rows', type=int, default=12)
    args = parser.parse_args()

    try:
        views = [read_liberty(path) for path in args.liberty]
    except LibertyError as error:
        print(f'FAIL {error}')
        return 1
    ports = views[0]['pins']
    problems = []
    for path, view in zip(args.liberty[1:], views[1:]):
        if set(view['pins']) != set(ports):
            problems.append(f'{path}: pins differ from {args.liberty[0]}')
    lines, found = read_slack(args.slack)
    problems.extend(found)

    bounds = {}
    loads = {}
    shared = {}
    clock_pins = sorted(name for name, pin in ports.items() if pin['clock'])
    corners = sorted({check.split('_')[1] for check in args.checks if check.startswith('hold_')})
    for name in sorted(ports):
        clock = ports[name]['clock']
        if not clock:
            bounds[name] = {}
        for check in args.checks:
            worst = None
            for mode in args.modes:
                for instance in args.instances:
                    pin = f'{instance}/{name}'
                    value = lines.pop((pin, mode, check), None)
                    if value is None:
                        problems.append(f'{pin} {mode} {check}: no slack')
                    elif (value == 'clock') != clock:
                        problems.append(f"{pin} {mode} {check}: {value} for a {'clock' if clock else 'data'} pin")
                    elif isinstance(value, float) and (worst is None or value < worst['slack']):
                        worst = {'slack': value, 'pin': pin, 'mode': mode}
            if not clock:
                bounds[name][check] = worst

        # largest load on an output, most copies on the net of an input
        kind = 'load' if ports[name]['direction'] == 'output' else 'shared'
        values = {}
        for corner in corners:
            for mode in args.modes:
                for instance in args.instances:
                    value = lines.pop((f'{instance}/{name}', mode, f'{kind}_{corner}'), None)
                    if isinstance(value, float):
                        values.setdefault(corner, []).append(value)
                    else:
                        problems.append(f'{instance}/{name} {mode} {kind}_{corner}: no {kind}')
        if kind == 'load':
            loads[name] = {corner: max(found) for corner, found in values.items()}
        elif values:
            shared[name] = int(max(max(found) for found in values.values()))
    for pin, mode, check in sorted(lines):
        problems.append(f'{pin} {mode} {check}: not a port of the view, or not an expected mode or check')

    for check in args.checks:
        ranked = sorted((entry[check]['slack'], name, entry[check]) for name, entry in bounds.items() if entry[check])
        free = sum(1 for entry in bounds.values() if entry[check] is None)
        print(f'{check}: {len(ranked)} ports bounded, {free} unconstrained in every mode')
        for slack, name, entry in ranked[:args.rows]:
            print(f"  {name:<22} {slack:>9.2f} ps  {entry['pin']} {entry['mode']}")
    for text in problems[:50]:
        print(f'FAIL {text}')
    if len(problems) > 50:
        print(f'FAIL and {len(problems) - 50} more')
    if problems:
        return 1
    with open(args.json, 'w') as handle:
        json.dump({'modes': args.modes, 'checks': args.checks, 'instances': args.instances,
                   'liberty': args.liberty, 'slack_files': args.slack, 'clock_pins': clock_pins,
                   'bounds': bounds, 'loads': loads, 'shared': shared}, handle, indent=1)
    print(f'PASS {len(bounds)} port bounds, clock pins {" ".join(clock_pins)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
