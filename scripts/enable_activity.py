#!/usr/bin/env python3
# ==============================================================================
# enable_activity.py
# Enable banks, their activity and clock gating savings
# ==============================================================================
"""Finds every flip-flop whose D holds Q through a multiplexer, groups them by
the multiplexer's select into banks, and weighs each bank's clock power against
the activity of its select.

    python3 scripts/enable_activity.py flat.sv activity.tcl instances.tsv \\
        sg13g2_stdcell_typ_1p20V_25C.lib final.v --csv banks.csv --rst units.rst
"""

import argparse
import bisect
import collections
import csv
import re
import sys

MAX_DEPTH = 4
MAX_LEAVES = 16
GATE_MIN_BITS = 8
IDLE_FRACTION = 0.5

# Registers that the plan keeps on the free-running clock
FIXED_EXCLUSIONS = [
    (re.compile(r"^u_ionogram\.(old_q|power_q|sum_q)$"), "read or replaced by the leaky change"),
    (re.compile(r"^u_host\.hrdata_q$"), "input logic changed by the leaky change"),
    (re.compile(r"^u_(config|row|event|credit)_cdc\b"), "clock-domain crossing"),
    (re.compile(r"(^|\.)u_\w*(sync|reset)\b"), "synchronizer"),
]


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
LIB_TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\-\[\]!]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\\')


