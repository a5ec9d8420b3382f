#!/usr/bin/env python3
# ==============================================================================
# clock_gates.py
# Clock gates and gated registers of a netlist, by unit
# ==============================================================================
"""Reports the clock gates of a flat netlist and the registers behind them.

Fails on a gate behind another gate, on an inferred gate with fewer registers
than --least, on a gate whose test enable is not scan_mode, on an inferred gate
whose name does not hold a bank behind it, and on a listed ungated register
behind an inferred gate.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
INFERRED = re.compile(r"^(?P<bank>.+)_clock_gate_\d+$")
PASS_THROUGH = re.compile(r"_(buf|inv|clkbuf|clkinv)_\d+$")
TEST_ENABLE = "scan_mode"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    match = re.match(r"(g_lane\[\d+\]|u_\w+)", name)
    return match.group(1) if match else "top"


def bank_of(register):
    name = re.sub(r"\$_\w+$", "", register)
    return re.sub(r"\[\d+\]$", "", name)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not re.search(r"^\s*module\s", text, re.M):
        raise Failure(f"{path} holds no module")

    cells = {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[plain(name)] = (kind, {pin: plain(net) for pin, net in pins.items()})

    alias = {}
    for left, right in ASSIGN.findall(text):
        alias[plain(left)] = plain(right)
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells, alias


def read_lists(paths):
    patterns = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words:
                    body = re.escape(words[0]).replace(r"\*", ".*")
                    patterns.append((re.compile(body + r"(\[\d+\])*(\..*)?$"), words[0]))
    return patterns


def listed(register, patterns):
    name = register.split("$")[0]
    for regex, pattern in patterns:
        if regex.match(name):
            return pattern
    return None


def analyse(cells, alias):
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            loads[alias.get(net, net)].append((name, pin))

    gates = {name: pins for name, (kind, pins) in cells.items() if kind in GATE_CELLS}
    registers = {name for name, (kind, pins) in cells.items()
                 if kind not in GATE_CELLS and "CLK" in pins and ("Q" in pins or "Q_N" in pins)}

    behind = {}
    nested = []
    for gate, pins in gates.items():
        found = []
        seen = set()
        nets = [pins.get("GCLK", "")]
        while nets:
            net = nets.pop()
            net = alias.get(net, net)
            if not net or net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                kind = cells[name][0]
                if name in registers and pin == "CLK":
                    found.append(name)
                elif name in gates and pin == "CLK":
                    nested.append((name, gate))
                elif PASS_THROUGH.search(kind) and pin == "A":
                    out = cells[name][1]
                    nets.extend(out[key] for key in ("X", "Y") if key in out)
        behind[gate] = sorted(found)
    return gates, registers, behind, nested


def check(gates, behind, nested, patterns, least):
    problems = []
    for inner, outer in nested:
        problems.append(f"gate {inner} sits behind gate {outer}")
    for gate, pins in sorted(gates.items()):
        if pins.get("SCE") != TEST_ENABLE:
            problems.append(f"gate {gate} has its test enable on {pins.get('SCE', 'nothing')}, not {TEST_ENABLE}")
        match = INFERRED.match(gate)
        if not match:
            continue
        if len(behind[gate]) < least:
            problems.append(f"gate {gate} drives {len(behind[gate])} registers, fewer than {least}")
        if not any(bank_of(register) == match.group("bank") for register in behind[gate]):
            problems.append(f"gate {gate} is named after no bank behind it")
        for register in behind[gate]:
            pattern = listed(register, patterns)
            if pattern:
                problems.append(f"register {register} of the ungated list ({pattern}) sits behind gate {gate}")
    return problems


def cell_counts(cells):
    counts = Counter()
    for kind, pins in cells.values():
        counts["cells"] += 1
        if kind in GATE_CELLS:
            counts["clock gates"] += 1
        elif "CLK" in pins and ("Q" in pins or "Q_N" in pins):
            counts["registers"] += 1
    return counts


def report(args, cells, gates, registers, behind, nested, problems, before):
    by_unit = defaultdict(Counter)
    for gate in gates:
        kind = "inferred" if INFERRED.match(gate) else "rtl"
        by_unit[unit_of(gate)][kind + " gates"] += 1
        for register in behind[gate]:
            by_unit[unit_of(register)][kind + " bits"] += 1
    for register in registers:
        by_unit[unit_of(register)]["registers"] += 1

    width = max(len(unit) for unit in by_unit) + 2
    rule = "  " + "-" * (width + 46)
    lines = [f"Clock gates of {args.netlist}", "", "Gates and gated registers by unit:", ""]
    lines.append(f"  {'unit':<{width}} {'registers':>9} {'inferred':>9} {'gated':>7} {'rtl gates':>9} {'gated':>7}")
    lines.append(rule)
    total = Counter()
    for unit in sorted(by_unit):
        row = by_unit[unit]
        total.update(row)
        lines.append(f"  {unit:<{width}} {row['registers']:>9} {row['inferred gates']:>9} {row['inferred bits']:>7}"
                     f" {row['rtl gates']:>9} {row['rtl bits']:>7}")
    lines.append(rule)
    lines.append(f"  {'total':<{width}} {total['registers']:>9} {total['inferred gates']:>9} {total['inferred bits']:>7}"
                 f" {total['rtl gates']:>9} {total['rtl bits']:>7}")

    inferred = [len(behind[gate]) for gate in gates if INFERRED.match(gate)]
    lines.append("")
    if inferred:
        lines.append(f"Inferred gates drive {min(inferred)} to {max(inferred)} registers,"
                     f" {sum(inferred) / len(inferred):.1f} on average.")
    else:
        lines.append("No inferred gates.")
    small = sum(1 for count in inferred if count < args.least)
    lines.append(f"Nested gates: {len(nested)}. Inferred gates under {args.least} registers: {small}.")

    after = cell_counts(cells)
    lines.append("")
    lines.append("Cells before and after gating:")
    lines.append("")
    lines.append(f"  {'':<14} {'before':>9} {'after':>9} {'change':>9}")
    for key in ("cells", "registers", "clock gates"):
        if before:
            lines.append(f"  {key:<14} {before[key]:>9} {after[key]:>9} {after[key] - before[key]:>+9}")
        else:
            lines.append(f"  {key:<14} {'-':>9} {after[key]:>9} {'-':>9}")

    if problems:
        lines.append("")
        lines.append(f"Failures ({len(problems)}):")
        lines.extend(f"  {problem}" for problem in problems[:50])
    lines.append("")
    lines.append("CLOCK GATES " + ("FAIL" if problems else "PASS"))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--before", help="netlist of the same design without inferred gates")
    parser.add_argument("--ungated", nargs="*", default=[], help="lists of registers that keep their enables")
    parser.add_argument("--least", type=int, default=8)
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        cells, alias = read_netlist(args.netlist)
        before = cell_counts(read_netlist(args.before)[0]) if args.before else None
        patterns = read_lists(args.ungated)
    except Failure as error:
        print(f"clock-gates: FAIL: {error}")
        return 1
    except OSError as error:
        print(f"clock-gates: FAIL: {error}")
        return 1

    gates, registers, behind, nested = analyse(cells, alias)
    if not gates:
        print(f"clock-gates: FAIL: {args.netlist} holds no clock gate")
        return 1
    problems = check(gates, behind, nested, patterns, args.least)
    text = report(args, cells, gates, registers, behind, nested, problems, before)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
