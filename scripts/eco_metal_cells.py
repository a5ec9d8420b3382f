#!/usr/bin/env python3
# ==============================================================================
# eco_metal_cells.py
# Graft lists restated in spare cell types
# ==============================================================================
"""Reads the graft lists that scripts/leaky_graft.py writes and writes them
again for the metal-only revision, in which every cell of the change is a
spare of the layout. A graft cell whose master is a spare type stays as it
is. Any other gate, such as one that the graft copies from the resynthesized
netlist, is rebuilt from its Liberty function as a network of inverters,
NAND, NOR, XOR and XNOR gates of the spare types. Registers keep their
master, since the layout stage maps them onto spare flip-flops of the same
scan twin. Fails on a gate whose function cannot be read and on a graft with
no cells."""

import argparse
import re
import sys
from collections import Counter

LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
LIB_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^()'&|01])")

INVERTER = ("sg13g2_inv_2", "A", "Y")
GATES = {
    ("and", True): ("sg13g2_nand2_1", "A", "B", "Y"),
    ("or", True): ("sg13g2_nor2_1", "A", "B", "Y"),
    ("xor", False): ("sg13g2_xor2_1", "A", "B", "X"),
    ("xor", True): ("sg13g2_xnor2_1", "A", "B", "Y"),
}


# ------------------------------------------------------------------------------
# Tcl lists
# ------------------------------------------------------------------------------
def tcl_split(text):
    """Elements of a Tcl list that uses braces and bare words only."""
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise ValueError(f"unbalanced braces in {text[:80]}")
            items.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end])
            position = end
    return items


def read_graft(path):
    """The graft file's variables, each as its list of elements."""
    text = open(path).read()
    variables = {}
    for match in re.finditer(r"^set (\w+) \{\n(.*?)^\}", text, re.S | re.M):
        variables[match.group(1)] = tcl_split(match.group(2))
    for name in ("graft_registers", "graft_cells", "graft_rewires", "graft_rewire_sinks", "graft_sinks"):
        if name not in variables:
            sys.exit(f"eco_metal_cells: {path} sets no {name}")
    return variables


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def read_functions(path):
    functions = {}
    directions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = LIB_CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                directions[cell] = {}
                continue
            if cell is None:
                continue
            match = LIB_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIB_DIRECTION.match(line)
            if match and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = LIB_FUNCTION.match(line)
            if match and pin and directions[cell].get(pin) == "output":
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, directions


