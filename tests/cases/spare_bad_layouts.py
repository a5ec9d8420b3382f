#!/usr/bin/env python3
# ==============================================================================
# spare_bad_layouts.py
# Bad layouts of the spare cell check
# ==============================================================================
"""Writes two copies of a routed DEF that the spare cell check must fail:
one without a spare cluster, one with a spare inverter's output on a net of
the design."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cluster", default="c1_20", help="cluster to take out")
    parser.add_argument("--removed", required=True)
    parser.add_argument("--driven", required=True)
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()

    # A cluster out: its components and its pins on every net
    stem = f"spare_{args.cluster}_"
    components = re.compile(r"^ *- " + re.escape(stem) + r"\S+ .*\n", re.M)
    pins = re.compile(r" \( " + re.escape(stem) + r"\S+ \S+ \)")
    head, rest = text.split("\nEND COMPONENTS", 1)
    head, count = components.subn("", head)
    removed = head + "\nEND COMPONENTS" + pins.sub("", rest)
    if not count:
        sys.exit(f"spare_bad_layouts: no cluster {args.cluster} in {args.layout}")
    with open(args.removed, "w") as handle:
        handle.write(removed)

    # A spare inverter's output on the first net of the design that no spare
    # touches
    inverter = re.search(r"^ *- (spare_c\d+_\d+_inv_2) ", text, re.M)
    net = re.search(r"^( *- (?!spare_)[^ \n]+ \( (?!PIN)[^ ]+ [A-Z_0-9]+ \))", text[text.index("\nNETS "):], re.M)
    if not inverter or not net:
        sys.exit("spare_bad_layouts: no spare inverter or no net of the design")
    start = text.index("\nNETS ") + net.start(1)
    driven = text[:start] + net.group(1) + f" ( {inverter.group(1)} Y )" + text[start + len(net.group(1)):]
    with open(args.driven, "w") as handle:
        handle.write(driven)
    print(f"spare_bad_layouts: {count} cells of {args.cluster} taken out; "
          f"{inverter.group(1)} drives {net.group(1).split()[1]}")


if __name__ == "__main__":
    main()
