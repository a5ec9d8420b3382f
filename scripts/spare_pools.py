#!/usr/bin/env python3
# ==============================================================================
# spare_pools.py
# Spare pools sized from the leaky revision's cells
# ==============================================================================
"""Maps every cell that the leaky revision added onto the spare types, splits
them between the host pool and the ionogram pool, adds a quarter, and writes
the pools as a Tcl settings file for the placement stage. With the metal-only
revision's graft, the change's own gates are counted as the spare-type
synthesis gives them, and only the repair cells of the leaky revision (its
buffers and delay cells, which the graft does not hold) are mapped by the
table."""

import argparse
import math
import re
import sys
from collections import Counter

# ------------------------------------------------------------------------------
# Spare types
# ------------------------------------------------------------------------------
PREFIX = "sg13g2_"
SPARE_TYPES = ["inv_2", "buf_4", "nand2_1", "nor2_1", "xor2_1", "xnor2_1",
               "a21oi_1", "o21ai_1", "mux2_1", "dlygate4sd3_1", "sdfrbpq_1"]
FLOP = "sdfrbpq_1"
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"

# Each added cell as spare types alone. An inverted input costs an inverter,
# and a strong inverter is an inverter into buf_4, the strongest spare.
MAPPING = [
    (r"inv_[124]",      {"inv_2": 1}),
    (r"inv_(8|16)",     {"inv_2": 1, "buf_4": 1}),
    (r"buf_\d+",        {"buf_4": 1}),
    (r"dlygate\w+",     {"dlygate4sd3_1": 1}),
    (r"nand2_\d+",      {"nand2_1": 1}),
    (r"nand2b_\d+",     {"nand2_1": 1, "inv_2": 1}),
    (r"nand3_\d+",      {"nand2_1": 2, "inv_2": 1}),
    (r"nand3b_\d+",     {"nand2_1": 2, "inv_2": 2}),
    (r"nand4_\d+",      {"nand2_1": 2, "nor2_1": 1, "inv_2": 1}),
    (r"nor2_\d+",       {"nor2_1": 1}),
    (r"nor2b_\d+",      {"nor2_1": 1, "inv_2": 1}),
    (r"nor3_\d+",       {"nor2_1": 2, "inv_2": 1}),
    (r"nor4_\d+",       {"nor2_1": 2, "nand2_1": 1, "inv_2": 1}),
    (r"and2_\d+",       {"nand2_1": 1, "inv_2": 1}),
    (r"or2_\d+",        {"nor2_1": 1, "inv_2": 1}),
    (r"or3_\d+",        {"nor2_1": 1, "nand2_1": 1, "inv_2": 1}),
    (r"or4_\d+",        {"nor2_1": 2, "nand2_1": 1}),
    (r"xor2_\d+",       {"xor2_1": 1}),
    (r"xnor2_\d+",      {"xnor2_1": 1}),
    (r"a21oi_\d+",      {"a21oi_1": 1}),
    (r"a21o_\d+",       {"a21oi_1": 1, "inv_2": 1}),
    (r"a22oi_\d+",      {"a21oi_1": 1, "nand2_1": 1, "inv_2": 1}),
    (r"a221oi_\d+",     {"a21oi_1": 1, "nand2_1": 2, "inv_2": 1}),
    (r"o21ai_\d+",      {"o21ai_1": 1}),
    (r"mux2_\d+",       {"mux2_1": 1}),
    (r"s?dfrbpq?_\d+",  {"sdfrbpq_1": 1}),
]

# Inputs that a tie cell holds: every input of a logic spare, and the data
# input of a flip-flop on a low tie with its reset on a high one.
TIED_INPUTS = {"inv_2": 1, "buf_4": 1, "nand2_1": 2, "nor2_1": 2, "xor2_1": 2, "xnor2_1": 2,
               "a21oi_1": 3, "o21ai_1": 3, "mux2_1": 3, "dlygate4sd3_1": 1, "sdfrbpq_1": 1}

