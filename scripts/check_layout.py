#!/usr/bin/env python3
# ==============================================================================
# check_layout.py
# Placed or routed design held to its constraints and known misses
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
        raise SystemExit(f"check_layout: cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Report contents
# ------------------------------------------------------------------------------
def slack_table(text, title):
    """Rows of one slack table of the placement report: group -> wns, tns, failing."""
    lines = text.splitlines()
    if title not in lines:
        raise SystemExit(f"check_layout: the report has no table '{title}'")
    rows = {}
    for line in lines[lines.index(title) + 2:]:
        fields = line.split()
        if len(fields) != 4:
            break
        rows[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
    if not rows:
        raise SystemExit(f"check_layout: the table '{title}' is empty")
    return rows


def pending_keys(path):
    if not Path(path).exists():
        return []
    keys = []
    for line in read(path).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.append(line.split()[0])
    return keys


def known(keys, design, check, own):
    """The pending key that lists a miss: the sign-off check's, or the flow's own."""
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(design, parts[0]) and parts[1] == check:
            return key
        if key in own:
            return key
    return None


def figure(text, label):
    """The value after a label at the start of a line of the route report."""
    match = re.search(rf"^{re.escape(label)}\s+(\S+)\s*$", text, re.M)
    if not match:
        raise SystemExit(f"check_layout: the report has no line '{label}'")
    return match.group(1)


def overflow(text):
    return sum(int(value) for value in re.findall(r"congestion:(\d+)", text))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", choices=("place", "route"), required=True)
    parser.add_argument("--drc", help="router violations, for the route stage")
    parser.add_argument("--unread", help="inputs that nothing reads, for the route stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--channels", help="overflow by macro channel of the last global route, for the route stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--unmatched", required=True, help="regular expression of the warnings")
    parser.add_argument("--logs", nargs="+", required=True)
    options = parser.parse_args()

    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    unread = set(read(options.unread).split()) if options.unread else set()
    unconstrained = [line.strip() for line in read(options.constraints).splitlines()
                     if line.strip() and not line.startswith("Warning: There are")]
    left = [name for name in unconstrained if name not in unread]
    verdict("constrained", not left,
            "every endpoint constrained and clocked" if not left else "; ".join(left[:4]))
    if unconstrained and not left:
        print(f"note: {len(unconstrained)} unread inputs listed as unconstrained: {' '.join(unconstrained)}")

    pattern = re.compile(options.unmatched)
    unmatched = []
    for log in options.logs:
        unmatched += [f"{Path(log).name}: {line.strip()}" for line in read(log).splitlines() if pattern.search(line)]
    verdict("constraints_match", not unmatched,
            f"no constraint matches nothing in {len(options.logs)} logs" if not unmatched
            else f"{len(unmatched)} warnings, such as {unmatched[0]}")

    keys = pending_keys(options.pending)
    report = read(options.report)
    stage = options.stage
    tables = [("setup, constraints alone", "slack", "wns")] if stage == "place" else \
        [("setup, extracted", "slack", "wns"), ("hold, extracted", "slack", "hold")]
    for title, check, kind in tables:
        for group, (wns, tns, failing) in slack_table(report, title).items():
            own = (f"flow:{stage}_{kind}", f"flow:{stage}_{kind}:{group}")
            listed = known(keys, options.design, check, own) if wns < 0 else None
            detail = f"{title.split(',')[0]} wns {wns:.3f} ns, tns {tns:.3f} ns, {failing} ends"
            if listed:
                detail += f", listed as {listed}"
            verdict(f"{kind}_{group}", wns >= 0 or listed is not None, detail)

    if stage == "route":
        violations = len(re.findall(r"^violation type:", read(options.drc), re.M))
        listed = known(keys, options.design, "routing", ("flow:route_drc",)) if violations else None
        verdict("router_drc", violations == 0 or listed is not None,
                f"{violations} violations" + (f", listed as {listed}" if listed else ""))
        faults = int(figure(report, "wiring faults"))
        verdict("wiring", faults == 0, f"{faults} opens, dead ends or rings")
        for net in ("VDD", "VSS"):
            state = figure(report, f"supply {net}")
            verdict(f"supply_{net}", state == "joined", f"{net} grid {state}")
        state = figure(report, "placement")
        verdict("placement", state == "legal", f"cells and macros {state}")
        if not options.channels:
            raise SystemExit("check_layout: the route stage needs --channels")
        tracks = int(figure(read(options.channels), "total"))
        listed = known(keys, options.design, "overflow", ("flow:route_overflow",)) if tracks else None
        verdict("global_route", tracks == 0 or listed is not None,
                f"{tracks} tracks of overflow before detailed routing" + (f", listed as {listed}" if listed else ""))

    print(f"note: first global route overflow {overflow(read(options.congestion))} tracks; "
          f"pending keys read: {options.design}:slack, {options.design}:routing, flow:{stage}_*")
    passed = sum(results)
    failed = len(results) - passed
    print(f"check_layout: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
