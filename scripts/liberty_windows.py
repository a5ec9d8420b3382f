#!/usr/bin/env python3
"""Port windows and clock tree ranges of the block's timing models.

Reads kilmar_css_<corner>.lib from a views folder and prints, for each port
group, the largest setup constraint at the slow corner, the largest hold
constraint at the fast corner, and the clock-to-output delay at a 10 fF load
(largest at slow, smallest at fast), each at the smallest input slew; then
the clock tree path range of each clock at each corner. These are the
figures of tables 3 and 5 of the integration notes. For the outputs it also
prints the largest transition at the slow corner, at the smallest load and
input slew, beside the max_transition of the same pin.

    python3 scripts/liberty_windows.py views/base
"""

import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
LOAD_PF = 0.010
GROUPS = [
    ("smp_*", r"^smp_"),
    ("ahb_* inputs", r"^ahb_h(?!rdata|readyout|resp)"),
    ("ahb_* outputs, irq", r"^(ahb_h(rdata|readyout|resp)|irq)"),
    ("scan_in[30:0]", r"^scan_in\[([0-9]|[12][0-9]|30)\]$"),
    ("scan_in[31]", r"^scan_in\[31\]$"),
    ("scan_out[30:0]", r"^scan_out\[([0-9]|[12][0-9]|30)\]$"),
    ("scan_out[31]", r"^scan_out\[31\]$"),
]


def block_body(text, start):
    """The text from START to the brace that closes the group opened before it."""
    depth, index = 1, start
    while depth:
        if index >= len(text):
            raise SystemExit("liberty_windows: unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def parse(path):
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body).group(1)
        indices = {key: [float(x) for x in found.group(1).split(",")]
                   for key in ("1", "2")
                   if (found := re.search(rf'index_{key}\("([^"]*)"\)', body))}
        templates[match.group(1)] = (variable, indices)
    pins = {}
    limits = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = block_body(text, match.end())
        limit = re.search(r"^\s*max_transition\s*:\s*([0-9.]+)", body, re.M)
        if limit:
            limits[match.group(1)] = float(limit.group(1))
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = block_body(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            tables = [(t.group(1), t.group(2),
                       [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', t.group(3))])
                      for t in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", arc, re.S)]
            arcs.append((related.group(1) if related else None,
                         kind.group(1) if kind else "combinational", tables))
        pins[match.group(1)] = arcs
    if not pins:
        raise SystemExit(f"liberty_windows: no pin in {path}")
    return templates, pins, limits


def at_load(templates, template, rows):
    """First row of a delay table, interpolated to LOAD_PF along the load axis."""
    variable, indices = templates.get(template, (None, {}))
    loads = indices.get("1") if variable == "total_output_net_capacitance" else indices.get("2")
    row = rows[0]
    if not loads or len(row) == 1:
        return row[0]
    return row[0] + (LOAD_PF - loads[0]) * (row[1] - row[0]) / (loads[1] - loads[0])


def windows(path, kind):
    templates, pins, _ = parse(path)
    found = {}
    for name, pattern in GROUPS:
        values = []
        for pin, arcs in pins.items():
            if not re.search(pattern, pin):
                continue
            for _, timing_type, tables in arcs:
                if kind in ("setup", "hold") and timing_type.startswith(kind):
                    values += [rows[0][0] for _, _, rows in tables]
                elif kind in ("out_max", "out_min") and timing_type in ("rising_edge", "falling_edge"):
                    values += [at_load(templates, template, rows)
                               for table, template, rows in tables if table.startswith("cell_")]
        if values:
            found[name] = min(values) if kind == "out_min" else max(values)
    return found


def clock_ranges(path):
    _, pins, _ = parse(path)
    ranges = {}
    for clock in ("clk_sample", "clk_fabric"):
        if clock not in pins:
            raise SystemExit(f"liberty_windows: no pin {clock} in {path}")
        low = [rows[0][0] for _, kind, tables in pins[clock] if kind == "min_clock_tree_path"
               for _, _, rows in tables]
        high = [rows[0][0] for _, kind, tables in pins[clock] if kind == "max_clock_tree_path"
                for _, _, rows in tables]
        if not low or not high:
            raise SystemExit(f"liberty_windows: {clock} has no clock tree path in {path}")
        ranges[clock] = (min(low), max(high))
    return ranges


def transitions(path):
    """Largest output transition of each output group, with its pin's limit."""
    _, pins, limits = parse(path)
    found = {}
    for name, pattern in GROUPS:
        for pin, arcs in pins.items():
            if not re.search(pattern, pin):
                continue
            for _, timing_type, tables in arcs:
                if timing_type not in ("rising_edge", "falling_edge"):
                    continue
                for table, _, rows in tables:
                    if table.endswith("_transition") and (name not in found or rows[0][0] > found[name][1]):
                        found[name] = (pin, rows[0][0], limits.get(pin))
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    libs = {corner: folder / f"kilmar_css_{corner}.lib" for corner in CORNERS}
    for corner, path in libs.items():
        if not path.exists():
            raise SystemExit(f"liberty_windows: no {path}")
    setup = windows(libs["slow_1p08V_125C"], "setup")
    hold = windows(libs["fast_1p32V_m40C"], "hold")
    out_slow = windows(libs["slow_1p08V_125C"], "out_max")
    out_fast = windows(libs["fast_1p32V_m40C"], "out_min")
    print(f"{'ports':22s} {'setup slow':>10s} {'hold fast':>10s} {'out slow':>10s} {'out fast':>10s}")
    cell = lambda table, name: f"{table[name]:10.2f}" if name in table else f"{'':10s}"
    for name, _ in GROUPS:
        if not any(name in table for table in (setup, hold, out_slow, out_fast)):
            raise SystemExit(f"liberty_windows: no arc for the ports {name}")
        print(f"{name:22s} {cell(setup, name)} {cell(hold, name)} {cell(out_slow, name)} {cell(out_fast, name)}")
    print()
    print(f"{'outputs':22s} {'worst pin':16s} {'transition':>10s} {'max_transition':>15s}")
    for name, (pin, value, limit) in transitions(libs["slow_1p08V_125C"]).items():
        limit_text = f"{limit:15.3f}" if limit is not None else f"{'none':>15s}"
        print(f"{name:22s} {pin:16s} {value:10.3f} {limit_text}")
    print()
    print(f"{'clock':12s} {'corner':16s} {'tree path range (ns)':>22s}")
    for corner, path in libs.items():
        for clock, (low, high) in clock_ranges(path).items():
            print(f"{clock:12s} {corner:16s} {low:10.2f} to {high:.2f}")


if __name__ == "__main__":
    main()
