#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare cells of a routed layout held to their plan
# ==============================================================================
"""Reads the routed DEF and the LEF of its cells, and checks the spare
clusters and pools: their cells, ties, open outputs, flip-flop clocks, resets
and scan chains, and how far every row lies from a spare of each type."""

import argparse
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE = re.compile(r"^spare_(c(\d+)_(\d+)|pool_(iono|host)_(\d+))_(\w+)$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def verdict(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    masters[master] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif master and pin is None and fields[0] == "CLASS":
                    masters[master]["block"] = fields[1] == "BLOCK"
                elif master and fields[0] == "SIZE" and pin is None:
                    masters[master]["size"] = (float(fields[1]), float(fields[3]))
                elif master and fields[0] == "PIN":
                    pin = fields[1]
                    masters[master]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif master and pin and fields[0] == "DIRECTION":
                    masters[master]["pins"][pin]["direction"] = fields[1]
                elif master and pin and fields[0] == "USE":
                    masters[master]["pins"][pin]["use"] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == master:
                        master = None
    return masters


def read_def(path):
    layout = {"components": {}, "nets": {}, "rows": [], "units": 1000}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                fields = stripped.split()
                if fields[0] == "UNITS":
                    layout["units"] = int(fields[3])
                elif fields[0] == "ROW":
                    x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                    layout["rows"].append((y, x, x + count * step))
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                    text = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            text += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, text = text.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", record)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                                  match.group(3))
                layout["components"][plain(match.group(1))] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place and place.group(2) else 0,
                    "y": int(place.group(3)) if place and place.group(3) else 0,
                }
            else:
                match = re.match(r"-\s+(\S+)(.*)", record)
                head = re.split(r"\s\+\s", match.group(2))[0]
                pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                layout["nets"][plain(match.group(1))] = pins
    if not layout["components"] or not layout["nets"] or not layout["rows"]:
        sys.exit(f"check_spares: FAIL: {path} lacks components, nets or rows")
    return layout


