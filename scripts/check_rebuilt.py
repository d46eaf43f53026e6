#!/usr/bin/env python3
"""Compare a rebuilt layout with the one that its release recorded.

--def with --md5 compares the DEF's checksum. The ECO's figures are compared
as its release record gives them: cells added and removed from the edit
summary, instances counted in the DEF (tap, fill and decap cells, macros and
partitions aside) and the wire length that sign-off measured. Any difference,
or a file or figure that cannot be read, fails.
"""
import argparse
import hashlib
import json
import re
import sys


def fail(message):
    print(f'FAIL {message}')
    return 1


def instances(path):
    text = open(path).read()
    block = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not block:
        sys.exit(f'check_rebuilt: {path}: no COMPONENTS section')
    cells = re.findall(r'^\s*- (\S+) (\S+)', block.group(2), re.M)
    if len(cells) != int(block.group(1)):
        sys.exit(f'check_rebuilt: {path}: {len(cells)} components read of {block.group(1)}')
    return sum(1 for name, cell in cells
               if not re.match(r'(TAPCELL|FILLER|DECAP|fakeram|redm_antenna$)', cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--name', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--md5')
    parser.add_argument('--summary', help="the ECO's edit summary")
    parser.add_argument('--added', type=int)
    parser.add_argument('--removed', type=int)
    parser.add_argument('--instances', type=int)
    parser.add_argument('--report', help="sign-off's report.json with the wire length")
    parser.add_argument('--wire-um', type=float)
    args = parser.parse_args()

    failures = 0
    with open(args.def_file, 'rb') as handle:
        digest = hashlib.md5(handle.read()).hexdigest()
    print(f'{args.name}: DEF md5 {digest}')
    if args.md5 and digest != args.md5:
        failures += fail(f'{args.name}: DEF md5 {digest}, recorded {args.md5}')
    if args.summary:
        counts = json.load(open(args.summary))['counts']
        for key, expected in (('added_cells', args.added), ('removed_cells', args.removed)):
            if expected is None:
                sys.exit(f'check_rebuilt: no recorded figure for {key}')
            print(f'{args.name}: {key} {counts[key]}')
            if counts[key] != expected:
                failures += fail(f'{args.name}: {key} {counts[key]}, recorded {expected}')
    if args.instances is not None:
        count = instances(args.def_file)
        print(f'{args.name}: instances {count}')
        if count != args.instances:
            failures += fail(f'{args.name}: {count} instances, recorded {args.instances}')
    if args.wire_um is not None:
        report = json.load(open(args.report))
        wire = report.get('figures', {}).get('wire_length_um')
        if wire is None:
            sys.exit(f'check_rebuilt: {args.report} gives no wire length')
        print(f'{args.name}: wire {wire:.3f} um')
        if round(wire) != round(args.wire_um):
            failures += fail(f'{args.name}: {wire:.0f} um of wire, recorded {args.wire_um:.0f}')
    if failures:
        sys.exit(1)
    print(f'PASS {args.name}: equal to its release')


if __name__ == '__main__':
    main()
