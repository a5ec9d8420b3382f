#!/usr/bin/env python3
# ==============================================================================
# check_frozen.py
# Supply straps and macros of an ECO against its start
# ==============================================================================
"""Compares two DEFs in what sign-off's [frozen] check does not name: the
special wiring of the supply nets on the given layers (shapes and vias),
and the places and orientations of the macros. Every difference fails, and
so does a DEF in which neither is found."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
SEGMENT = re.compile(r"(?:\+\s*ROUTED|\bNEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|\s*;\s*$|$)")


def read_def(path, nets, layers, macros):
    wiring = Counter()
    placed = {}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and any(fnmatch.fnmatch(match.group(2), pattern) for pattern in macros):
                    name, master, status, x, y, orient = match.groups()
                    placed[name] = (master, status, int(x), int(y), orient)
            elif section == "special":
                match = NET_START.match(line)
                if match:
                    net = match.group(1)
                    statement = ""
                if net in nets:
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        for layer, rest in SEGMENT.findall(statement):
                            if layer in layers:
                                wiring[(net, layer, " ".join(rest.split()))] += 1
                        statement = ""
    return wiring, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layers", nargs="+", default=["Metal5", "TopMetal1"])
    parser.add_argument("--macros", nargs="+", default=["RM_*"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_wiring, start_macros = read_def(args.start, args.nets, args.layers, args.macros)
    final_wiring, final_macros = read_def(args.final, args.nets, args.layers, args.macros)

    failures = []
    for name, wiring in (("start", start_wiring), ("final", final_wiring)):
        for net in args.nets:
            for layer in args.layers:
                if not any(key[0] == net and key[1] == layer for key in wiring):
                    failures.append(f"no {net} wiring on {layer} in the {name} DEF")
    if not start_macros or not final_macros:
        failures.append("no macros found")

    lost = start_wiring - final_wiring
    gained = final_wiring - start_wiring
    for (net, layer, shape), count in sorted(lost.items()):
        failures.append(f"{net} {layer} lost {count}x {shape}")
    for (net, layer, shape), count in sorted(gained.items()):
        failures.append(f"{net} {layer} gained {count}x {shape}")
    for name in sorted(set(start_macros) | set(final_macros)):
        if start_macros.get(name) != final_macros.get(name):
            failures.append(f"macro {name}: {start_macros.get(name)} -> {final_macros.get(name)}")

    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/check_frozen.py\n")
        for net in args.nets:
            for layer in args.layers:
                count = sum(n for key, n in final_wiring.items() if key[0] == net and key[1] == layer)
                handle.write(f"{net:4s} {layer:10s} {count:6d} shapes and vias\n")
        handle.write(f"macros          {len(final_macros):6d}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL frozen: {failure}")
        print(f"FAIL check_frozen: {len(failures)} differences")
        return 1
    print(f"PASS check_frozen: supply wiring on {' '.join(args.layers)} and {len(final_macros)} macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
