#!/usr/bin/env python3
"""Put the wiring of the listed nets from one DEF into another.

Both files must hold the same nets with the same connections; only the
listed nets' entries are taken from the routed file. Every listed net must
be routed there, and no other entry of the base file changes.
"""

import argparse
import re
import sys


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("def_splice: no NETS section in %s" % path)
    body_start = text.index("\n", start + 1) + 1
    body = text[body_start:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        name = match.group(1)
        if name in entries:
            sys.exit("def_splice: net %s twice in %s" % (name, path))
        entries[name] = match.group(0)
        order.append(name)
    return body_start, end + 1, entries, order


def connections(entry):
    head = entry.split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    routed_text = open(args.routed).read()
    start, end, base_entries, order = net_entries(base_text, args.base)
    _, _, routed_entries, _ = net_entries(routed_text, args.routed)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("def_splice: no nets listed in %s" % args.nets)
    escaped = {name: re.sub(r"([\[\]])", r"\\\1", name) for name in names}
    problems = []
    for name in names:
        key = escaped[name] if escaped[name] in base_entries else name
        if key not in base_entries or key not in routed_entries:
            problems.append("net %s is missing in %s" % (name, args.base if key not in base_entries else args.routed))
            continue
        if connections(base_entries[key]) != connections(routed_entries[key]):
            problems.append("net %s connects otherwise in the two files" % name)
            continue
        if "+ ROUTED" not in routed_entries[key] and len(connections(routed_entries[key])) > 1:
            problems.append("net %s is not routed in %s" % (name, args.routed))
            continue
        base_entries[key] = routed_entries[key]
    if problems:
        for problem in problems:
            print("def_splice: " + problem, file=sys.stderr)
        sys.exit("def_splice: %d problems" % len(problems))
    body = "".join(base_entries[name] + "\n" for name in order)
    with open(args.out, "w") as handle:
        handle.write(base_text[:start] + body + base_text[end:])
    print("def_splice: %d nets taken from %s" % (len(names), args.routed))


if __name__ == "__main__":
    main()
