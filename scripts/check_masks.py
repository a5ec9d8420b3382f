#!/usr/bin/env python3
# ==============================================================================
# check_masks.py
# Front-end layers of a revision's GDS against the base's
# ==============================================================================
"""A metal-only revision must leave every mask below Metal1 as it was. The
check flattens each layer of both GDS files that is not a metal, via or
passivation layer of the kit's layer table (wells, implants, Activ, GatPoly,
Cont and the rest of the front end) and takes the exclusive OR of the two.
Any shape left over fails, and so does a layer that only one file holds, a
top cell that is missing, or a pair of files without a front-end layer."""

import argparse
import re
import sys
import time

import klayout.db as db

BACK_END = re.compile(r"^(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12]|MIM|Vmim|Passiv)$")


def back_end_layers(path):
    """Layer numbers that the layer table gives the metals, vias and passivation."""
    text = open(path).read()
    numbers = set()
    for name, layer in re.findall(r"<name>([A-Za-z0-9]+)\.[^<]*</name>\s*<source>(\d+)/\d+</source>", text):
        if BACK_END.match(name):
            numbers.add(int(layer))
    if not numbers:
        sys.exit(f"check_masks: no metal or via layer named in {path}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer table (.lyp)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    back_end = back_end_layers(args.layers)
    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f"FAIL masks: no top cell {args.top} in {path}")
        layouts.append(layout)
    base, revision = layouts

    def front_end(layout):
        return {(info.layer, info.datatype) for info in layout.layer_infos() if info.layer not in back_end}

    base_layers = front_end(base)
    revision_layers = front_end(revision)
    failures = []
    for layer in sorted(base_layers ^ revision_layers):
        owner = "base" if layer in base_layers else "revision"
        failures.append(f"layer {layer[0]}/{layer[1]} only in the {owner} GDS")
    common = sorted(base_layers & revision_layers)
    if not common:
        failures.append("no front-end layer in either GDS")

    store = db.DeepShapeStore()
    base_top = base.cell(args.top)
    revision_top = revision.cell(args.top)
    rows = []
    for layer, datatype in common:
        start = time.time()
        first = db.Region(base_top.begin_shapes_rec(base.find_layer(layer, datatype)), store)
        second = db.Region(revision_top.begin_shapes_rec(revision.find_layer(layer, datatype)), store)
        difference = (first ^ second).merged()
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        rows.append((layer, datatype, first.count(), count, area, time.time() - start))
        if count:
            box = difference.bbox()
            failures.append(f"layer {layer}/{datatype}: {count} shapes differ ({area:.3f} um2) "
                            f"within ({box.left * base.dbu:.2f}, {box.bottom * base.dbu:.2f}) to "
                            f"({box.right * base.dbu:.2f}, {box.top * base.dbu:.2f}) um")

    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/check_masks.py\n")
        handle.write(f"base      {args.base}\nrevision  {args.revision}\n")
        handle.write(f"back-end layer numbers left out: {' '.join(str(n) for n in sorted(back_end))}\n\n")
        handle.write(f"{'layer':>9s} {'shapes':>10s} {'differ':>8s} {'area (um2)':>11s} {'time (s)':>9s}\n")
        for layer, datatype, shapes, count, area, seconds in rows:
            handle.write(f"{layer:>5d}/{datatype:<3d} {shapes:10d} {count:8d} {area:11.3f} {seconds:9.1f}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    for failure in failures:
        print(f"FAIL masks: {failure}")
    if failures:
        return 1
    print(f"PASS masks: {len(common)} front-end layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