def parse_function(text):
    """Liberty function to a tree of ('var', pin), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function '{text}' not read")
        tokens.append(match.group(1))
        position = match.end()

    def expression(index):
        node, index = term(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = term(index + 1)
            node = ("or", node, right)
        return node, index

    def term(index):
        node, index = factor(index)
        while index < len(tokens):
            if tokens[index] in ("*", "&"):
                right, index = factor(index + 1)
                node = ("and", node, right)
            elif tokens[index] == "^":
                right, index = factor(index + 1)
                node = ("xor", node, right)
            elif tokens[index] in ("!", "(") or re.match(r"[A-Za-z_]", tokens[index]):
                right, index = factor(index)
                node = ("and", node, right)
            else:
                break
        return node, index

    def factor(index):
        if index >= len(tokens):
            raise ValueError(f"function '{text}' ends early")
        token = tokens[index]
        if token == "!":
            node, index = factor(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = expression(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise ValueError(f"function '{text}' misses a parenthesis")
            index += 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("var", token), index + 1
        else:
            raise ValueError(f"function '{text}' holds {token}, which is not mapped")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    node, index = expression(0)
    if index != len(tokens):
        raise ValueError(f"function '{text}' not read to its end")
    return node


# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
class Mapper:
    """Builds a function tree from inverters and two-input gates of the spare
    types, each node in the polarity that its user asks for."""

    def __init__(self, stem, references):
        self.stem = stem
        self.references = references
        self.cells = []
        self.cache = {}

    def new_net(self):
        return f"{{new {{{self.stem}_n{len(self.cells)}}}}}"

    def add(self, master, inputs, output_pin):
        output = self.new_net()
        name = f"{self.stem}_m{len(self.cells)}"
        pins = " ".join(f"{pin} {net}" for pin, net in inputs) + f" {output_pin} {output}"
        self.cells.append(f"    {{{{{name}}} {master} {{{pins}}}}}")
        return output

    def net(self, node, inverted=False):
        key = (node, inverted)
        if key in self.cache:
            return self.cache[key]
        kind = node[0]
        if kind == "var":
            result = self.references[node[1]]
            if inverted:
                master, pin_in, pin_out = INVERTER
                result = self.add(master, [(pin_in, result)], pin_out)
        elif kind == "not":
            result = self.net(node[1], not inverted)
        elif kind in ("and", "or"):
            # A NAND gives an inverted AND; a plain AND is a NOR of the
            # inverted inputs, and OR the other way round.
            if inverted:
                master, a, b, out = GATES[(kind, True)]
                left, right = self.net(node[1]), self.net(node[2])
            else:
                other = "or" if kind == "and" else "and"
                master, a, b, out = GATES[(other, True)]
                left, right = self.net(node[1], True), self.net(node[2], True)
            result = self.add(master, [(a, left), (b, right)], out)
        elif kind == "xor":
            master, a, b, out = GATES[("xor", inverted)]
            result = self.add(master, [(a, self.net(node[1])), (b, self.net(node[2]))], out)
        else:
            raise ValueError(f"node {kind} not mapped")
        self.cache[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--graft", required=True, help="lists written by scripts/leaky_graft.py")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--masters", required=True, nargs="+", help="spare gate types")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    graft = read_graft(args.graft)
    functions, directions = read_functions(args.liberty)
    masters = set(args.masters)
    for master in [INVERTER[0]] + [gate[0] for gate in GATES.values()]:
        if master not in masters:
            sys.exit(f"eco_metal_cells: {master} is needed for rebuilt gates but is no spare type")
    if not graft["graft_cells"]:
        sys.exit("eco_metal_cells: the graft holds no cells")

    kept = []
    rebuilt = []
    lines = []
    for item in graft["graft_cells"]:
        name, master, connections = tcl_split(item)
        if master in masters:
            lines.append(f"    {{{{{name}}} {master} {{{connections}}}}}")
            kept.append(master)
            continue
        if master not in functions or len(functions[master]) != 1:
            sys.exit(f"eco_metal_cells: {name} is a {master}, which has no single output function")
        (output_pin, text), = functions[master].items()
        pairs = tcl_split(connections)
        references = {pairs[index]: f"{{{pairs[index + 1]}}}" for index in range(0, len(pairs), 2)}
        if output_pin not in references:
            sys.exit(f"eco_metal_cells: {name} has no net on its output {output_pin}")
        try:
            tree = parse_function(text)
        except ValueError as error:
            sys.exit(f"eco_metal_cells: {name} ({master}): {error}")
        mapper = Mapper(name, references)
        result = mapper.net(tree)
        if not mapper.cells:
            sys.exit(f"eco_metal_cells: {name} ({master}) maps onto a plain wire")
        # The last cell drives the gate's own output net.
        last = mapper.cells[-1]
        mapper.cells[-1] = last.replace(result, references[output_pin])
        lines.extend(mapper.cells)
        rebuilt.append((name, master, [line.split()[1] for line in mapper.cells]))

    with open(args.tcl, "w") as handle:
        handle.write("# generated-by: scripts/eco_metal_cells.py\n")
        for variable in ("graft_registers", "graft_rewires", "graft_rewire_sinks", "graft_sinks"):
            body = "\n".join(f"    {{{element}}}" for element in graft[variable])
            handle.write(f"set {variable} {{\n{body}\n}}\n")
        handle.write("set graft_cells {\n" + "\n".join(lines) + "\n}\n")

    demand = Counter(line.split()[1] for line in lines)
    registers = Counter(tcl_split(item)[1] for item in graft["graft_registers"])
    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/eco_metal_cells.py\n")
        handle.write(f"graft cells kept     {len(kept):7d}\n")
        handle.write(f"gates rebuilt        {len(rebuilt):7d}\n")
        handle.write(f"cells in all         {len(lines):7d}\n")
        for master, count in sorted(demand.items()):
            handle.write(f"needs    {master:24s} {count:5d}\n")
        for master, count in sorted(registers.items()):
            handle.write(f"register {master:24s} {count:5d}\n")
        for name, master, cells in rebuilt:
            handle.write(f"rebuilt  {name}  {master} -> {' '.join(cells)}\n")
    print(f"eco_metal_cells: {len(lines)} cells, {len(rebuilt)} gates rebuilt from "
          f"{', '.join(sorted({master for _, master, _ in rebuilt})) or 'none'}")


if __name__ == "__main__":
    main()
