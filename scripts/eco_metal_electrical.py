#!/usr/bin/env python3
# ==============================================================================
# eco_metal_electrical.py
# Port buffers and fanout of a routed DEF
# ==============================================================================
"""Reads a routed DEF with the LEFs of its cells. An input port may reach
logic only through a buffer, inverter or delay cell, and an output port
must be driven by one and share its net with no other load; antenna diodes
do not count. No net may drive more loads than the fanout limit, output
ports included. Fails on any fault, and on a line or cell it cannot read."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\S+)")


def read_lef_pins(paths):
    """Direction of each pin of each macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        sys.exit("eco_metal_electrical: no pins in the LEFs")
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS") and line[0] != " ":
                section = words[0]
                statement = []
                continue
            if words and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("-"):
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    sys.exit(f"eco_metal_electrical: component not read in {path}: {text[:120]}")
                masters[unescape(match.group(1))] = match.group(2)
            elif section == "PINS":
                match = PIN.match(text)
                if not match:
                    sys.exit(f"eco_metal_electrical: pin not read in {path}: {text[:120]}")
                ports[unescape(match.group(1))] = (unescape(match.group(2)), match.group(3))
            else:
                head = text.split(" + ")[0]
                words = head.split()
                if len(words) < 2:
                    sys.exit(f"eco_metal_electrical: net not read in {path}: {text[:120]}")
                nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
    if not masters or not ports or not nets:
        sys.exit(f"eco_metal_electrical: components, pins or nets missing in {path}")
    return masters, ports, nets


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--buffers", nargs="+", default=["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*"])
    parser.add_argument("--diodes", nargs="+", default=["sg13g2_antenna*"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    masters, ports, nets = read_def(args.def_file)

    def direction(inst, pin):
        master = masters.get(inst)
        if master is None:
            sys.exit(f"eco_metal_electrical: {inst} is on a net but has no component")
        if (master, pin) not in directions:
            sys.exit(f"eco_metal_electrical: no LEF direction for pin {pin} of {master}")
        return directions[(master, pin)]

    # Loads and drivers of each net, ports apart
    loads = defaultdict(list)
    drivers = defaultdict(list)
    port_loads = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in ports:
                    sys.exit(f"eco_metal_electrical: net {net} names port {pin}, which has no pin")
                if ports[pin][1] == "OUTPUT":
                    port_loads[net].append(pin)
                continue
            kind = direction(inst, pin)
            if kind == "INPUT":
                loads[net].append((inst, pin))
            elif kind == "OUTPUT":
                drivers[net].append((inst, pin))

    port_faults = []
    for port, (net, kind) in sorted(ports.items()):
        if net not in nets:
            continue
        logic = [f"{inst}/{pin}" for inst, pin in loads[net] if not matches(masters[inst], args.diodes)
                 and (kind == "OUTPUT" or not matches(masters[inst], args.buffers))]
        if kind == "OUTPUT":
            logic += [f"{inst}/{pin}" for inst, pin in drivers[net] if not matches(masters[inst], args.buffers)]
        if logic:
            port_faults.append((port, logic))

    fanout_faults = []
    for net in nets:
        count = len(loads[net]) + len(port_loads[net])
        if count > args.max_fanout and drivers[net]:
            inst, pin = drivers[net][0]
            fanout_faults.append((f"{inst}/{pin}", net, count))

    with open(args.report, "w") as handle:
        handle.write("# generated-by: scripts/eco_metal_electrical.py\n")
        handle.write(f"ports                {len(ports):7d}\n")
        handle.write(f"nets                 {len(nets):7d}\n")
        handle.write(f"ports meeting logic  {len(port_faults):7d}\n")
        handle.write(f"nets over fanout {args.max_fanout:<3d} {len(fanout_faults):7d}\n\n")
        for port, logic in port_faults:
            handle.write(f"port     {port:24s} {', '.join(logic)}\n")
        for pin, net, count in sorted(fanout_faults, key=lambda row: -row[2]):
            handle.write(f"fanout   {pin:60s} {count:3d} loads on {net}\n")

    verdict = "FAIL" if port_faults or fanout_faults else "PASS"
    first = ""
    if port_faults:
        first = f"; first: {port_faults[0][0]} meets {port_faults[0][1][0]}"
    elif fanout_faults:
        first = f"; first: {fanout_faults[0][0]} drives {fanout_faults[0][2]}"
    print(f"{verdict} metal_electrical: {len(port_faults)} ports meet logic without a buffer, "
          f"{len(fanout_faults)} nets over a fanout of {args.max_fanout}{first}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