def liberty_groups(path):
    """Yields (cell name, group tree) for every cell; a group is
    [kind, args, attributes, children]."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = [t for t in LIB_TOKEN.findall(text) if t != "\\"]
    root = ["library", [], {}, []]
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            done = stack.pop()
            if done[0] == "cell" and len(stack) == 2:
                yield done[1][0].strip('"'), done
                stack[-1][3].remove(done)
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = [name, args, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(name, args)
                position = end + 1 + (tokens[end + 1] == ";" if end + 1 < len(tokens) else 0)
        else:
            position += 1


def table_at(group, slew, load=None):
    index1 = [float(v) for v in ",".join(group[2].get("index_1", [])).split(",") if v.strip()]
    values = [[float(v) for v in row.split(",")] for row in group[2].get("values", [])]
    if not index1:
        return values[0][0]
    column = [row[0] for row in values] if len(values) > 1 else values[0]
    if len(values) > 1 and load is not None:
        index2 = [float(v) for v in ",".join(group[2]["index_2"]).split(",")]
        column = [interpolate(index2, row, load) for row in values]
    return interpolate(index1, column, slew)


def interpolate(axis, values, x):
    i = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def when_true(expression, state):
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"not", "and", "or"}
    if not names <= set(state):
        return None
    return bool(eval(text, {}, {n: bool(state[n]) for n in names}))


class Liberty:
    def __init__(self, path, slew, gate_load):
        self.outputs = {}
        self.clock_energy = {}
        self.gate_energy = None
        for name, cell in liberty_groups(path):
            pins = [g for g in cell[3] if g[0] == "pin"]
            self.outputs[name] = [p[1][0] for p in pins if p[2].get("direction", "").strip('"') == "output"]
            clocks = [p for p in pins if p[2].get("clock") == "true"]
            if name.startswith("sg13g2_sdf") and clocks:
                self.clock_energy[name] = self.hold_state_energy(clocks[0], slew)
            if name == "sg13g2_slgcp_1":
                clock_pin = self.pin_energy(clocks[0], slew, {})
                gclk = [p for p in pins if p[1][0] == "GCLK"][0]
                output = sum(table_at(t, slew, gate_load) for g in gclk[3] if g[0] == "internal_power"
                             for t in g[3] if t[0] in ("rise_power", "fall_power"))
                self.gate_energy = (clock_pin, output)
        if not self.clock_energy or self.gate_energy is None:
            raise InputError(f"{path}: no scan flip-flop or no sg13g2_slgcp_1")

    @staticmethod
    def pin_energy(pin, slew, state):
        """Rise plus fall energy (pJ) of the first power group whose when
        holds in state, else of the group without when."""
        fallback = None
        for group in pin[3]:
            if group[0] != "internal_power":
                continue
            energy = sum(table_at(t, slew) for t in group[3] if t[0] in ("rise_power", "fall_power"))
            when = group[2].get("when")
            if when is None:
                fallback = energy
            elif when_true(when, state):
                return energy
        return fallback

    def hold_state_energy(self, pin, slew):
        # Clock pin energy with D equal to Q, which is what a holding register sees
        base = {"RESET_B": 1, "SCE": 0, "SCD": 0}
        return {q: self.pin_energy(pin, slew, dict(base, D=q, Q=q)) for q in (0, 1)}


# ------------------------------------------------------------------------------
# Activity and instance power
# ------------------------------------------------------------------------------
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if match:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity line")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


# ------------------------------------------------------------------------------
# Simulation netlist
# ------------------------------------------------------------------------------
LIT = r"~?n_so\d+|1'b[01]"
GATE_LINE = re.compile(r"^assign (n_so\d+) = (.+);  // (\S+)$")
FLOP_LINE = re.compile(
    r"^logic (_s\d+_0); always @\(posedge (n_so\d+)(?: or (?:pos|neg)edge (n_so\d+) or posedge so_power_on)?\) "
    r"(?:if \(~?n_so\d+\) \1 <= 1'b[01]; else )?"
    rf"\1 <= \(\((n_so\d+) & ({LIT})\) \| \(~\4 & ({LIT})\)\); assign (n_so\d+) = \1;  // (\S+)$")
GATE_CELL_LINE = re.compile(
    r"^logic (_s\d+_t); always_latch if \(\(\(\(1'b1 & ~(n_so\d+)\) & (~?n_so\d+)\) & (~?n_so\d+)\)\) \1 = 1'b0; "
    r".* assign (n_so\d+) = \(\2 & \1\);  // (\S+)$")
PORT_IN = re.compile(r"^assign (n_so\d+) = \\(\w+) \[(\d+)\];$")
PORT_OUT = re.compile(r"^assign \\\w+ \[\d+\] = .+;$")
SKIPPED = re.compile(r"^(wire |`|module |endmodule|bit so_power_on|final |import |always_comb so_sample|RM_IHPSG13_)")
NET = re.compile(r"n_so(\d+)")


def literal(text):
    if text.startswith("1'b"):
        return None, False
    return int(text.lstrip("~")[4:]), text.startswith("~")


class Netlist:
    def __init__(self, path):
        self.gates = {}
        self.flops = {}
        self.clock_gates = {}
        self.driver = {}
        self.fanout = collections.Counter()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if self.parse(line):
                    continue
                raise InputError(f"{path}:{number}: unparsed line: {line[:160]}")
        if not self.flops:
            raise InputError(f"{path}: no flip-flop")

    def parse(self, line):
        match = GATE_LINE.match(line)
        if match:
            out = int(match.group(1)[4:])
            inputs = [int(n) for n in NET.findall(match.group(2))]
            self.gates[out] = (match.group(2), match.group(3), inputs)
            self.driver[out] = ("gate", match.group(3))
            self.fanout.update(inputs)
            return True
        match = FLOP_LINE.match(line)
        if match:
            _, clock, reset, enable, scan_data, data, q, name = match.groups()
            q = int(q[4:])
            self.flops[name] = {"clock": int(clock[4:]), "q": q, "d": literal(data), "scan_enable": int(enable[4:])}
            self.driver[q] = ("flop", name)
            self.fanout.update(int(n) for n in NET.findall(f"{clock} {reset} {scan_data} {data}"))
            return True
        match = GATE_CELL_LINE.match(line)
        if match:
            _, clock, gate, test, out, name = match.groups()
            out = int(out[4:])
            self.clock_gates[out] = {"name": name, "clock": int(clock[4:]), "enable": literal(gate)}
            self.driver[out] = ("clock_gate", name)
            self.fanout.update(int(n) for n in NET.findall(f"{gate} {test}"))
            return True
        match = PORT_IN.match(line)
        if match:
            self.driver[int(match.group(1)[4:])] = ("port", f"{match.group(2)}[{match.group(3)}]")
            return True
        if PORT_OUT.match(line) or SKIPPED.match(line):
            if line.startswith(("RM_IHPSG13_", "assign")):
                self.fanout.update(int(n) for n in NET.findall(line))
            return True
        return not line.strip()

    def evaluator(self, net):
        expression, _, _ = self.gates[net]
        code = NET.sub(lambda m: f"v[{m.group(1)}]", expression.replace("1'b0", "0").replace("1'b1", "-1"))
        return eval(f"lambda v: {code}")


# ------------------------------------------------------------------------------
# Hold multiplexer search
# ------------------------------------------------------------------------------
class HoldSearch:
    """Finds a net that, held at one value, makes D equal Q for every value
    of the other inputs of D's cone, by truth tables over the cone's leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.compiled = {}

    def function(self, net):
        if net not in self.compiled:
            self.compiled[net] = self.netlist.evaluator(net)
        return self.compiled[net]

    def cone(self, root, depth, stop):
        level = {root: 0}
        wave = [root]
        for distance in range(1, depth + 1):
            following = []
            for net in wave:
                if net in self.netlist.gates and net != stop:
                    for n in self.netlist.gates[net][2]:
                        if n not in level:
                            level[n] = distance
                            following.append(n)
            wave = following
        expanded = {n for n, d in level.items() if d < depth and n in self.netlist.gates and n != stop}
        leaves = [n for n in level if n not in expanded]
        order, seen = [], set()

        def visit(net):
            if net in seen or net not in expanded:
                return
            seen.add(net)
            for n in self.netlist.gates[net][2]:
                visit(n)
            order.append(net)

        visit(root)
        return order, leaves, level

    def search(self, flop):
        d_net, d_inverted = flop["d"]
        q = flop["q"]
        if d_net is None or d_net == q:
            return []
        found = {}
        for depth in range(1, MAX_DEPTH + 1):
            order, leaves, level = self.cone(d_net, depth, q)
            if len(leaves) > MAX_LEAVES:
                break
            if q not in leaves:
                continue
            for candidate in self.candidates(d_net, d_inverted, q, order, leaves, level):
                found.setdefault(candidate[2:], candidate)
        return sorted(found.values())

    def candidates(self, d_net, d_inverted, q, order, leaves, level):
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        base = {}
        for i, leaf in enumerate(leaves):
            block = (1 << (1 << i)) - 1
            pattern = 0
            for start in range(1 << i, size, 2 << i):
                pattern |= block << start
            base[leaf] = pattern

        def evaluate(forced):
            values = dict(base)
            values.update(forced)
            for net in order:
                if net not in forced:
                    values[net] = self.function(net)(values)
            result = values[d_net] & mask
            return result ^ mask if d_inverted else result

        target = base[q]
        if evaluate({}) == target:
            return []
        best = []
        for net in level:
            if net in (d_net, q):
                continue
            for hold in (0, 1):
                if evaluate({net: -hold}) == target:
                    best.append((level[net], -self.netlist.fanout[net], net, hold))
        return best

    def mux_gates(self, flop, enable):
        """Gates of D's cone that only this flip-flop uses and that read Q or
        the select directly."""
        d_net = flop["d"][0]
        order, _, _ = self.cone(d_net, MAX_DEPTH, flop["q"])
        uses = collections.Counter()
        for net in order:
            uses.update(self.netlist.gates[net][2])
        uses[d_net] += 1
        result = []
        for net in order:
            if uses[net] != self.netlist.fanout.get(net, 0):
                continue
            inputs = self.netlist.gates[net][2]
            if flop["q"] in inputs or enable in inputs or net == d_net:
                result.append(self.netlist.gates[net][1])
        return result


