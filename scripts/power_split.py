#!/usr/bin/env python3
# ==============================================================================
# power_split.py
# Shares of a power change between two sign-off runs
# ==============================================================================
"""Takes the per-instance power tables of two sign-off runs of the same RTL
apart by class of cell, and the registers by the clock that reaches them in
the later netlist: behind a clock gate that synthesis inferred, behind an RTL
clock gate, or on the free-running clock.

    python3 scripts/power_split.py BEFORE_DIR AFTER_DIR registers.tsv \\
        --before-run r18 --after-run r22 --rst split.rst

BEFORE_DIR and AFTER_DIR are sign-off output folders (power/instances.tsv and
report.json in each); registers.tsv is the synthesis report of the later
netlist, one line a register with the gate it sits behind.  Every register of
that report must have a line in both power tables, every flip-flop of both
tables must be in the report, and the sum of each table must equal the power
figure of its run within 0.05 mW.
"""

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE_MW = 0.05
FLOP = re.compile(r"^sg13g2_s?dfrbp")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
CLOCK_NAME = re.compile(r"^clk")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")


class InputError(Exception):
    pass


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                table[fields[0]] = (fields[1], float(fields[5]) * 1e3)
            except ValueError:
                raise InputError(f"{path}:{number}: total is not a number") from None
    if not table:
        raise InputError(f"{path}: no instance")
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle).get("figures", {})
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [k for k in wanted if k not in figures]
    if missing:
        raise InputError(f"{folder}/report.json: no figure {', '.join(missing)}")
    total = sum(v[1] for v in table.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"{path}: instances sum to {total:.3f} mW, the run's power figure is "
                         f"{figures['power_mw']:.3f} mW")
    return table, {k: figures[k] for k in wanted}


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            if fields[1] != "kept":
                continue
            detail = fields[5]
            if detail.startswith("behind the clock gate "):
                gate = detail.split()[-1]
                kind = "inferred" if "_clock_gate_" in gate else "rtl"
            elif detail in ("", "-"):
                kind = "free"
            else:
                raise InputError(f"{path}:{number}: unread detail '{detail}'")
            registers[fields[2]] = kind
    if not registers:
        raise InputError(f"{path}: no register")
    return registers


def unit_of(name):
    head = name.split(".")[0]
    return "g_lane[*]" if head.startswith("g_lane[") else head


def classify(name, cell, registers):
    if FLOP.match(cell):
        if name not in registers:
            raise InputError(f"flip-flop {name} ({cell}) is not in the register report")
        return registers[name]
    if cell.startswith("RM_"):
        return "memory"
    if GATE_CELL.match(cell):
        return "gate"
    if CLOCK_NAME.match(name):
        return "tree"
    if FILL_CELL.match(cell):
        return "fill"
    return "other"


CLASSES = [
    ("inferred", "Registers that synthesis gates in the later run"),
    ("rtl", "Registers behind the RTL gates"),
    ("free", "Registers on the free-running clock in the later run"),
    ("tree", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("memory", "Memories"),
    ("other", "Logic, hold, repair and scan cells"),
    ("fill", "Fill, tie and antenna cells"),
]


def analyse(args):
    registers = read_registers(args.registers)
    runs = []
    for folder in (args.before, args.after):
        table, figures = read_power(folder)
        for name in registers:
            if name not in table:
                raise InputError(f"register {name} has no power line in {folder}")
        sums = collections.defaultdict(lambda: [0, 0.0])
        units = collections.defaultdict(lambda: [0, 0.0])
        for name, (cell, total) in table.items():
            kind = classify(name, cell, registers)
            sums[kind][0] += 1
            sums[kind][1] += total
            if kind == "inferred":
                units[unit_of(name)][0] += 1
                units[unit_of(name)][1] += total
        runs.append((sums, units, figures))
    return runs


def rst_table(title, header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "   " + "  ".join("=" * w for w in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["   " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    lines += [rule, ""]
    return "\n".join(lines) + "\n"


def write_rst(path, args, runs):
    (before, before_units, before_fig), (after, after_units, after_fig) = runs
    b, a = args.before_run, args.after_run
    header = ["Cells", f"Count, {b}", f"Count, {a}", f"{b} (mW)", f"{a} (mW)", "Change (mW)"]
    body = []
    for key, label in CLASSES:
        body.append([label, f"{before[key][0]:,}", f"{after[key][0]:,}", f"{before[key][1]:.2f}",
                     f"{after[key][1]:.2f}", f"{after[key][1] - before[key][1]:+.2f}"])
    tb = sum(v[1] for v in before.values())
    ta = sum(v[1] for v in after.values())
    body.append(["total", f"{sum(v[0] for v in before.values()):,}", f"{sum(v[0] for v in after.values()):,}",
                 f"{tb:.2f}", f"{ta:.2f}", f"{ta - tb:+.2f}"])
    unit_body = []
    for unit in sorted(set(before_units) | set(after_units)):
        nb, pb = before_units.get(unit, (0, 0.0))
        na, pa = after_units.get(unit, (0, 0.0))
        unit_body.append([f"``{unit}``", f"{na:,}", f"{pb:.2f}", f"{pa:.2f}", f"{pa - pb:+.2f}"])
    figure_body = []
    for key, label in [("power_mw", "Power at the workload"), ("clock_power_mw", "Clock network"),
                       ("sequential_power_mw", "Sequential"), ("combinational_power_mw", "Combinational"),
                       ("macro_power_mw", "Memories")]:
        figure_body.append([label, f"{before_fig[key]:.2f}", f"{after_fig[key]:.2f}",
                            f"{after_fig[key] - before_fig[key]:+.2f}"])
    with open(path, "w") as handle:
        handle.write(".. Generated by scripts/power_split.py (make power-split); do not edit.\n\n")
        handle.write(rst_table(f"Table 1. Power at the workload by class of cell, runs {b} and {a}, typical corner",
                               header, body))
        handle.write("\n")
        handle.write(rst_table(f"Table 2. Registers that synthesis gates in the later run, by unit, runs {b} and {a}",
                               ["Unit", "Registers", f"{b} (mW)", f"{a} (mW)", "Change (mW)"], unit_body))
        handle.write("\n")
        handle.write(rst_table(f"Table 3. Sign-off's power groups, runs {b} and {a}",
                               ["Group", f"{b} (mW)", f"{a} (mW)", "Change (mW)"], figure_body))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", help="sign-off output folder of the earlier run")
    parser.add_argument("after", help="sign-off output folder of the later run")
    parser.add_argument("registers", help="register report of the later run's synthesis")
    parser.add_argument("--before-run", required=True)
    parser.add_argument("--after-run", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        runs = analyse(args)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    write_rst(args.rst, args, runs)
    for (sums, _, figures), run in zip(runs, (args.before_run, args.after_run)):
        total = sum(v[1] for v in sums.values())
        print(f"{run}: {total:.2f} mW over {sum(v[0] for v in sums.values())} instances "
              f"(run's figure {figures['power_mw']:.2f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
