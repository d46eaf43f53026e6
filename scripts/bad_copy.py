#!/usr/bin/env python3
"""Write a bad copy of a layout file, as the input on which a guard must fail.

--move-first-cell copies a DEF with its first placed standard cell (tap,
fill and decap cells aside) moved one site (54 database units) to the right,
and prints the line before and after. --flip-last-byte copies any file with
the lowest bit of its last byte inverted. A DEF with no such cell, or an
empty file, fails.
"""
import argparse
import re
import shutil
import sys

PLACED = re.compile(r'^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+ .*?\+ PLACED \( )(\d+)( \d+ \).*)$', re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument('--move-first-cell', action='store_true')
    mode.add_argument('--flip-last-byte', action='store_true')
    parser.add_argument('source')
    parser.add_argument('copy')
    args = parser.parse_args()

    if args.flip_last_byte:
        shutil.copyfile(args.source, args.copy)
        with open(args.copy, 'r+b') as handle:
            handle.seek(0, 2)
            if handle.tell() == 0:
                sys.exit(f'bad_copy: {args.source} is empty')
            handle.seek(-1, 2)
            last = handle.read(1)[0]
            handle.seek(-1, 2)
            handle.write(bytes([last ^ 1]))
        print(f'{args.copy}: last byte {last:#04x} -> {last ^ 1:#04x}')
        return 0

    text = open(args.source).read()
    match = PLACED.search(text)
    if not match:
        sys.exit(f'bad_copy: {args.source}: no placed standard cell')
    moved = f'{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}'
    open(args.copy, 'w').write(text[:match.start()] + moved + text[match.end():])
    print(f'before: {match.group(0).strip()}')
    print(f'after:  {moved.strip()}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