# ------------------------------------------------------------------------------
# Layout netlist: clock leaves and folded buffers
# ------------------------------------------------------------------------------
CELL_STATEMENT = re.compile(r"^ (sg13g2_\w+|RM_\w+) +(\S+) +\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "X", "Q", "GCLK", "L_HI", "L_LO"}


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, body in CELL_STATEMENT.findall(text):
            name = name.lstrip("\\")
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
        if not self.cells:
            raise InputError(f"{path}: no cell statement")

    def clock_leaf(self, flop):
        cell, pins = self.cells[flop]
        net = pins.get("CLK")
        leaf = self.driver.get(net)
        return leaf, len(self.loads[net])

    def hold_cells(self, flop, gates):
        """The gates plus every buffer or inverter whose loads all lie among
        them or on the flip-flop's D."""
        chosen = set(g for g in gates if g in self.cells)
        frontier = [self.cells[flop][1].get("D")]
        frontier += [net for g in chosen for pin, net in self.cells[g][1].items() if pin not in OUTPUT_PINS]
        while frontier:
            net = frontier.pop()
            source = self.driver.get(net)
            if source is None or source in chosen or not re.match(r"sg13g2_(inv|buf)_", self.cells[source][0]):
                continue
            if all(load in chosen or load == flop for load in self.loads[net]) and net != self.cells[flop][1].get("Q"):
                chosen.add(source)
                frontier += [n for pin, n in self.cells[source][1].items() if pin not in OUTPUT_PINS]
        return chosen


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
def register_name(instance):
    base = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", base)


def unit_of(instance):
    match = re.match(r"^(g_lane\[\d+\]\.u_lane|[^.\[]+)", instance)
    return match.group(1)


def bank_name(registers):
    names = sorted(set(registers))
    if len(names) == 1:
        return names[0]
    parts = [n.split(".") for n in names]
    common = []
    for column in zip(*parts):
        if len(set(column)) > 1:
            break
        common.append(column[0])
    tails = sorted(set(".".join(p[len(common):]) for p in parts))
    shown = ",".join(tails[:3]) + (f",+{len(tails) - 3}" if len(tails) > 3 else "")
    return ".".join(common + ["{" + shown + "}"])


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------
def net_activity(netlist, liberty, power, activity, net):
    kind, name = netlist.driver.get(net, (None, None))
    if kind == "port":
        key = name if name in activity else name.split("[")[0]
    elif kind == "flop":
        key = f"{name}.Q"
    elif kind == "clock_gate":
        key = f"{name}.GCLK"
    elif kind == "gate":
        outputs = liberty.outputs.get(power.get(name, ("",))[0], [])
        key = f"{name}.{outputs[0]}" if outputs else None
    else:
        key = None
    if key not in activity:
        raise InputError(f"net n_so{net} ({kind} {name}) has no activity line")
    return activity[key], key


def analyse(args):
    liberty = Liberty(args.liberty, args.clock_slew, args.gate_load)
    activity = read_activity(args.activity)
    power = read_power(args.power)
    netlist = Netlist(args.netlist)
    layout = Layout(args.tree)
    search = HoldSearch(netlist)

    # Clock gates of the RTL and the flip-flops below them
    gate_of_clock = {out: g["name"] for out, g in netlist.clock_gates.items()}
    gates = []
    for out, gate in sorted(netlist.clock_gates.items(), key=lambda x: x[1]["name"]):
        # The latch clause that clears it names the enable inverted when it is active high
        net, inverted = gate["enable"]
        (rate, duty), _ = net_activity(netlist, liberty, power, activity, net)
        duty = duty if inverted else 1.0 - duty
        clock_rate = activity.get(f"{gate['name']}.GCLK", (0.0, 0.0))[0]
        sinks = [f for f, flop in netlist.flops.items() if flop["clock"] == out]
        gates.append({"gate": gate["name"], "enable_duty": duty, "gclk_rate": clock_rate, "sinks": sinks})

    # Leaf buffers: power shared by their loads
    leaf_share = {}
    for name in netlist.flops:
        leaf, loads = layout.clock_leaf(name)
        if leaf is None or leaf not in power or "slgcp" in power[leaf][0]:
            leaf_share[name] = (leaf, 0.0)
        else:
            leaf_share[name] = (leaf, power[leaf][4] / max(loads, 1))

    # Flip-flops: clock pin power and hold multiplexers
    registers = {}
    for name, flop in netlist.flops.items():
        cell = power.get(name, (None,))[0]
        if cell not in liberty.clock_energy:
            raise InputError(f"{name}: cell {cell} has no clock pin power in the Liberty")
        clock_rate = activity.get(f"{name}.CLK")
        if clock_rate is None:
            raise InputError(f"{name}.CLK has no activity line")
        q_duty = activity.get(f"{name}.Q", (0.0, 0.5))[1]
        energy = liberty.clock_energy[cell]
        pin_w = (q_duty * energy[1] + (1 - q_duty) * energy[0]) * 1e-12 * clock_rate[0] / 2
        record = {"cell": cell, "clock_pin_w": pin_w, "internal_w": power[name][1],
                  "leaf": leaf_share[name][0], "leaf_w": leaf_share[name][1],
                  "behind": gate_of_clock.get(flop["clock"], ""), "clock_rate": clock_rate[0] / 2}
        record["candidates"] = search.search(flop)
        registers[name] = record

    def load_fraction(candidate):
        try:
            (_, duty), _ = net_activity(netlist, liberty, power, activity, candidate[2])
        except InputError:
            return 1.0
        return duty if candidate[3] == 0 else 1.0 - duty

    # One select for every bit of an RTL register where one serves them all,
    # because the nearest select of a counter bit is its own carry. Of those,
    # the select that loads least is the real enable and not a wider one
    # such as the run bit.
    by_register = collections.defaultdict(list)
    for name, record in registers.items():
        if record["candidates"]:
            by_register[register_name(name)].append(name)
    for members in by_register.values():
        common = set.intersection(*(set(c[2:] for c in registers[m]["candidates"]) for m in members))
        for member in members:
            record = registers[member]
            shared = [c for c in record["candidates"] if c[2:] in common]
            chosen = min(shared or record["candidates"], key=lambda c: (load_fraction(c), c))
            record["enable"] = chosen[2:]
            mux = search.mux_gates(netlist.flops[member], chosen[2])
            record["mux"] = sorted(layout.hold_cells(member, mux))
            record["mux_w"] = sum(power[c][4] for c in record["mux"] if c in power)
    named_enable = sum("$_DFFE_" in name for name in registers)
    unmatched = [n for n, r in registers.items() if "$_DFFE_" in n and "enable" not in r]

    enables = [r for r in registers.values() if "enable" in r]
    if not enables:
        raise InputError("no enable register found")

    # Banks by select net and polarity
    banks = collections.defaultdict(list)
    for name, record in registers.items():
        if "enable" in record:
            banks[record["enable"] + (unit_of(name),)].append(name)

    clock_total = sum(r["clock_pin_w"] + r["leaf_w"] for r in registers.values())
    gate_clock, gate_output = liberty.gate_energy
    rows = []
    for (net, hold, unit), members in banks.items():
        (rate, duty), key = net_activity(netlist, liberty, power, activity, net)
        fraction = duty if hold == 0 else 1.0 - duty
        records = [registers[m] for m in members]
        names = [register_name(m) for m in members]
        frequency = max(r["clock_rate"] for r in records)
        pin_w = sum(r["clock_pin_w"] for r in records)
        leaf_w = sum(r["leaf_w"] for r in records)
        mux_w = sum(r["mux_w"] for r in records)
        gate_w = (gate_clock + gate_output * fraction) * 1e-12 * frequency
        saving = (pin_w + leaf_w) * (1.0 - fraction) + mux_w - gate_w
        behind = sorted(set(r["behind"] for r in records) - {""})
        reason = ""
        for pattern, why in FIXED_EXCLUSIONS:
            if any(pattern.search(n) for n in names):
                reason = why
        if not reason and behind:
            reason = "behind an RTL clock gate"
        if not reason and len(members) < GATE_MIN_BITS:
            reason = f"fewer than {GATE_MIN_BITS} bits"
        if not reason and fraction > IDLE_FRACTION:
            reason = "enable on more than half the clocks"
        if not reason and saving <= 0:
            reason = "gate costs more than it saves"
        rows.append({
            "unit": unit,
            "bank": bank_name(names),
            "registers": " ".join(sorted(set(names))),
            "bits": len(members),
            "enable_net": f"n_so{net}",
            "enable_pin": key,
            "load_when": "low" if hold == 1 else "high",
            "enable_fraction": fraction,
            "enable_toggle_rate": rate,
            "clock_mhz": frequency / 1e6,
            "clock_pin_mw": pin_w * 1e3,
            "leaf_mw": leaf_w * 1e3,
            "clock_mw": (pin_w + leaf_w) * 1e3,
            "clock_share_pct": 100.0 * (pin_w + leaf_w) / clock_total,
            "mux_mw": mux_w * 1e3,
            "gate_mw": gate_w * 1e3,
            "saving_mw": saving * 1e3,
            "behind_gate": " ".join(behind),
            "gate": "yes" if not reason else "no",
            "reason": reason,
        })
    rows.sort(key=lambda r: (r["unit"], -r["saving_mw"]))
    return {"rows": rows, "registers": registers, "gates": gates, "named_enable": named_enable,
            "unmatched": unmatched, "clock_total_w": clock_total, "netlist": netlist}


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
CSV_FIELDS = ["unit", "bank", "bits", "enable_fraction", "load_when", "enable_net", "enable_pin",
              "enable_toggle_rate", "clock_mhz", "clock_pin_mw", "leaf_mw", "clock_mw", "clock_share_pct",
              "mux_mw", "gate_mw", "saving_mw", "behind_gate", "gate", "reason", "registers"]


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({k: (f"{v:.4f}" if isinstance(v, float) else v) for k, v in row.items()
                             if k in CSV_FIELDS})


def rst_table(title, header, body):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *body)]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), "   " + rule]
    lines += ["   " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in body]
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def unit_summary(rows):
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: r["unit"]):
        entry = units.setdefault(row["unit"], {"bits": 0, "banks": 0, "on": 0.0, "clock": 0.0, "share": 0.0,
                                               "chosen": 0, "chosen_bits": 0, "saving": 0.0})
        entry["bits"] += row["bits"]
        entry["banks"] += 1
        entry["on"] += row["enable_fraction"] * row["bits"]
        entry["clock"] += row["clock_mw"]
        entry["share"] += row["clock_share_pct"]
        if row["gate"] == "yes":
            entry["chosen"] += 1
            entry["chosen_bits"] += row["bits"]
            entry["saving"] += row["saving_mw"]
    return units


