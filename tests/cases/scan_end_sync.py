#!/usr/bin/env python3
# ==============================================================================
# scan_end_sync.py
# Bad placement: a scan chain ending on a synchronizer
# ==============================================================================
"""Writes a copy of a placed DEF in which a scan chain ends on a
synchronizer's first stage. The flip-flop that ends the chain and the first
stage given trade names, so the netlist keeps its structure and only the
chain's last name changes."""

import argparse
import re
import sys

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--stage", required=True, help="first stage, without the register suffix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()

    # Masters by instance, nets by instance pin
    masters = dict(re.findall(r"^ *- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    pins_of = {}
    for entry in re.split(r"\n *- ", section(text, "NETS"))[1:]:
        net = entry.split(None, 1)[0]
        pins_of[net] = re.findall(r"\( (\S+) (\S+) \)", entry.split(";", 1)[0])
    net_at = {pin: net for net, pins in pins_of.items() for pin in pins}

    # Back from the port through repeaters to the last flip-flop
    port = f"scan_out[{args.chain}]"
    net = net_at.get(("PIN", port))
    last = None
    for _ in range(100):
        if net is None:
            break
        drivers = [(inst, pin) for inst, pin in pins_of[net] if pin in ("Q", "X", "Y") and inst != "PIN"]
        if not drivers:
            break
        inst, pin = drivers[0]
        if pin == "Q":
            last = inst
            break
        if not REPEATER.match(masters.get(inst, "")):
            break
        net = net_at.get((inst, "A"))
    if last is None:
        sys.exit(f"scan_end_sync: no flip-flop drives {port} in {args.layout}")

    stage = re.compile(re.escape(args.stage) + r"(\$\S*)?$")
    found = [name for name in masters if stage.match(name.replace("\\", ""))]
    if len(found) != 1:
        sys.exit(f"scan_end_sync: {len(found)} instances named {args.stage} in {args.layout}")
    first = found[0]
    if first == last:
        sys.exit(f"scan_end_sync: {port} already ends on {first}")

    # Trade the two names in the components and the nets
    swap = {last: first, first: last}
    names = re.compile(r"(?<=- )(" + "|".join(map(re.escape, swap)) + r")(?= )"
                       r"|(?<=\( )(" + "|".join(map(re.escape, swap)) + r")(?= )")
    text, count = names.subn(lambda match: swap[match.group(0)], text)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan_end_sync: chain {args.chain} ends on {first.replace(chr(92), '')} "
          f"(was {last.replace(chr(92), '')}), {count} names traded")


if __name__ == "__main__":
    main()
