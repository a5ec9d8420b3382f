#!/usr/bin/env python3
# ==============================================================================
# flow_vs_signoff.py
# Flow's worst slack by path group against sign-off's
# ==============================================================================
"""Reads the flow's routed slack tables (scripts/routed_slack.tcl, one file a
mode and corner) and the setup.rpt, hold.rpt and report.json of a sign-off
run for each revision, and writes a table of the worst slack of every path
group, setup and hold, at the modes and corners that the flow times. A row
whose figures differ by more than the tolerance, or that one side lacks,
must have a cause in the causes file. A missing file, a line that does not
parse, a report cut inside a path, a sign-off figure that no group of its
report gives, or a row without its cause ends the script with exit status 1."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
CHECKS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))
GROUPS = ("clk_sample", "clk_fabric", "asynchronous", "path_delay")

TABLE_HEAD = re.compile(r"^mode (\S+) corner (\S+)$")
TABLE_COLUMNS = re.compile(r"^check\s+group\s+wns \(ns\)\s+tns \(ns\)\s+failing\s+endpoint$")
TABLE_ROW = re.compile(r"^(setup|hold)\s+(\S+)\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)\s+(\d+|-)\s+(\S+)$")
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")


class Unreadable(Exception):
    pass


def read_flow_table(path, mode, corner):
    """Worst slack by (check, group) from one routed slack table."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = [line.rstrip("\n") for line in path.read_text().splitlines() if line.strip()]
    if len(lines) < 2:
        raise Unreadable(f"{path}: no table")
    head = TABLE_HEAD.match(lines[0])
    if not head or head.groups() != (mode, corner):
        raise Unreadable(f"{path}:1: expected 'mode {mode} corner {corner}'")
    if not TABLE_COLUMNS.match(lines[1]):
        raise Unreadable(f"{path}:2: column header not understood")
    worst = {}
    for number, line in enumerate(lines[2:], 3):
        row = TABLE_ROW.match(line)
        if not row:
            raise Unreadable(f"{path}:{number}: row not understood")
        check, group, wns = row.group(1), row.group(2), row.group(3)
        if group not in GROUPS or (check, group) in worst:
            raise Unreadable(f"{path}:{number}: group {group} unknown or given twice")
        worst[(check, group)] = None if wns == "-" else float(wns)
    for check, _ in CHECKS:
        for group in GROUPS:
            if (check, group) not in worst:
                raise Unreadable(f"{path}: no row for {check} {group}")
    return worst


