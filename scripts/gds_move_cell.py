#!/usr/bin/env python3
# ==============================================================================
# gds_move_cell.py
# A GDS with one cell instance moved, for a failing case
# ==============================================================================
"""Copies a GDS and moves the first instance in the top cell whose cell
name fits the pattern by the given step east. Stops if none fits."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pattern", default="sg13g2_[a-eg-z]*", help="cell names that may be moved")
    parser.add_argument("--step", type=float, default=0.48, help="um east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_move_cell: no top cell {args.top} in {args.gds}")
    for instance in top.each_inst():
        name = instance.cell.name
        if fnmatch.fnmatch(name, args.pattern):
            before = instance.trans
            instance.transform(db.Trans(db.Point(round(args.step / layout.dbu), 0)))
            layout.write(args.out)
            print(f"gds_move_cell: {name} at {before} moved {args.step} um east into {args.out}")
            return 0
    sys.exit(f"gds_move_cell: no instance of a cell that fits {args.pattern} in {args.top}")


if __name__ == "__main__":
    sys.exit(main())
