#!/usr/bin/env python3
# ==============================================================================
# leaky_size.py
# Cells that the ECO added, moved or resized
# ==============================================================================
"""Compares the components of the base DEF with those of the ECO's DEF and
fails when more cells were added, moved or resized than the limit allows.
Filler cells are left out, since the fill step lays them anew around every
change. Removed cells are listed but not counted."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                name, master, status, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
            elif line.strip().startswith("-"):
                sys.exit(f"leaky_size: component line not read in {path}: {line.strip()[:120]}")
    if not cells:
        sys.exit(f"leaky_size: no placed components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--fill", default="sg13g2_fill_*")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read_components(args.base)
    eco = read_components(args.eco)

    def fill(cell):
        return fnmatch.fnmatch(cell[0], args.fill)

    added = sorted(name for name, cell in eco.items() if name not in base and not fill(cell))
    removed = sorted(name for name, cell in base.items() if name not in eco and not fill(cell))
    resized = sorted(name for name, cell in eco.items()
                     if name in base and not fill(cell) and cell[0] != base[name][0])
    moved = sorted(name for name, cell in eco.items()
                   if name in base and not fill(cell) and cell[0] == base[name][0]
                   and cell[2:] != base[name][2:])
    total = len(added) + len(moved) + len(resized)
    verdict = "PASS" if total <= args.limit else "FAIL"

    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/leaky_size.py\n")
        handle.write(f"cells added          {len(added):7d}\n")
        handle.write(f"cells moved          {len(moved):7d}\n")
        handle.write(f"cells resized        {len(resized):7d}\n")
        handle.write(f"counted              {total:7d}  (limit {args.limit})\n")
        handle.write(f"cells removed        {len(removed):7d}  (not counted)\n")
        for title, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
            for name in names:
                master = (eco.get(name) or base.get(name))[0]
                handle.write(f"{title:8s} {name}  {master}\n")
    print(f"{verdict} leaky_size: {len(added)} added, {len(moved)} moved, {len(resized)} resized, "
          f"{total} of {args.limit}; {len(removed)} removed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