def read_settings(path):
    names = ["spare_pitch", "spare_cluster_width", "spare_cluster_cells", "spare_flop", "spare_flop_period",
             "spare_tie_fanout", "scan_chain_count", "scan_fabric_chains", "scan_max_length", "macro_halo",
             "spare_host_register"]
    script = "source %s\n" % path + "".join(
        'puts "%s\\t[string map [list \\n { }] $%s]"\n' % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_spares: FAIL: {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = " ".join(value.split())
    missing = [name for name in names if name not in settings]
    if missing:
        sys.exit(f"check_spares: FAIL: {path} sets no {', '.join(missing)}")
    return settings


def read_pools(path):
    pools = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(iono|host)\s*\{", line)
            if match:
                current = match.group(1)
                pools[current] = {}
                continue
            match = re.match(r"^\s*(sg13g2_\w+)\s+(\d+)\s*$", line)
            if match and current:
                pools[current][match.group(1)] = int(match.group(2))
    if set(pools) != {"iono", "host"}:
        sys.exit(f"check_spares: FAIL: {path} lists pools {sorted(pools)}, not iono and host")
    return pools


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.ports = defaultdict(list)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        cell = self.masters.get(self.components.get(inst, {}).get("master", ""), {"pins": {}})
        return cell["pins"].get(pin, {}).get("direction", "")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def clock_path(self, inst, pin="CLK"):
        """Port at the root of a clock pin and the gates on the way:
        (port, gates, leaf_driver)."""
        net = self.net_of.get((inst, pin))
        gates = []
        leaf = self.driver.get(net)
        for _ in range(128):
            if net is None:
                return None, gates, leaf
            if self.ports.get(net):
                return self.ports[net][0], gates, leaf
            driver = self.driver.get(net)
            if driver is None:
                return None, gates, leaf
            cell, _ = driver
            master = self.master(cell)
            if CLOCK_GATE.match(master):
                gates.append(cell)
                net = self.net_of.get((cell, "CLK"))
            elif REPEATER.match(master):
                net = self.net_of.get((cell, "A"))
            else:
                return None, gates, leaf
        return None, gates, leaf

    def root_port(self, inst, pin):
        """Port behind a pin through repeaters alone."""
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            if self.ports.get(net):
                return self.ports[net][0]
            driver = self.driver.get(net)
            if driver is None or not REPEATER.match(self.master(driver[0])):
                return None
            net = self.net_of.get((driver[0], "A"))
        return None

    def next_scan(self, net, chain):
        """The flip-flop whose scan input the net reaches through repeaters,
        or 'port' at the chain's scan output."""
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net in seen or net is None:
                continue
            seen.add(net)
            if f"scan_out[{chain}]" in self.ports.get(net, []):
                return "port"
            for inst, pin in self.loads(net):
                if pin == "SCD":
                    return inst
            for inst, pin in self.loads(net):
                if REPEATER.match(self.master(inst)):
                    for output in ("X", "Y"):
                        if (inst, output) in self.net_of:
                            pending.append(self.net_of[(inst, output)])
        return None


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
def row_reach(rows, points, units, step):
    """Distance along each row's center line, sampled every step, to the
    nearest point of the list, in um: one array a row."""
    xs = np.array([p[0] for p in points], dtype=float) / units
    ys = np.array([p[1] for p in points], dtype=float) / units
    reach = []
    for y, x_low, x_high, height in rows:
        center = (y + height / 2) / units
        low, high = x_low / units, x_high / units
        count = int(math.ceil((high - low) / step)) + 1
        grid = np.full(count, np.inf)
        index = np.clip(np.round((xs - low) / step).astype(int), 0, count - 1)
        beyond = np.abs(xs - (low + index * step))
        np.minimum.at(grid, index, np.abs(ys - center) + beyond)
        positions = np.arange(count) * step
        forward = np.minimum.accumulate(grid - positions) + positions
        backward = (np.minimum.accumulate((grid + positions)[::-1]))[::-1] - positions
        reach.append(np.minimum(forward, backward))
    return reach


def near_boxes(rows, boxes, units, step, reach):
    """For each row's samples, whether a box lies within the reach (um,
    Manhattan)."""
    masks = []
    for y, x_low, x_high, height in rows:
        center = (y + height / 2) / units
        low, high = x_low / units, x_high / units
        count = int(math.ceil((high - low) / step)) + 1
        xs = low + np.arange(count) * step
        mask = np.zeros(count, dtype=bool)
        for bx_low, by_low, bx_high, by_high in boxes:
            dy = max(by_low - center, 0.0, center - by_high)
            dx = np.maximum(np.maximum(bx_low - xs, 0.0), xs - bx_high)
            mask |= dx + dy <= reach
        masks.append(mask)
    return masks


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and memories")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--pools", required=True, help="flow/spare_pools.tcl")
    parser.add_argument("--plan", help="the placement stage's spare report, whose clusters must all stand")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    args.pitch = float(settings["spare_pitch"])
    args.allowance = float(settings["spare_cluster_width"])
    args.cluster_cells = settings["spare_cluster_cells"]
    args.flop = settings["spare_flop"]
    args.flop_period = int(settings["spare_flop_period"])
    args.tie_fanout = int(settings["spare_tie_fanout"])
    args.chains = int(settings["scan_chain_count"])
    args.fabric_chains = settings["scan_fabric_chains"]
    args.scan_max = int(settings["scan_max_length"])
    args.halo = float(settings["macro_halo"])
    args.host_register = re.sub(r"\\[mM]", r"\\b", settings["spare_host_register"])

    # A cluster's cells stand up to the allowance from its grid point. Every
    # row point lies within a pitch of a grid point; the flip-flops' lattice,
    # (i + j) mod 3 == 0, reaches one and a half pitches inside the grid and
    # two at the core's edges. Beside a memory the grid points that it took
    # were dropped where other clusters stood within a pitch (two for a
    # flip-flop) of their rows, which adds half a pitch.
    args.reach = args.pitch + args.allowance
    args.edge_reach = 1.5 * args.pitch + args.allowance
    args.flop_reach = 2.0 * args.pitch + args.allowance
    args.flop_edge_reach = 2.5 * args.pitch + args.allowance

    checks = Checks()
    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    pools = read_pools(args.pools)
    netlist = Netlist(layout, masters)
    units = layout["units"]
    components = layout["components"]
    report = open(args.report, "w")
    report.write("# generated-by: scripts/check_spares.py\n")

    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    checks.verdict("views", not unknown,
                   f"{len(unknown)} masters without LEF, such as {unknown[0]}" if unknown else
                   f"{len(components)} components, every master in the LEF files")

    # --------------------------------------------------------------------------
    # Inventory
    # --------------------------------------------------------------------------
    groups = defaultdict(list)
    for name, cell in components.items():
        match = SPARE.match(name)
        if match:
            group = f"c{match.group(2)}_{match.group(3)}" if match.group(2) else f"pool_{match.group(4)}"
            groups[group].append(name)
    clusters = sorted((g for g in groups if g.startswith("c")),
                      key=lambda g: tuple(int(v) for v in g[1:].split("_")))
    if not clusters:
        checks.verdict("inventory", False, "no spare cluster in the layout")
        print(f"check_spares: {checks.passed} passed, {checks.failed} failed")
        sys.exit(1)

    cluster_cells = args.cluster_cells.split()
    faults = []
    for group in clusters:
        i, j = (int(v) for v in group[1:].split("_"))
        have = Counter(components[n]["master"] for n in groups[group])
        want = Counter(cluster_cells)
        if (i + j) % args.flop_period == 0:
            want[args.flop] += 1
        logic = {m: c for m, c in have.items() if m not in (TIE_LOW, TIE_HIGH)}
        if logic != dict(want):
            faults.append(f"{group} holds {sorted(logic.items())}")
    for pool in ("iono", "host"):
        have = Counter(components[n]["master"] for n in groups.get(f"pool_{pool}", []))
        if dict(have) != pools[pool]:
            faults.append(f"pool {pool} holds {sum(have.values())} cells against {sum(pools[pool].values())} planned")
    if args.plan:
        with open(args.plan) as handle:
            planned = [f"c{m.group(1)}" for m in (re.match(r"^\s+c(\d+_\d+)\s+\d+\s+\d+\s", line) for line in handle) if m]
        if not planned:
            faults.append(f"{args.plan} lists no cluster")
        missing = [g for g in planned if g not in groups]
        if missing:
            faults.append(f"{len(missing)} clusters of the plan are missing, such as {missing[0]}")
        extra = [g for g in clusters if g not in planned]
        if extra:
            faults.append(f"{len(extra)} clusters are not in the plan, such as {extra[0]}")
    checks.verdict("inventory", not faults,
                   "; ".join(faults[:4]) if faults else
                   f"{len(clusters)} clusters of the planned mix, pools of {len(groups.get('pool_iono', []))} "
                   f"and {len(groups.get('pool_host', []))} cells as planned")

    spares = [n for g in groups.values() for n in g]
    unfixed = [n for n in spares if components[n]["status"] != "FIXED"]
    checks.verdict("fixed", not unfixed,
                   f"{len(unfixed)} spares not fixed, such as {unfixed[0]}" if unfixed else
                   f"{len(spares)} spares fixed in place")

    by_type = Counter(components[n]["master"] for n in spares)
    report.write("\nSpares by type\n")
    for master, count in sorted(by_type.items()):
        report.write(f"  {master:<24}{count:6d}\n")
    report.write("\nSpares by group\n")
    for group in clusters + [g for g in ("pool_iono", "pool_host") if g in groups]:
        report.write(f"  {group:<12}{len(groups[group]):5d}  "
                     + " ".join(f"{m[len('sg13g2_'):]}:{c}" for m, c in
                                sorted(Counter(components[n]["master"] for n in groups[group]).items())) + "\n")

    # --------------------------------------------------------------------------
    # Ties and open outputs
    # --------------------------------------------------------------------------
    tie_faults = []
    open_faults = []
    tie_loads = {}
    for name in spares:
        master = components[name]["master"]
        pins = masters[master]["pins"]
        if master in (TIE_LOW, TIE_HIGH):
            output = "L_LO" if master == TIE_LOW else "L_HI"
            net = netlist.net_of.get((name, output))
            tie_loads[name] = netlist.loads(net) if net else []
            if len(tie_loads[name]) > args.tie_fanout:
                tie_faults.append(f"{name} drives {len(tie_loads[name])} pins")
            continue
        for pin, info in pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                if master != args.flop and net is not None and len(layout["nets"][net]) > 1:
                    open_faults.append(f"{name}/{pin} drives {net}")
                continue
            if master == args.flop and pin not in ("D", "RESET_B"):
                continue
            want = TIE_HIGH if (master == args.flop and pin == "RESET_B") else TIE_LOW
            driver = netlist.driver.get(net)
            if driver is None or components[driver[0]]["master"] != want:
                tie_faults.append(f"{name}/{pin} is not on a {want[len('sg13g2_'):]} net")
                continue
            own = SPARE.match(name)
            tie = SPARE.match(driver[0])
            if not tie or (own.group(2), own.group(3), own.group(4)) != (tie.group(2), tie.group(3), tie.group(4)):
                tie_faults.append(f"{name}/{pin} is tied from {driver[0]}, outside its group")
    checks.verdict("ties", not tie_faults,
                   "; ".join(tie_faults[:4]) if tie_faults else
                   f"every spare input on a tie of its own group, {len(tie_loads)} ties, "
                   f"at most {max((len(v) for v in tie_loads.values()), default=0)} loads a tie")
    checks.verdict("open_outputs", not open_faults,
                   "; ".join(open_faults[:4]) if open_faults else "every logic spare's output is open")

    # --------------------------------------------------------------------------
    # Flip-flops: clocks, scan enable and chains
    # --------------------------------------------------------------------------
    host = [n for n, c in components.items() if re.match(args.host_register, n)]
    ctrl_gate = None
    if len(host) == 1:
        _, gates, _ = netlist.clock_path(host[0])
        ctrl_gate = gates[0] if len(gates) == 1 else None
    checks.verdict("control_gate", ctrl_gate is not None,
                   f"{host[0]} clocked by {ctrl_gate}" if ctrl_gate else
                   f"{len(host)} registers match {args.host_register}, or their clock passes no single gate")

    # Registers by grid square and clock, for the domain of each cluster's flop
    # The grid as the placement stage centres it on the rows
    pitch = args.pitch * units
    heights = sorted({r[0] for r in layout["rows"]})
    core_x = min(r[1] for r in layout["rows"])
    core_y = heights[0]
    core_dx = max(r[2] for r in layout["rows"]) - core_x
    core_dy = heights[-1] + (heights[1] - heights[0]) - core_y
    columns = max(1, round(core_dx / pitch))
    lines = max(1, round(core_dy / pitch))
    core_x += (core_dx - (columns - 1) * pitch) / 2 - pitch / 2
    core_y += (core_dy - (lines - 1) * pitch) / 2 - pitch / 2
    squares = Counter()
    for name, cell in components.items():
        if not SCAN_FLOP.match(cell["master"]) or name in spares:
            continue
        port, _, _ = netlist.clock_path(name)
        width, height = masters[cell["master"]]["size"]
        x = cell["x"] + width * units / 2
        y = cell["y"] + height * units / 2
        squares[(int((x - core_x) // pitch), int((y - core_y) // pitch), port)] += 1

    flops = [n for n in spares if components[n]["master"] == args.flop]
    clock_faults = []
    enable_faults = []
    leaves = Counter()
    for name in flops:
        port, gates, leaf = netlist.clock_path(name)
        match = SPARE.match(name)
        if match.group(2):
            i, j = int(match.group(2)), int(match.group(3))
            fabric, sample = squares[(i, j, "clk_fabric")], squares[(i, j, "clk_sample")]
            want = "clk_fabric" if fabric > sample else "clk_sample"
            ok = port == want and not gates
            detail = f"{name} on {port} with {len(gates)} gates, its square holds {sample} clk_sample and {fabric} clk_fabric registers"
        elif match.group(4) == "iono":
            ok = port == "clk_sample" and not gates
            detail = f"{name} on {port} with {len(gates)} gates, not an ungated clk_sample leaf"
        else:
            ok = port == "clk_fabric" and gates == [ctrl_gate]
            detail = f"{name} behind {gates}, not on the control register's gate {ctrl_gate}"
        if leaf is None or not REPEATER.match(components[leaf[0]]["master"]) and not CLOCK_GATE.match(components[leaf[0]]["master"]):
            ok = False
            detail = f"{name} hangs on no tree leaf"
        if not ok:
            clock_faults.append(detail)
        kind = "of the ionogram pool on ungated clk_sample" if match.group(4) == "iono" else \
            "of the host pool on the control register's gate" if match.group(4) == "host" else \
            f"of clusters on {'gated ' if gates else ''}{port}"
        leaves[kind] += 1
        if netlist.root_port(name, "SCE") != "scan_en":
            enable_faults.append(f"{name}/SCE reaches no scan_en")
    checks.verdict("flop_clocks", not clock_faults,
                   "; ".join(clock_faults[:3]) if clock_faults else
                   f"{len(flops)} flip-flops on tree leaves: " + ", ".join(f"{v} {k}" for k, v in sorted(leaves.items())))
    checks.verdict("scan_enable", not enable_faults,
                   "; ".join(enable_faults[:3]) if enable_faults else f"{len(flops)} flip-flops on the scan enable tree")

    fabric_chains = {int(c) for c in args.fabric_chains.split()}
    chain_of = {}
    chain_faults = []
    lengths = []
    for chain in range(args.chains):
        start = [net for net, ports in netlist.ports.items() if f"scan_in[{chain}]" in ports]
        if not start:
            chain_faults.append(f"no scan_in[{chain}]")
            lengths.append(0)
            continue
        inst = netlist.next_scan(start[0], chain)
        count = 0
        while inst not in (None, "port") and count <= args.scan_max + 1:
            chain_of[inst] = chain
            count += 1
            inst = netlist.next_scan(netlist.net_of.get((inst, "Q")), chain)
        if inst != "port":
            chain_faults.append(f"chain {chain} breaks after {count} flops")
        if count > args.scan_max:
            chain_faults.append(f"chain {chain} holds {count} flops")
        lengths.append(count)
    for name in flops:
        if name not in chain_of:
            chain_faults.append(f"{name} is on no chain")
            continue
        port, _, _ = netlist.clock_path(name)
        want = "clk_fabric" if chain_of[name] in fabric_chains else "clk_sample"
        if port != want:
            chain_faults.append(f"{name} of {port} is on chain {chain_of[name]} of {want}")
    on_chains = Counter(chain_of[n] for n in flops if n in chain_of)
    checks.verdict("chains", not chain_faults,
                   "; ".join(chain_faults[:3]) if chain_faults else
                   f"{len(flops)} flip-flops on {len(on_chains)} chains, longest chain {max(lengths)} flops")

    # --------------------------------------------------------------------------
    # Reach
    # --------------------------------------------------------------------------
    # Each row's center line is sampled every site, and each sample takes the
    # nearest spare of a type. Samples within a pitch of a memory's halo have
    # the wider bound, since grid points on the memory were dropped.
    step = 0.48
    row_height = min(masters[m]["size"][1] for m in by_type)
    rows = [(y, low, high, row_height * units) for y, low, high in sorted(layout["rows"])]
    types = sorted(by_type)
    centers = defaultdict(list)
    for name in spares:
        cell = components[name]
        width, height = masters[cell["master"]]["size"]
        centers[cell["master"]].append((cell["x"] + width * units / 2, cell["y"] + height * units / 2))
    memories = []
    for name, cell in components.items():
        if cell["master"] in masters and masters[cell["master"]].get("block"):
            width, height = masters[cell["master"]]["size"]
            x, y = cell["x"] / units, cell["y"] / units
            memories.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))
    if not memories:
        checks.verdict("reach", False, "no memory in the layout to measure the edges from")
    edge = near_boxes(rows, memories, units, step, args.pitch)
    reach = {master: row_reach(rows, centers[master], units, step) for master in types}
    flop_types = {args.flop, TIE_HIGH}

    reach_faults = []
    worst = defaultdict(float)
    report.write("\nWorst distance of a row to the nearest spare of each type, um "
                 "(e: part of the row lies within a pitch of a memory)\n")
    report.write(f"  {'row y':>8} {'x from':>8} {'x to':>8}  "
                 + " ".join(f"{t[len('sg13g2_'):][:9]:>9}" for t in types) + "\n")
    for k, (y, low, high, _) in enumerate(rows):
        figures = []
        for master in types:
            values = reach[master][k]
            flop = master in flop_types
            for near, bound in ((False, args.flop_reach if flop else args.reach),
                                (True, args.flop_edge_reach if flop else args.edge_reach)):
                part = values[edge[k] == near]
                if not part.size:
                    continue
                value = float(part.max())
                worst[(master, near)] = max(worst[(master, near)], value)
                if value > bound:
                    reach_faults.append(f"row at y {y / units:.2f} um lies {value:.1f} um from a "
                                        f"{master[len('sg13g2_'):]}{' beside a memory' if near else ''}, bound {bound:.0f}")
            figures.append(float(values.max()))
        report.write(f"  {y / units:8.2f} {low / units:8.2f} {high / units:8.2f}  "
                     + " ".join(f"{v:9.1f}" for v in figures) + (" e" if edge[k].any() else "") + "\n")
    summary = ", ".join(f"{m[len('sg13g2_'):]} {worst[(m, False)]:.0f}/{worst[(m, True)]:.0f}" for m in types)
    checks.verdict("reach", not reach_faults,
                   "; ".join(reach_faults[:3]) + (f" ({len(reach_faults)} in all)" if len(reach_faults) > 3 else "")
                   if reach_faults else
                   f"logic spares within {args.reach:.0f} um of every row point ({args.edge_reach:.0f} beside a memory), "
                   f"flip-flops within {args.flop_reach:.0f} ({args.flop_edge_reach:.0f}); worst open/beside: {summary}")
    report.close()
    print(f"check_spares: report in {args.report}")
    print(f"check_spares: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
