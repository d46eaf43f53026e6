#!/usr/bin/env python3
"""The partition's synthesized control logic, counted by cell type.

The control logic is every combinational cell in the fan-in of the data
inputs of the registers whose names begin with one of the --control
prefixes (the write control, command input, burst sequencer and the
packers), back to a register, a macro or a port. A cell shared by several
cones counts once. Cell types are given without their threshold-voltage and
library suffix, largest count first, with each type's share of the total.

With --cluster-gates N, the types of at least --min-share of the total share
N gates in proportion: one of each such type, and the rest by the largest
whole part of each type's proportional count less one, ties to the larger
type. That is the proportional part of a spare cluster's kit.

The list is the base of the spare clusters' mix (specification, section
Spare cells of the partition). A netlist without registers under a prefix,
or a register whose data input cannot be found, stops the count.
"""
import argparse
import json
import re
import sys
from collections import Counter

from netlist import connectivity, parse

OUTPUTS = {'Y', 'Q', 'QN', 'CON', 'SN', 'H', 'L'}
SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG)')
DATA_PINS = ('D',)


def base_type(master):
    return re.sub(r'_ASAP7_75t_[LRS]+$', '', master)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--control', nargs='+', required=True, help='instance name prefixes of the control logic')
    parser.add_argument('--json', required=True)
    parser.add_argument('--cluster-gates', type=int)
    parser.add_argument('--min-share', type=float, default=0.01)
    args = parser.parse_args()

    modules = parse(open(args.netlist).read())
    if args.top not in modules:
        sys.exit(f'spare mix: no module {args.top} in {args.netlist}')
    module = modules[args.top]
    _, pin_net, loads = connectivity(module, modules)
    driver = {}
    for (instance, pin), net in pin_net.items():
        master = module.instances[instance][0]
        if pin in OUTPUTS and master.endswith(('_ASAP7_75t_L', '_ASAP7_75t_SL', '_ASAP7_75t_R')):
            driver[net] = instance

    starts = {prefix: [] for prefix in args.control}
    for instance, (master, pins) in module.instances.items():
        if not SEQUENTIAL.match(master) or master.startswith('ICG'):
            continue
        name = instance.lstrip('\\')
        for prefix in args.control:
            if name.startswith(prefix):
                net = pin_net.get((instance, 'D'))
                if net is None:
                    sys.exit(f'spare mix: register {name} has no data input')
                starts[prefix].append(net)
    for prefix, nets in starts.items():
        if not nets:
            sys.exit(f'spare mix: no register under {prefix}')

    cells = set()
    queue = [net for nets in starts.values() for net in nets]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = driver.get(net)
        if instance is None or instance in cells:
            continue
        master, pins = module.instances[instance]
        if SEQUENTIAL.match(master) or master.startswith('TIE'):
            continue
        cells.add(instance)
        for pin in pins:
            if pin not in OUTPUTS:
                input_net = pin_net.get((instance, pin))
                if input_net is not None:
                    queue.append(input_net)

    counts = Counter(base_type(module.instances[instance][0]) for instance in cells)
    total = sum(counts.values())
    result = {
        'netlist': args.netlist,
        'control': {prefix: len(nets) for prefix, nets in starts.items()},
        'cells': total,
        'types': [{'type': cell, 'count': count, 'share': round(count / total, 4)}
                  for cell, count in counts.most_common()],
    }
    if args.cluster_gates:
        kept = [(cell, count) for cell, count in counts.most_common() if count / total >= args.min_share]
        if len(kept) > args.cluster_gates:
            sys.exit(f'spare mix: {len(kept)} types for {args.cluster_gates} gates')
        kept_total = sum(count for _, count in kept)
        kit = {cell: 1 for cell, _ in kept}
        left = args.cluster_gates - len(kept)
        extra = {cell: max(0, int(args.cluster_gates * count / kept_total) - 1) for cell, count in kept}
        for cell, _ in kept:
            take = min(extra[cell], left)
            kit[cell] += take
            left -= take
        order = sorted(kept, key=lambda item: -(args.cluster_gates * item[1] / kept_total % 1))
        for cell, _ in order:
            if left <= 0:
                break
            kit[cell] += 1
            left -= 1
        result['kit'] = {'gates': args.cluster_gates, 'min_share': args.min_share, 'types': kit}
    with open(args.json, 'w') as handle:
        json.dump(result, handle, indent=1)
    print(f'spare mix: {total} cells in the fan-in of '
          + ', '.join(f'{len(nets)} {prefix} registers' for prefix, nets in starts.items()))
    for item in result['types']:
        print(f"  {item['type']:<14} {item['count']:5d}  {100 * item['share']:5.1f}%")
    if 'kit' in result:
        print(f"kit of {args.cluster_gates} gates from the types of at least {100 * args.min_share:g}%: "
              + ' '.join(f'{cell}:{count}' for cell, count in result['kit']['types'].items()))


if __name__ == '__main__':
    main()
