#!/usr/bin/env python3
# ==============================================================================
# check_lef_pins.py
# LEF abstract held to the routed DEF
# ==============================================================================

import argparse
import re
import sys

WIRE_LAYER = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW)\s+(\w+)")
DEF_RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DEF_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    """Units, outline, pins in file order and the layers that carry wires."""
    units = None
    die = None
    pin_text = []
    layers = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not one rectangle")
                    die = tuple(numbers)
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                pin_text.append(line)
            else:
                layers.update(WIRE_LAYER.findall(line))
    if units is None or die is None or not pin_text:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")

    pins = {}
    for entry in re.split(r"^\s*- ", "".join(pin_text), flags=re.M)[1:]:
        head = re.match(r"(\S+) .*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry)
        place = DEF_PLACE.search(entry)
        if not head or not place:
            raise Unreadable(f"{path}: cannot read pin '{entry.split()[0]}'")
        name, direction, use = head.group(1), head.group(2), head.group(3) or "SIGNAL"
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise Unreadable(f"{path}: pin {name} has orientation {orientation}")
        shapes = set()
        for layer, x1, y1, x2, y2 in DEF_RECT.findall(entry):
            shapes.add((layer, x + int(x1) - die[0], y + int(y1) - die[1], x + int(x2) - die[0], y + int(y2) - die[1]))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    return units, die, pins, layers


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, units):
    """Macro class, size, pins in file order and obstructions, in DEF units."""
    def dbu(word):
        return round(float(word) * units)

    macro = {"class": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("MACRO ") for line in lines):
        raise Unreadable(f"{path}: no MACRO")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if pin is not None:
            if keyword == "END" and words[1:] == [pin]:
                pin = None
            elif keyword in ("DIRECTION", "USE"):
                macro["pins"][pin][keyword.lower()] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                x1, y1, x2, y2 = (dbu(word) for word in words[1:5])
                macro["pins"][pin]["shapes"].add((layer, x1, y1, x2, y2))
            elif keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}:{number}: {keyword} in pin {pin} is not read")
        elif in_obstruction:
            if keyword == "END":
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif keyword == "RECT":
                macro["obstructions"][layer].append(tuple(dbu(word) for word in words[1:5]))
            else:
                raise Unreadable(f"{path}:{number}: '{keyword}' in OBS is not read")
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (dbu(words[1]), dbu(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif keyword == "OBS":
            in_obstruction = True
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return macro


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        units, die, def_pins, wired = read_def(args.layout)
        macro = read_lef(args.lef, units)
    except (OSError, Unreadable) as error:
        verdict("inputs", False, str(error))
        print(f"check_lef_pins: {results.count(True)} passed, {results.count(False)} failed")
        return 1

    width, height = die[2] - die[0], die[3] - die[1]
    verdict("size", macro["size"] == (width, height) and macro["origin"] == (0, 0),
            f"LEF {macro['size'][0] / units} x {macro['size'][1] / units} um at {macro['origin']}, "
            f"DEF outline {width / units} x {height / units} um")
    verdict("class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")

    lef_pins = macro["pins"]
    missing = [name for name in def_pins if name not in lef_pins]
    extra = [name for name in lef_pins if name not in def_pins]
    verdict("pin_names", not missing and not extra,
            f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
            + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    # The DEF lists the supply pins ahead of the signals, so only the
    # signals are held to its order.
    def_signals = [name for name, pin in def_pins.items() if pin["use"] == "SIGNAL"]
    lef_signals = [name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"]
    first = next((index for index, pair in enumerate(zip(def_signals, lef_signals)) if pair[0] != pair[1]), None)
    if first is None and len(def_signals) != len(lef_signals):
        first = min(len(def_signals), len(lef_signals))
    verdict("pin_order", first is None,
            f"{len(lef_signals)} signal pins in the DEF's order" if first is None else
            f"position {first}: DEF {def_signals[first] if first < len(def_signals) else 'none'}, "
            f"LEF {lef_signals[first] if first < len(lef_signals) else 'none'}")

    common = [name for name in def_pins if name in lef_pins]
    wrong = [name for name in common
             if (def_pins[name]["direction"], def_pins[name]["use"]) != (lef_pins[name]["direction"], lef_pins[name]["use"])]
    verdict("pin_direction", not wrong, f"{len(common) - len(wrong)} of {len(common)} agree"
            + (f", first differing {wrong[0]}" if wrong else ""))

    moved = [name for name in common if def_pins[name]["shapes"] != lef_pins[name]["shapes"]]
    verdict("pin_shapes", not moved, f"{len(common) - len(moved)} of {len(common)} pins have the DEF's layers and shapes"
            + (f", first differing {moved[0]}" if moved else ""))

    def on_edge(shape):
        _, x1, y1, x2, y2 = shape
        return x1 <= 0 or y1 <= 0 or x2 >= width or y2 >= height
    inside = [name for name in lef_signals if not any(on_edge(shape) for shape in lef_pins[name]["shapes"])]
    verdict("pin_edges", not inside, f"{len(lef_signals) - len(inside)} of {len(lef_signals)} signal pins reach the outline"
            + (f", first inside {inside[0]}" if inside else ""))

    # Every layer that the block wires on must be closed over the outline,
    # and the abstract may use no layer that the block leaves to the chip.
    outline = (0, 0, width, height)
    obstructions = macro["obstructions"]
    closed = sorted(layer for layer, rects in obstructions.items() if outline in rects)
    open_layers = sorted(wired - set(closed))
    pin_layers = {shape[0] for pin in lef_pins.values() for shape in pin["shapes"]}
    foreign = sorted((set(obstructions) | pin_layers) - wired)
    verdict("obstructions", not open_layers and not foreign,
            f"closed over the outline: {' '.join(closed) or 'none'}; wired in the DEF: {' '.join(sorted(wired))}"
            + (f"; open: {' '.join(open_layers)}" if open_layers else "")
            + (f"; not wired by the block: {' '.join(foreign)}" if foreign else ""))

    print(f"check_lef_pins: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
