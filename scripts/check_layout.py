#!/usr/bin/env python3
# ==============================================================================
# check_place.py
# Placed design held to its constraints and known misses
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"check_place: cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Report contents
# ------------------------------------------------------------------------------
def slack_table(text, title):
    """Rows of one slack table of the placement report: group -> wns, tns, failing."""
    lines = text.splitlines()
    if title not in lines:
        raise SystemExit(f"check_place: the placement report has no table '{title}'")
    rows = {}
    for line in lines[lines.index(title) + 2:]:
        fields = line.split()
        if len(fields) != 4:
            break
        rows[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
    if not rows:
        raise SystemExit(f"check_place: the table '{title}' is empty")
    return rows


def pending_keys(path):
    if not Path(path).exists():
        return []
    keys = []
    for line in read(path).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.append(line.split()[0])
    return keys


def slack_known(keys, design, group):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(design, parts[0]) and parts[1] == "slack":
            return key
        if key in ("flow:place_wns", f"flow:place_wns:{group}"):
            return key
    return None


def overflow(text):
    return sum(int(value) for value in re.findall(r"congestion:(\d+)", text))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--unmatched", required=True, help="regular expression of the warnings")
    parser.add_argument("--logs", nargs="+", required=True)
    options = parser.parse_args()

    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    unconstrained = [line for line in read(options.constraints).splitlines() if line.strip()]
    verdict("constrained", not unconstrained,
            "every endpoint constrained and clocked" if not unconstrained
            else "; ".join(line.strip() for line in unconstrained[:4]))

    pattern = re.compile(options.unmatched)
    unmatched = []
    for log in options.logs:
        unmatched += [f"{Path(log).name}: {line.strip()}" for line in read(log).splitlines() if pattern.search(line)]
    verdict("constraints_match", not unmatched,
            f"no constraint matches nothing in {len(options.logs)} logs" if not unmatched
            else f"{len(unmatched)} warnings, such as {unmatched[0]}")

    keys = pending_keys(options.pending)
    report = read(options.report)
    for group, (wns, tns, failing) in slack_table(report, "setup, constraints alone").items():
        known = slack_known(keys, options.design, group) if wns < 0 else None
        detail = f"wns {wns:.3f} ns, tns {tns:.3f} ns, {failing} ends"
        if known:
            detail += f", listed as {known}"
        verdict(f"slack_{group}", wns >= 0 or known is not None, detail)

    print(f"note: global route overflow {overflow(read(options.congestion))} tracks; "
          f"pending keys read: {options.design}:slack, flow:place_wns, flow:place_wns:GROUP")
    passed = sum(results)
    failed = len(results) - passed
    print(f"check_place: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
