#!/usr/bin/env python3
"""Write the hand-off scan-chain definition of a level from its routed-database chain file."""

import argparse
import json
import os
import re
import sys

EDGES = ("rise", "fall")
LEVELS = ("low", "high")


class DefinitionError(Exception):
    pass


def shift_constraints(path):
    """Clock periods by port and the case-analysis constants of the shift SDC."""
    variables = {}
    periods = {}
    constants = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        text = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), line)
        if words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
        elif words[0] == "create_clock":
            period = re.search(r"-period\s+(\S+)", text)
            port = re.search(r"\[get_ports\s+\{?(\w+)\}?\]", text)
            if not period or not port:
                raise DefinitionError("%s line %d: clock without a period or port" % (path, number))
            try:
                value = float(period.group(1))
                periods[port.group(1)] = int(value) if value.is_integer() else value
            except ValueError:
                raise DefinitionError("%s line %d: period %s is no number" % (path, number, period.group(1)))
        elif words[0] == "set_case_analysis":
            case = re.match(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$", text.strip())
            if not case:
                raise DefinitionError("%s line %d: case analysis not read" % (path, number))
            constants[case.group(2)] = int(case.group(1))
    return periods, constants


def flag(text, where):
    if text not in ("0", "1"):
        raise DefinitionError("%s: inversion %s is neither 0 nor 1" % (where, text))
    return text == "1"


def read_line(line, where, chains, latches):
    words = line.split()
    if not words or words[0].startswith("#"):
        return
    if words[0] == "chain" and len(words) == 6:
        index = int(words[1])
        if index != len(chains) or words[2] != "scan_in[%d]" % index:
            raise DefinitionError("%s: chain %s out of order" % (where, words[1]))
        chains[index] = {"index": index, "scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                         "output_inverted": flag(words[5], where), "flops": []}
    elif words[0] == "flop" and len(words) == 7:
        chain = chains.get(int(words[1]))
        if chain is None or int(words[2]) != len(chain["flops"]):
            raise DefinitionError("%s: flop out of order" % where)
        if words[6] not in EDGES:
            raise DefinitionError("%s: edge %s" % (where, words[6]))
        # the slash separates a partition instance from its cell, so a cell name must not hold one
        if words[3].count("/") > 1:
            raise DefinitionError("%s: instance path %s has more than one level" % (where, words[3]))
        chain["flops"].append({"kind": "flop", "instance": words[3], "inverted": flag(words[4], where),
                               "clock": words[5], "active": words[6]})
    elif words[0] == "latch" and len(words) == 7:
        if int(words[1]) not in chains or words[6] not in LEVELS:
            raise DefinitionError("%s: latch not read" % where)
        latches.setdefault(int(words[1]), []).append(
            (int(words[2]), {"kind": "latch", "instance": words[3], "inverted": flag(words[4], where),
                             "clock": words[5], "active": words[6]}))
    else:
        raise DefinitionError("%s: line not read: %s" % (where, line.strip()))


def read_chains(path):
    """Chains of a chain file, each with its flops and lockup latches in scan order."""
    chains = {}
    latches = {}
    for number, line in enumerate(open(path), 1):
        try:
            read_line(line, "%s line %d" % (path, number), chains, latches)
        except ValueError:
            raise DefinitionError("%s line %d: line not read: %s" % (path, number, line.strip()))
    if not chains:
        raise DefinitionError("%s holds no chain" % path)

    for index, chain in chains.items():
        flops = chain.pop("flops")
        if len(flops) != chain["length"]:
            raise DefinitionError("%s: chain %d gives %d flops and lists %d" % (path, index, chain["length"],
                                                                                len(flops)))
        following = {}
        for after, latch in latches.get(index, []):
            if not 0 <= after <= len(flops):
                raise DefinitionError("%s: chain %d has a latch after flop %d of %d" % (path, index, after,
                                                                                        len(flops)))
            following.setdefault(after, []).append(latch)
        elements = []
        for position in range(len(flops) + 1):
            elements += following.get(position, [])
            elements += flops[position:position + 1]
        chain["elements"] = elements
    return [chains[index] for index in sorted(chains)]


def definition(design, chains, periods, constants, sources):
    used = sorted({element["clock"] for chain in chains for element in chain["elements"]})
    missing = [clock for clock in used if clock not in periods]
    if missing:
        raise DefinitionError("the shift constraints create no clock on %s" % ", ".join(missing))
    for port in ("scan_en", "test_mode"):
        if port not in constants:
            raise DefinitionError("the shift constraints set no case analysis on %s" % port)
    return {
        "design": design,
        "generator": "scripts/scan_definition.py",
        "sources": sources,
        "shift": {"constants": dict(sorted(constants.items())),
                  "clocks": [{"port": clock, "period_ps": periods[clock]} for clock in used]},
        "chain_count": len(chains),
        "longest": max(chain["length"] for chain in chains),
        "chains": chains,
    }


def dump(document):
    """JSON text with one line per element, so that the file reads and compares line by line."""
    lines = ["{"]
    for key, value in document.items():
        if key != "chains":
            lines.append("  %s: %s," % (json.dumps(key), json.dumps(value)))
    lines.append('  "chains": [')
    chains = document["chains"]
    for number, chain in enumerate(chains):
        fields = ", ".join("%s: %s" % (json.dumps(key), json.dumps(value))
                           for key, value in chain.items() if key != "elements")
        lines.append('    {%s, "elements": [' % fields)
        elements = chain["elements"]
        for position, element in enumerate(elements):
            lines.append("      %s%s" % (json.dumps(element), "," if position < len(elements) - 1 else ""))
        lines.append("    ]}%s" % ("," if number < len(chains) - 1 else ""))
    lines.append("  ]")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the routed-database trace")
    parser.add_argument("--sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.chains, args.sdc):
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    try:
        periods, constants = shift_constraints(args.sdc)
        chains = read_chains(args.chains)
        document = definition(args.design, chains, periods, constants, [args.chains, args.sdc])
    except (DefinitionError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    text = dump(document)
    if json.loads(text) != document:
        print("FAIL the written definition does not read back")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".partial"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)

    lengths = [chain["length"] for chain in chains]
    latches = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "latch")
    print("%s: %d chains, %d to %d flops, %d lockup latches, written to %s"
          % (args.design, len(chains), min(lengths), max(lengths), latches, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