def read_signoff_report(path):
    """Worst slack by group from a sign-off path report."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    worst = {}
    group = start = None
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            if inside:
                raise Unreadable(f"{path}:{start}: path cut short before its slack")
            inside, group, start = True, None, number
            continue
        match = PATH_GROUP.match(line)
        if match:
            if not inside or group is not None:
                raise Unreadable(f"{path}:{number}: path group outside a path")
            group = match.group(1).replace(" ", "_")
            continue
        match = SLACK_LINE.match(line)
        if match:
            if not inside or group is None:
                raise Unreadable(f"{path}:{number}: slack outside a path with a group")
            slack = float(match.group(1))
            worst[group] = min(slack, worst.get(group, slack))
            inside = False
            continue
        if not inside and line.strip() and line.strip() != "No paths found.":
            raise Unreadable(f"{path}:{number}: line outside any path")
    if inside:
        raise Unreadable(f"{path}:{start}: path cut short before its slack")
    unknown = set(worst) - set(GROUPS)
    if unknown:
        raise Unreadable(f"{path}: unknown path group {', '.join(sorted(unknown))}")
    return worst


def read_signoff(folder, mode, corner):
    report = folder / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report}: missing")
    try:
        content = json.loads(report.read_text())
        figures = content["figures"]
        items = {item["name"]: item["text"] for item in content["checks"]["slack"]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{report}: slack figures and items not readable ({error})") from None
    worst = {}
    for check, name in CHECKS:
        groups = read_signoff_report(folder / "timing" / mode / corner / name)
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise Unreadable(f"{report}: no figure {key}")
        if not any(abs(value - figures[key]) < 1e-4 for value in groups.values()):
            raise Unreadable(f"{report}: {key} = {figures[key]} is the worst slack of no group "
                             f"in timing/{mode}/{corner}/{name}")
        for group in GROUPS:
            worst[(check, group)] = groups.get(group)

        # The router's timer puts every recovery and removal check in the
        # asynchronous group; sign-off's puts those under a set_max_delay (the
        # reset ports) in the path delay group, so its asynchronous figure is
        # its recovery or removal item.
        item = f"{'recovery' if check == 'setup' else 'removal'}/{mode}/{corner}"
        if item in items:
            match = re.match(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", items[item])
            if not match:
                raise Unreadable(f"{report}: item {item} gives no slack")
            value = float(match.group(1))
            reported = groups.get("asynchronous")
            if reported is not None and abs(reported - value) > 1e-3:
                raise Unreadable(f"{report}: item {item} ({value}) is not the asynchronous group's "
                                 f"{reported} in timing/{mode}/{corner}/{name}")
            worst[(check, "asynchronous")] = value
    return worst


def read_causes(path):
    causes = {}
    if path is None:
        return causes
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: expected revision, mode, corner, check, group and cause")
        causes[tuple(fields[:5])] = fields[5]
    return causes


def ns(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLOW_DIR", "SIGNOFF_DIR"),
                        help="a revision, the folder of its routed slack tables and its sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.050, help="agreement in ns (0.050)")
    parser.add_argument("--causes", help="tab-separated causes of rows outside the tolerance")
    parser.add_argument("--out", required=True, help="the table, as reStructuredText")
    args = parser.parse_args()

    rows, uncaused = [], []
    try:
        causes = read_causes(args.causes)
        for name, flow_dir, signoff_dir in args.revision:
            for mode in MODES:
                for short, corner in CORNERS:
                    flow = read_flow_table(Path(flow_dir) / f"{mode}_{short}.rpt", mode, corner)
                    signoff = read_signoff(Path(signoff_dir), mode, corner)
                    for check, _ in CHECKS:
                        for group in GROUPS:
                            ours, theirs = flow[(check, group)], signoff[(check, group)]
                            if ours is None and theirs is None:
                                continue
                            key = (name, mode, short, check, group)
                            apart = None if None in (ours, theirs) else ours - theirs
                            within = apart is not None and abs(apart) <= args.tolerance
                            note = "" if within else causes.get(key, "")
                            if not within and not note:
                                uncaused.append(key)
                            rows.append((name, mode, corner, check, group.replace("_", " "), ns(ours),
                                         ns(theirs), "-" if apart is None else f"{apart * 1000:+.0f}",
                                         note or ("within tolerance" if within else "no cause found")))
    except (Unreadable, OSError) as error:
        print(f"FAIL flow_vs_signoff: {error}")
        return 1

    heads = ("Revision", "Mode", "Corner", "Check", "Group", "Flow (ns)", "Sign-off (ns)", "Flow less sign-off (ps)",
             "Note")
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/flow_vs_signoff.py (make flow-vs-signoff).", "",
             f"Table 1 gives the worst slack of each path group as the flow's routed timing and sign-off read it, "
             f"for the modes and corners that the flow times; rows more than {args.tolerance * 1000:.0f} ps apart "
             f"carry their cause.", "", ".. table:: Table 1. Worst slack by path group, flow against sign-off", "",
             "   " + rule, "   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)), "   " + rule]
    lines += ["   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["   " + rule, ""]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))
    if uncaused:
        for key in uncaused:
            print("FAIL flow_vs_signoff: {} {} {} {} {} differs by more than the tolerance, "
                  "with no cause".format(*key))
        return 1
    print(f"PASS flow_vs_signoff: {len(rows)} rows, every one within {args.tolerance * 1000:.0f} ps "
          f"or with its cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