def write_rst(path, result):
    rows = result["rows"]
    units = unit_summary(rows)
    body = [[f"``{u}``", e["bits"], e["banks"], f"{e['on'] / e['bits']:.3f}", f"{e['clock']:.2f}",
             f"{e['share']:.1f}", f"{e['chosen']} ({e['chosen_bits']})", f"{e['saving']:.2f}"]
            for u, e in units.items()]
    total = {k: sum(e[k] for e in units.values()) for k in ("bits", "banks", "on", "clock", "share",
                                                          "chosen", "chosen_bits", "saving")}
    body.append(["total", total["bits"], total["banks"], f"{total['on'] / total['bits']:.3f}",
                 f"{total['clock']:.2f}", f"{total['share']:.1f}", f"{total['chosen']} ({total['chosen_bits']})",
                 f"{total['saving']:.2f}"])
    header = ["Unit", "Bits", "Banks", "Enable on", "Clock (mW)", "Share (%)", "Gated banks (bits)",
              "Saving (mW)"]
    with open(path, "w") as handle:
        handle.write(".. Generated by scripts/enable_activity.py (make enable-activity); do not edit.\n\n")
        handle.write(rst_table("Table 1. Enable registers by unit", header, body))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat simulation netlist of the workload run")
    parser.add_argument("activity", help="activity file, one line a pin")
    parser.add_argument("power", help="per-instance power table")
    parser.add_argument("liberty", help="standard-cell Liberty at the power corner")
    parser.add_argument("tree", help="layout netlist, for clock leaves and buffers")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--clock-slew", type=float, default=0.05, help="ns, for the clock pin tables")
    parser.add_argument("--gate-load", type=float, default=0.02, help="pF on a new gate's output")
    args = parser.parse_args()
    try:
        result = analyse(args)
    except (InputError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    write_csv(args.csv, result["rows"])
    write_rst(args.rst, result)
    rows = result["rows"]
    chosen = [r for r in rows if r["gate"] == "yes"]
    bits = sum(r["bits"] for r in rows)
    print(f"enable registers {bits} in {len(rows)} banks ({result['named_enable']} named as enable flops, "
          f"{len(result['unmatched'])} of them without a hold multiplexer found)")
    print(f"clock pins and leaves {result['clock_total_w'] * 1e3:.2f} mW, "
          f"enable banks {sum(r['clock_mw'] for r in rows):.2f} mW")
    print(f"banks to gate {len(chosen)} ({sum(r['bits'] for r in chosen)} bits), "
          f"saving {sum(r['saving_mw'] for r in chosen):.2f} mW")
    for gate in result["gates"]:
        print(f"clock gate {gate['gate']}: enable {gate['enable_duty']:.4f}, "
              f"{len(gate['sinks'])} flip-flops")
    for name in result["unmatched"][:20]:
        print(f"no hold multiplexer: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
