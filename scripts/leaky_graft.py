#!/usr/bin/env python3
# ==============================================================================
# leaky_graft.py
# Cells and connections that graft resynthesized logic
# ==============================================================================
"""Compares the base netlist with the resynthesized one and writes, as Tcl
lists, the cells and connections that give the base database the new
function: the new registers, the synthesized pieces of new logic, and a copy
from the new netlist of any other changed cone.

Both netlists are simulated on the same random patterns. Registers, clock
gates, macros and ports are leaves, known by name in both, so every net gets
a signature. A register, macro or port input whose cone in the new netlist
reads a new register is a changed sink, and so is one whose signature
differs, if --sinks names it. The pieces are joined as their ports' graft
attributes say, and the base with the pieces is simulated again: a changed
sink that then has its new signature is mended. The cone of a changed sink
that is not mended is copied from the new netlist, as far as nets whose
function the base carries (by signature, and never one that reads a new
register). Sinks that differ but read no new register, such as reads past
the end of an array whose value synthesis chooses freely, are only listed.

Gate and net names of the new netlist get a prefix, since both syntheses
number them alike. Signature matches are not proofs: the equivalence check
of the finished database stands behind them."""

import argparse
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
ASSIGN = re.compile(r"^\s*assign\s")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
LIB_STATE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")
LIB_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^()01])")