HOST_CELLS = re.compile(r"^(leaky_leaky_read_|u_host\.)")
GRAFT_CELLS = re.compile(r"^leaky_(leaky_|_\d)")
METAL_HOST = re.compile(r"^leaky_(leaky_read_|_\d)")
METAL_CELL = re.compile(r"^\s*\{\{([^}]*)\}\s+(\S+)\s")
HOST_LOADS = re.compile(r"^u_host\.")


def fail(message):
    sys.exit(f"spare_pools: FAIL: {message}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_cells(path):
    cells = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "added":
                cells[fields[1]] = fields[2]
    if not cells:
        fail(f"{path} lists no added cell")
    return cells


def read_outputs(paths):
    outputs = {}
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
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin and fields[1] == "OUTPUT":
                    outputs.setdefault(master, set()).add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    if not outputs:
        fail("no output pin in the LEF files")
    return outputs


def read_nets(path, cells):
    """The pins of every net of the DEF that touches an added cell, by cell."""
    def plain(name):
        return name.replace("\\", "")

    masters = {}
    nets = {}
    section = None
    name = None
    text = ""
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                masters[plain(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    text = stripped[len(name) + 2:]
                elif name is not None:
                    text += " " + stripped
                else:
                    continue
                if "+" in text or text.rstrip().endswith(";"):
                    head = re.split(r"\s\+\s|\s\+$|;", text)[0]
                    nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    name = None
    missing = sorted(cell for cell in cells if cell not in masters)
    if missing:
        fail(f"{len(missing)} added cells are not in {path}, such as {missing[0]}")
    pins = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst in cells:
                pins.setdefault(inst, []).append((pin, net))
    return masters, nets, pins


def read_metal_graft(path):
    """Cells of the metal-only graft by name, with their spare masters."""
    cells = {}
    inside = False
    with open(path) as graft:
        for line in graft:
            if line.startswith("set graft_cells"):
                inside = True
                continue
            if inside and line.startswith("}"):
                break
            if inside:
                match = METAL_CELL.match(line)
                if not match:
                    fail(f"unparsed line in {path}: {line.strip()}")
                cells[match.group(1)] = match.group(2)
    if not cells:
        fail(f"{path} holds no graft cell")
    return cells


# ------------------------------------------------------------------------------
# Pools
# ------------------------------------------------------------------------------
def spare_types(master):
    short = master[len(PREFIX):] if master.startswith(PREFIX) else master
    found = [types for pattern, types in MAPPING if re.fullmatch(pattern, short)]
    if len(found) != 1:
        fail(f"{master} maps onto {len(found)} rows of the table")
    return found[0]


def host_cells(cells, masters, nets, pins, outputs):
    """Read-back cells, the host's flip-flop, and cells all of whose loads
    (scan inputs aside) are host registers or host cells already."""
    host = {cell for cell in cells if HOST_CELLS.match(cell)}
    loads = {}
    for cell in cells:
        found = []
        for pin, net in pins.get(cell, []):
            if pin not in outputs.get(masters[cell], set()):
                continue
            for inst, load_pin in nets[net]:
                if inst == cell or inst == "PIN" or load_pin == "SCD":
                    continue
                if load_pin in outputs.get(masters.get(inst, ""), set()):
                    continue
                found.append(inst)
        loads[cell] = found
    changed = True
    while changed:
        changed = False
        for cell in cells:
            if cell in host or not loads[cell]:
                continue
            if all(HOST_LOADS.match(inst) or inst in host for inst in loads[cell]):
                host.add(cell)
                changed = True
    return host


def pool_counts(mapped, margin, tie_fanout):
    counts = {kind: math.ceil(count * margin) for kind, count in mapped.items() if count}
    inputs = sum(TIED_INPUTS[kind] * count for kind, count in counts.items())
    counts[TIE_LOW] = math.ceil(inputs / tie_fanout)
    if counts.get(FLOP):
        counts[TIE_HIGH] = math.ceil(counts[FLOP] / tie_fanout)
    return counts


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_tcl(path, pools, total, margin_text, metal_text):
    order = SPARE_TYPES + [TIE_LOW, TIE_HIGH]
    lines = [
        "# " + "=" * 78,
        "# spare_pools.tcl",
        "# Spare pools by type for the placement stage",
        "# " + "=" * 78,
        "# Generated by scripts/spare_pools.py (make spare-pools) from the leaky",
        f"# revision's {total} added cells, each mapped onto the spare types,",
        f"# {margin_text}.",
        *metal_text,
        "",
        "set spare_pools {",
    ]
    for pool in ("iono", "host"):
        lines.append(f"    {pool} {{")
        for kind in order:
            if pools[pool].get(kind):
                lines.append(f"        {PREFIX + kind:<22}{pools[pool][kind]:4d}")
        lines.append("    }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, cells, host, mapped, pools):
    with open(path, "w") as handle:
        handle.write("# generated-by: scripts/spare_pools.py\n")
        handle.write(f"cells added              {len(cells)}\n")
        handle.write(f"host pool cells          {len(host)}\n")
        handle.write(f"ionogram pool cells      {len(cells) - len(host)}\n\n")
        handle.write(f"{'type':<24}{'iono mapped':>12}{'iono pool':>10}{'host mapped':>12}{'host pool':>10}\n")
        for kind in SPARE_TYPES + [TIE_LOW, TIE_HIGH]:
            handle.write(f"{PREFIX + kind:<24}{mapped['iono'].get(kind, 0):12d}{pools['iono'].get(kind, 0):10d}"
                         f"{mapped['host'].get(kind, 0):12d}{pools['host'].get(kind, 0):10d}\n")
        handle.write("\n")
        for cell in sorted(cells):
            handle.write(f"{'host' if cell in host else 'iono':<6}{cell}  {cells[cell]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell list of the leaky revision (leaky_size.rpt)")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the leaky revision")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--metal-graft", help="graft of the metal-only revision (its gates in spare types)")
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    types = {cell: spare_types(master) for cell, master in cells.items()}
    outputs = read_outputs(args.lef)
    masters, nets, pins = read_nets(args.layout, cells)
    for cell, master in cells.items():
        if masters[cell] != master:
            fail(f"{cell} is {masters[cell]} in the DEF and {master} in the cell list")
    host = host_cells(cells, masters, nets, pins, outputs)

    mapped = {"iono": Counter(), "host": Counter()}
    counted = cells
    if args.metal_graft:
        metal = read_metal_graft(args.metal_graft)
        counted = {cell: master for cell, master in cells.items() if not GRAFT_CELLS.match(cell)}
        for cell, master in metal.items():
            kind = master[len(PREFIX):]
            if kind not in SPARE_TYPES:
                fail(f"{cell} of the metal-only graft is {master}, no spare type")
            mapped["host" if METAL_HOST.match(cell) else "iono"][kind] += 1
        print(f"spare_pools: {len(metal)} gates of the metal-only graft, "
              f"{len(cells) - len(counted)} graft cells of the leaky revision left out")
    for cell in counted:
        pool = "host" if cell in host else "iono"
        for kind, count in types[cell].items():
            mapped[pool][kind] += count
    pools = {pool: pool_counts(mapped[pool], args.margin, args.tie_fanout) for pool in mapped}

    margin_text = f"{round((args.margin - 1) * 100)} % more rounded up, with ties of fanout {args.tie_fanout}"
    metal_text = []
    if args.metal_graft:
        metal_text = [f"# The change's gates count as the metal-only revision's spare-type synthesis",
                      f"# gives them ({len(metal)} gates for {len(cells) - len(counted)} of the leaky revision)."]
    write_tcl(args.tcl, pools, len(cells), margin_text, metal_text)
    write_report(args.report, cells, host, mapped, pools)
    for pool in ("iono", "host"):
        total = sum(pools[pool].values())
        print(f"spare_pools: {pool} pool {total} cells from {sum(1 for cell in cells if (cell in host) == (pool == 'host'))} added")


if __name__ == "__main__":
    main()
