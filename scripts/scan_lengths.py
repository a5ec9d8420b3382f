#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py
# Scan chain lengths for the shift testbench
# ==============================================================================
"""Reads the chain lengths from the flow's scan chain report, checks them
against the scan flops of the netlist, and writes one length a line in hex
for $readmemh."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s*$")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbp\w*\s+\S")


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def count_scan_flops(path):
    with open(path) as netlist:
        return sum(1 for line in netlist if SCAN_FLOP.match(line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lengths = read_report(args.report)
    expected = set(range(args.chains))
    if set(lengths) != expected:
        missing = sorted(expected - set(lengths))
        extra = sorted(set(lengths) - expected)
        sys.exit(f"scan_lengths: report lists chains {sorted(lengths)}, missing {missing}, extra {extra}")
    if min(lengths.values()) < 1:
        sys.exit("scan_lengths: a chain has no flops")

    flops = count_scan_flops(args.netlist)
    total = sum(lengths.values())
    if flops != total:
        sys.exit(f"scan_lengths: netlist holds {flops} scan flops, report {total}")

    with open(args.output, "w") as output:
        for chain in range(args.chains):
            output.write(f"{lengths[chain]:x}\n")
    print(f"scan_lengths: {args.chains} chains, {total} flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