# Signatures with fewer ones or zeros than this are too weak to share.
LEAST_BITS = 16


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_expression(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [clean(part) for part in inner.split(",") if part.strip()]
    return [clean(text)] if text else []


def compile_function(text, pins):
    """Liberty function to a Python expression over the dict v."""
    parts = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function '{text}' not read")
        token = match.group(1)
        position = match.end()
        if token == "!":
            parts.append("~")
        elif token == "*":
            parts.append("&")
        elif token == "+":
            parts.append("|")
        elif token in "^()":
            parts.append(token)
        elif token == "1":
            parts.append("mask")
        elif token == "0":
            parts.append("0")
        elif token in pins:
            parts.append(f"v[{token!r}]")
        else:
            raise ValueError(f"function '{text}' names {token}")
    return compile("(" + " ".join(parts) + ") & mask", "<liberty>", "eval")


class Library:
    """Pin directions, functions and kinds of the cells, from Liberty."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.functions = defaultdict(dict)
        self.state = set()
        self.buffers = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        texts = {}
        with open(path) as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    self.close(cell, texts)
                    cell, pin, texts = match.group(1), None, {}
                    continue
                if cell is None:
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_DIRECTION.match(line)
                if match and pin:
                    target = self.outputs if match.group(1) == "output" else self.inputs
                    target[cell].add(pin)
                    continue
                match = LIB_FUNCTION.match(line)
                if match and pin and pin not in texts:
                    texts[pin] = match.group(1)
                    continue
                if LIB_STATE.match(line):
                    self.state.add(cell)
        self.close(cell, texts)

    def close(self, cell, texts):
        if cell is None or cell in self.state:
            return
        for pin in self.outputs[cell]:
            if pin in texts:
                self.functions[cell][pin] = compile_function(texts[pin], self.inputs[cell])
        inputs, outputs = self.inputs[cell], self.outputs[cell]
        if len(inputs) == 1 and len(outputs) == 1:
            (source,) = inputs
            (target,) = outputs
            if texts.get(target, "").strip("() ") == source:
                self.buffers.add(cell)

    def is_leaf(self, cell):
        return cell in self.state or cell.startswith("RM_") or cell not in self.functions


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)
        for name, cell in self.cells.items():
            for pin, net in self.pins[name].items():
                if pin.split("[")[0] in library.outputs[cell] or (cell.startswith("RM_") and pin.startswith("A_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read(self, path):
        current = None
        with open(path) as handle:
            for line in handle:
                if ASSIGN.match(line):
                    sys.exit(f"leaky_graft: {path} holds an assign, which is not read")
                match = PORT.match(line)
                if match:
                    kind, high, low, name = match.groups()
                    bits = [name] if high is None else [
                        f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = clean(match.group(2))
                    self.cells[current] = match.group(1)
                    self.pins[current] = {}
                    continue
                if current is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin, expression = match.groups()
                    nets = split_expression(expression)
                    if len(nets) == 1:
                        self.pins[current][pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            self.pins[current][f"{pin}[{len(nets) - 1 - index}]"] = net
                elif line.strip() == ");":
                    current = None

    def cell_inputs(self, name):
        cell = self.cells[name]
        return [(pin, net) for pin, net in self.pins[name].items() if pin in self.library.inputs[cell]]


class Simulator:
    """Random patterns on the leaves, one big integer a net."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.width)
        return self.leaves[key]

    def run(self, netlist, forced=None, moved=None):
        library = netlist.library
        mask = self.mask
        values = dict(forced or {})
        moved = moved or {}

        def leaf_value(net):
            if net in netlist.inputs:
                return self.leaf(("port", net))
            if net not in netlist.driver:
                return 0
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            if not library.is_leaf(cell):
                return None
            if pin == "Q_N":
                return self.leaf((name, "Q")) ^ mask
            return self.leaf((name, pin))

        for start in list(netlist.driver) + sorted(netlist.inputs):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                value = leaf_value(net)
                if value is not None:
                    values[net] = value
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                sources = [(source_pin, moved.get((name, source_pin), source))
                           for source_pin, source in netlist.cell_inputs(name)]
                waiting = [source for _, source in sources if source not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                v = {source_pin: values[source] for source_pin, source in sources}
                values[net] = eval(library.functions[netlist.cells[name]][pin], {"v": v, "mask": mask})
                stack.pop()
        return values


def sinks(netlist):
    """Input pins of registers, macros and clock gates, and output ports."""
    library = netlist.library
    result = {}
    for name, cell in netlist.cells.items():
        if not library.is_leaf(cell) or not library.inputs[cell] and not cell.startswith("RM_"):
            continue
        for pin, net in netlist.pins[name].items():
            if (name, pin) in [netlist.driver.get(net)]:
                continue
            result[(name, pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


def fanin(netlist, nets):
    """Nets of the combinational cones of the given nets."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.driver:
            name, _ = netlist.driver[net]
            if not netlist.library.is_leaf(netlist.cells[name]):
                stack.extend(source for _, source in netlist.cell_inputs(name))
    return seen


def usable(value, width):
    ones = bin(value).count("1")
    return LEAST_BITS <= ones <= width - LEAST_BITS


def support(netlist, leaves):
    """Nets whose cones reach one of the given leaf cells."""
    reached = set()
    stack = [net for net, (name, _) in netlist.driver.items() if name in leaves]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in netlist.loads.get(net, []):
            if netlist.library.is_leaf(netlist.cells[name]):
                continue
            for pin, out in netlist.pins[name].items():
                if (name, pin) == netlist.driver.get(out):
                    stack.append(out)
    return reached


def read_bindings(source):
    """Graft attributes of the pieces' ports: {module: {port: (kind, target)}}."""
    bindings = defaultdict(dict)
    module = None
    text = open(source).read()
    for line in text.splitlines():
        match = re.match(r"^\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            continue
        match = re.search(r'\(\*\s*graft\s*=\s*"(\w+):([^"]+)"\s*\*\)\s*(input|output)\s+logic\s*'
                          r'(?:\[(\d+):(\d+)\])?\s*(\w+)', line)
        if match and module:
            kind, target, direction, high, low, port = match.groups()
            width = 1 if high is None else int(high) - int(low) + 1
            bindings[module][port] = (kind, target, direction, width)
    return bindings


def find_register(netlist, stem):
    """The register named stem, as synthesis names it with a suffix."""
    for name in (stem, ) + tuple(n for n in netlist.cells if n.startswith(stem + "$")):
        if name in netlist.cells and netlist.library.is_leaf(netlist.cells[name]):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--pieces", default="", help="source of the pieces, with their graft attributes")
    parser.add_argument("--piece-netlists", nargs="*", default=[], help="synthesized pieces, one module each")
    parser.add_argument("--sinks", default="", help="regular expression of registers that take their new cone")
    parser.add_argument("--prefix", default="leaky_")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    simulator = Simulator(args.patterns, args.seed)
    width = args.patterns
    base_values = simulator.run(base)
    new_values = simulator.run(new)

    base_sinks = sinks(base)
    new_sinks = sinks(new)
    gone = sorted({name for name, _ in set(base_sinks) - set(new_sinks) if name != "port"})
    if gone:
        sys.exit(f"leaky_graft: registers or macros of the base are gone: {gone[:10]}")
    added = sorted({name for name, _ in new_sinks if name != "port" and name not in base.cells})

    # Changed sinks
    fresh = support(new, set(added))
    named = re.compile(args.sinks) if args.sinks else None
    changed = []
    differing = []
    for sink, net in sorted(new_sinks.items()):
        if sink[0] in added:
            continue
        differs = sink not in base_sinks or base_values[base_sinks[sink]] != new_values[net]
        if net in fresh or (named and named.search(sink[0]) and differs):
            changed.append(sink)
        elif differs:
            differing.append(sink)

    # Pieces
    bindings = read_bindings(args.pieces) if args.pieces else {}
    piece_lines = []
    piece_cells = 0
    forced = {}
    moved = {}
    driven = {}
    rewire_lines = []
    sink_lines = []
    mended = []
    references = {}

    def leaf_output(stem, netlist):
        name = find_register(netlist, stem)
        if name is None:
            sys.exit(f"leaky_graft: no register {stem}")
        return name, netlist.pins[name]["Q"]

    def load_choices(name, pin):
        """Register pins that the base net on NAME/PIN reaches, as choices that
        name the net by its loads: the layout's repairs may rebuild the gate that
        drives it, while the tree above a register pin leads back to it."""
        net = base.pins[name][pin]
        loads = sorted((load, load_pin) for load, load_pin in base.loads.get(net, [])
                       if library.is_leaf(base.cells[load]) and not base.cells[load].startswith("RM_"))
        return "".join(f" {{{{{load}}} {load_pin} up}}" for load, load_pin in loads[:2])

    kept_fanin = None
    moved_count = 0
    for path in args.piece_netlists:
        piece = Netlist(path, library)
        module = next((m for m in bindings if f"module {m}(" in open(path).read()), None)
        if module is None:
            sys.exit(f"leaky_graft: {path} holds no module with graft attributes")
        ports = bindings[module]
        inputs = {}
        for port, (kind, target, direction, port_width) in ports.items():
            for bit in range(port_width):
                piece_net = port if port_width == 1 else f"{port}[{bit}]"
                stem = target if port_width == 1 else f"{target}[{bit}]"
                if direction == "input":
                    if kind == "reg":
                        name, net = leaf_output(stem, new)
                        value = new_values[net]
                        reference = (f"{{base {{{{{name}}} Q}}}}" if name in base.cells
                                     else f"{{new {{{args.prefix}{net}}}}}")
                    elif kind == "port":
                        value = simulator.leaf(("port", stem))
                        reference = f"{{port {{{stem}}}}}"
                    elif kind == "d":
                        name = find_register(base, stem)
                        value = base_values[base.pins[name]["D"]]
                        reference = f"{{pin {{{{{name}}} D}}}}"
                    elif kind == "enable":
                        name = find_register(base, stem)
                        data, output = base.pins[name]["D"], base.pins[name]["Q"]
                        change = base_values[data] ^ base_values[output]
                        best = None
                        for candidate in fanin(base, [data]):
                            if candidate == output or candidate not in base_values:
                                continue
                            enable = base_values[candidate]
                            if change & ~enable == 0 and change and usable(enable, width):
                                ones = bin(enable).count("1")
                                if best is None or ones < best[0]:
                                    best = (ones, candidate)
                        if best is None:
                            sys.exit(f"leaky_graft: no load enable found for {stem}")
                        value = base_values[best[1]]
                        if best[1] in base.inputs:
                            reference = f"{{port {{{best[1]}}}}}"
                        else:
                            driver, pin = base.driver[best[1]]
                            reference = f"{{base {{{{{driver}}} {pin}}}{load_choices(driver, pin)}}}"
                    else:
                        sys.exit(f"leaky_graft: {module}.{port} has an unknown input kind {kind}")
                    inputs[piece_net] = value
                    references[(module, piece_net)] = reference
        values = simulator.run(piece, inputs)

        # Piece cells, named after the module
        for name, cell in piece.cells.items():
            connections = []
            for pin, net in sorted(piece.pins[name].items()):
                if net in piece.inputs:
                    connections.append(f"{pin} {references[(module, net)]}")
                else:
                    connections.append(f"{pin} {{new {{{args.prefix}{module}_{net}}}}}")
            piece_lines.append(f"    {{{{{args.prefix}{module}_{name}}} {cell} {{{' '.join(connections)}}}}}")
            piece_cells += 1

        for port, (kind, target, direction, port_width) in ports.items():
            if direction != "output":
                continue
            for bit in range(port_width):
                piece_net = port if port_width == 1 else f"{port}[{bit}]"
                stem = target if port_width == 1 else f"{target}[{bit}]"
                source = f"{{new {{{args.prefix}{module}_{piece_net}}}}}"
                if piece_net in piece.inputs:
                    source = references[(module, piece_net)]
                if kind == "d":
                    name = find_register(base, stem)
                    driven[(name, "D")] = values[piece_net]
                    sink_lines.append(f"    {{{{{{{name}}} D}} {source}}}")
                elif kind == "loads":
                    name = find_register(base, stem)
                    output = base.pins[name]["Q"]
                    rewire_lines.append(f"    {{{{{{{name}}} Q}} {source}}}")
                    if kept_fanin is None:
                        kept = [net for sink, net in base_sinks.items() if sink not in changed]
                        kept_fanin = fanin(base, kept)
                    virtual = f"piece:{module}:{piece_net}"
                    forced[virtual] = values[piece_net]
                    for load, pin in base.loads.get(output, []):
                        if library.is_leaf(base.cells[load]):
                            continue
                        outputs = [n for p, n in base.pins[load].items() if (load, p) == base.driver.get(n)]
                        if not any(n in kept_fanin for n in outputs):
                            moved[(load, pin)] = virtual
                            moved_count += 1
                else:
                    sys.exit(f"leaky_graft: {module}.{port} has an unknown output kind {kind}")

    # Base with the pieces against the new netlist
    if bindings:
        trial = simulator.run(base, forced, moved)
        for sink in changed:
            if sink not in base_sinks:
                continue
            value = driven.get(sink, trial[base_sinks[sink]])
            if value == new_values[new_sinks[sink]]:
                mended.append(sink)
        broken = [sink for sink, net in base_sinks.items()
                  if sink not in changed and sink not in driven and trial[net] != base_values[net]]
        if broken:
            sys.exit(f"leaky_graft: the pieces change sinks outside the change, such as {broken[:5]}")
        # A piece may part from the new netlist only where the RTL leaves the
        # value free; the proof against the RTL judges that.
        for sink in driven:
            if sink not in mended:
                count = bin(driven[sink] ^ new_values[new_sinks[sink]]).count("1")
                differing.append((sink[0], f"{sink[1]} after its piece, on {count} of {width} patterns"))
        changed = [sink for sink in changed if sink not in mended and sink not in driven]
        for net in [net for net in base_values if trial.get(net) != base_values[net]]:
            base_values.pop(net)

    # Base nets by function, drivers that are no buffers first
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if net in base.inputs:
            by_value[value].append((0, "port", net))
        elif net in base.driver:
            name, pin = base.driver[net]
            if base.cells[name].startswith("sg13g2_tie"):
                continue
            rank = 1 if base.cells[name] in library.buffers else 0
            by_value[value].append((rank, name, pin))
    for value in by_value:
        by_value[value].sort()

    created = {}
    order = []

    def shared(net):
        if net in fresh:
            return None
        if net in new.driver:
            driver, _ = new.driver[net]
            if library.is_leaf(new.cells[driver]):
                return None
        value = new_values[net]
        if value in by_value and usable(value, width):
            return by_value[value]
        return None

    def input_choices(name):
        """The input net of a buffer or inverter among the choices, by its name,
        for a layout whose repairs rebuilt every gate on the net itself: the
        graft then takes that net, through a new inverter for an inverter."""
        cell = base.cells[name]
        net = base.pins[name].get("A")
        if net is None:
            return ""
        if cell.startswith("sg13g2_buf_"):
            return f" {{{{{net}}} net}}"
        if cell.startswith("sg13g2_inv_"):
            return f" {{{{{net}}} net_inverted}}"
        return ""

    def reference(net):
        if net in new.inputs:
            return f"{{port {{{net}}}}}"
        if net not in new.driver:
            sys.exit(f"leaky_graft: net {net} of the new netlist has no driver")
        name, pin = new.driver[net]
        cell = new.cells[name]
        if cell.startswith("sg13g2_tie"):
            return f"{{const {1 if 'tiehi' in cell else 0}}}"
        if library.is_leaf(cell):
            if name in base.cells:
                return f"{{base {{{{{name}}} {pin}}}}}"
            return f"{{new {{{args.prefix}{net}}}}}"
        choices = shared(net)
        if choices:
            ports = [n for _, kind, n in choices if kind == "port"]
            if ports:
                return f"{{port {{{ports[0]}}}}}"
            return ("{base " + " ".join(f"{{{{{n}}} {p}}}" for _, n, p in choices[:4])
                    + "".join(load_choices(n, p) for _, n, p in choices[:4])
                    + "".join(input_choices(n) for _, n, p in choices[:4]) + "}")
        copy(name)
        return f"{{new {{{args.prefix}{net}}}}}"

    def copy(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in created:
                stack.pop()
                continue
            pending = []
            for _, net in new.cell_inputs(current):
                if net in new.driver:
                    driver, _ = new.driver[net]
                    if (not library.is_leaf(new.cells[driver]) and not shared(net)
                            and driver not in created):
                        pending.append(driver)
            if pending:
                stack.extend(pending)
                continue
            cell = new.cells[current]
            connections = []
            for pin, net in sorted(new.pins[current].items()):
                if (current, pin) == new.driver.get(net):
                    connections.append(f"{pin} {{new {{{args.prefix}{net}}}}}")
                else:
                    connections.append(f"{pin} {reference(net)}")
            created[current] = connections
            order.append(current)
            stack.pop()

    for name, pin in changed:
        target = f"{{port {{{pin}}}}}" if name == "port" else f"{{{{{name}}} {pin}}}"
        sink_lines.append(f"    {{{target} {reference(new_sinks[(name, pin)])}}}")

    register_lines = []
    for name in added:
        cell = new.cells[name]
        connections = []
        for pin, net in sorted(new.pins[name].items()):
            if (name, pin) == new.driver.get(net):
                connections.append(f"{pin} {{new {{{args.prefix}{net}}}}}")
            else:
                connections.append(f"{pin} {reference(net)}")
        register_lines.append(f"    {{{{{name}}} {cell} {{{' '.join(connections)}}}}}")

    cell_lines = piece_lines + [
        f"    {{{{{args.prefix}{name}}} {new.cells[name]} {{{' '.join(created[name])}}}}}" for name in order]

    with open(args.tcl, "w") as handle:
        handle.write("# generated-by: scripts/leaky_graft.py\n")
        handle.write("set graft_registers {\n" + "\n".join(register_lines) + "\n}\n")
        handle.write("set graft_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        handle.write("set graft_rewires {\n" + "\n".join(rewire_lines) + "\n}\n")
        handle.write("set graft_rewire_sinks {\n" + "\n".join(
            f"    {{{{{name}}} {pin}}}" for name, pin in mended if (name, pin) not in driven) + "\n}\n")
        handle.write("set graft_sinks {\n" + "\n".join(sink_lines) + "\n}\n")

    usage = defaultdict(int)
    for line in cell_lines:
        usage[line.split()[1]] += 1
    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/leaky_graft.py\n")
        handle.write(f"base cells               {len(base.cells):7d}\n")
        handle.write(f"new cells                {len(new.cells):7d}\n")
        handle.write(f"patterns                 {width:7d}\n")
        handle.write(f"new registers            {len(added):7d}\n")
        handle.write(f"piece cells              {piece_cells:7d}\n")
        handle.write(f"outputs rewired          {len(rewire_lines):7d}\n")
        handle.write(f"loads moved              {moved_count:7d}\n")
        handle.write(f"sinks mended by pieces   {len(mended):7d}\n")
        handle.write(f"sinks given a new cone   {len(changed):7d}\n")
        handle.write(f"gates copied             {len(order):7d}\n")
        handle.write(f"sinks that only differ   {len(differing):7d}\n")
        for name in added:
            handle.write(f"register  {name}  {new.cells[name]}\n")
        for name, pin in mended:
            handle.write(f"mended    {name}/{pin}\n")
        for name, pin in changed:
            handle.write(f"cone      {name}/{pin}\n")
        for name, pin in differing:
            handle.write(f"differs   {name}/{pin}\n")
        for cell, count in sorted(usage.items()):
            handle.write(f"cell      {cell:24s} {count:5d}\n")
    print(f"leaky_graft: {len(added)} registers, {piece_cells} piece cells, {len(order)} gates copied, "
          f"{moved_count} loads moved, {len(mended)} sinks mended, {len(changed)} sinks given a cone, "
          f"{len(differing)} sinks that only differ")


if __name__ == "__main__":
    main()
