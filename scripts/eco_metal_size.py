#!/usr/bin/env python3
# ==============================================================================
# eco_metal_size.py
# Spares used by a metal-only change, and cells it moved
# ==============================================================================
"""Compares the base DEF with the DEF of a metal-only change. Every
component, filler cells included, must keep its master, place and
orientation; a component that the change renamed is known by both. Cells
added, removed, moved or resized count against the limit (0 by default).

Spares are the components whose base name fits the pattern. A spare whose
connections differ from the base's is used; the report lists the used
spares by type and each one's distance to the loads of its outputs, from
cell center to cell center (Manhattan). Fails when no spare is used."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_cells(paths):
    """Size and pin directions of each macro of the LEFs."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
                continue
            elif line.startswith("NETS"):
                section = "nets"
                continue
            elif line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    sys.exit(f"eco_metal_size: component line not read in {path}: {line.strip()[:120]}")
            elif section == "nets":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    head = text.split(" + ")[0]
                    words = head.split()
                    if len(words) < 2 or words[0] != "-":
                        continue
                    net = words[1].replace("\\", "")
                    nets[net] = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
    if not components:
        sys.exit(f"eco_metal_size: no placed components in {path}")
    if not nets:
        sys.exit(f"eco_metal_size: no nets in {path}")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--ties", default="sg13g2_tie*", help="tie cells of the spares, not counted")
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lef_cells(args.lef)
    units, base, base_nets = read_def(args.base)
    _, eco, eco_nets = read_def(args.eco)

    # Components that only one side names are paired by master and place.
    by_place = {cell: name for name, cell in base.items() if name not in eco}
    renamed = {}
    for name, cell in eco.items():
        if name not in base and cell in by_place:
            renamed[by_place.pop(cell)] = name
    added = sorted(name for name in eco if name not in base and name not in renamed.values())
    removed = sorted(name for name in base if name not in eco and name not in renamed)
    resized = sorted(name for name, cell in eco.items() if name in base and cell[0] != base[name][0])
    moved = sorted(name for name, cell in eco.items()
                   if name in base and cell[0] == base[name][0] and cell[1:] != base[name][1:])
    total = len(added) + len(removed) + len(resized) + len(moved)

    def pins_of(nets):
        pins = defaultdict(dict)
        for net, connections in nets.items():
            for inst, pin in connections:
                pins[inst][pin] = net
        return pins

    base_pins = pins_of(base_nets)
    eco_pins = pins_of(eco_nets)

    def center(name, cell):
        master, x, y, orient = cell
        if master not in sizes:
            sys.exit(f"eco_metal_size: no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width * units / 2, y + height * units / 2

    spares = sorted(name for name, cell in base.items()
                    if fnmatch.fnmatch(name, args.spares) and not fnmatch.fnmatch(cell[0], args.ties))
    used = []
    for name in spares:
        now = renamed.get(name, name)
        if now not in eco:
            continue
        if base_pins.get(name, {}) != eco_pins.get(now, {}):
            used.append((name, now))

    rows = []
    for name, now in used:
        master = eco[now][0]
        x, y = center(now, eco[now])
        farthest = 0.0
        loads = 0
        for pin, net in eco_pins[now].items():
            if pin not in outputs[master]:
                continue
            for inst, load_pin in eco_nets.get(net, []):
                if inst == now:
                    continue
                if inst == "PIN":
                    continue
                if inst not in eco:
                    sys.exit(f"eco_metal_size: net {net} names {inst}, which has no component")
                if load_pin in outputs[eco[inst][0]]:
                    continue
                lx, ly = center(inst, eco[inst])
                farthest = max(farthest, (abs(lx - x) + abs(ly - y)) / units)
                loads += 1
        rows.append((master, name, now, loads, farthest))

    verdict = "PASS" if total <= args.limit and used else "FAIL"
    by_type = defaultdict(list)
    for master, name, now, loads, farthest in rows:
        by_type[master].append(farthest)
    free = defaultdict(int)
    for name in spares:
        free[base[name][0]] += 1

    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/eco_metal_size.py\n")
        handle.write(f"cells added          {len(added):7d}\n")
        handle.write(f"cells removed        {len(removed):7d}\n")
        handle.write(f"cells moved          {len(moved):7d}\n")
        handle.write(f"cells resized        {len(resized):7d}\n")
        handle.write(f"counted              {total:7d}  (limit {args.limit})\n")
        handle.write(f"cells renamed        {len(renamed):7d}\n")
        handle.write(f"spares in the base   {len(spares):7d}\n")
        handle.write(f"spares used          {len(used):7d}\n\n")
        handle.write(f"{'type':24s} {'used':>6s} {'of':>6s} {'mean (um)':>10s} {'worst (um)':>11s}\n")
        for master in sorted(by_type):
            distances = by_type[master]
            handle.write(f"{master:24s} {len(distances):6d} {free[master]:6d} "
                         f"{sum(distances) / len(distances):10.1f} {max(distances):11.1f}\n")
        handle.write("\n")
        for master, name, now, loads, farthest in sorted(rows, key=lambda row: -row[4]):
            label = name if name == now else f"{name} as {now}"
            handle.write(f"spare    {label:60s} {master:22s} {loads:3d} loads {farthest:8.1f} um\n")
        for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            for name in names:
                master = (eco.get(name) or base.get(name))[0]
                handle.write(f"{title:8s} {name}  {master}\n")
        for name, now in sorted(renamed.items()):
            handle.write(f"renamed  {name} as {now}\n")
    worst = max((row[4] for row in rows), default=0.0)
    print(f"{verdict} metal_size: {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
          f"{len(resized)} resized ({total} of {args.limit}); {len(used)} spares used, "
          f"worst {worst:.1f} um to a load")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
