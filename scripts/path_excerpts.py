#!/usr/bin/env python3
# ==============================================================================
# path_excerpts.py
# Worst path of each group from the sign-off timing reports
# ==============================================================================
"""Reads setup.rpt at the slow corner, hold.rpt at the fast corner, sta.tsv
and effective.sdc of both modes from a sign-off output folder, sorts every
endpoint's worst path into a group by its ends and the bounds of the SDC,
and writes runs/<run>_paths.rst with the worst path of each group. A missing
file, a line that does not parse, a file cut short or a report that
disagrees with sta.tsv stops the script with exit status 1."""

import argparse
import os
import re
import sys
from pathlib import Path

MODES = (("func", "Functional mode"), ("shift", "Shift mode"))
CHECKS = (("setup", "max", "slow_1p08V_125C", "setup.rpt"),
          ("hold", "min", "fast_1p32V_m40C", "hold.rpt"))

# Report digits are 4, sta.tsv digits 6.
MATCH_SLACK = 6e-5
NEAR_WORST = 0.1

ROLES = {
    "setup": "data", "hold": "data",
    "clock gating setup": "data", "clock gating hold": "data",
    "output setup": "output", "output hold": "output",
    "recovery": "reset", "removal": "reset",
}
TSV_SKIPPED = {"warning", "included", "sdc", "call", "pin_latency", "no_view", "cell_arc", "cell",
               "unannotated", "loaded", "derived", "register", "nearest", "width", "origin",
               "pad", "diode"}

REPORT_COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
REPORT_TERMS = {
    "clock source latency", "clock network delay (ideal)", "clock network delay (propagated)",
    "input external delay", "output external delay", "max_delay", "min_delay",
    "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time",
    "time borrowed from endpoint", "time given to startpoint",
    "data arrival time", "data required time",
}
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK_TEXT = re.compile(r"^slack \((MET|VIOLATED)\)$")
PIN_TEXT = re.compile(r"^(\S+) \(([^()]+)\)$")
ROW_NUMBER = re.compile(r"\s*(-?\d+(?:\.\d+)?)(?=\s|$)")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
NOTE_LINE = re.compile(r"^\s+\((.+)\)$")
SDC_OBJECTS = re.compile(r"\[get_(cells|clocks|ports|pins)((?:\s+-\w+)*)\s+(\{[^}]*\}|[^\s\]]+)\]")
BUFFER_CELL = re.compile(r"_(buf|inv)_\d+$")
NOTE_LABEL = re.compile(r"^\.\. _([\w.-]+):\s*$")
NOTE_ENDPOINT = re.compile(r"^:Endpoint:\s+(\S+)\s*$")


class Unreadable(Exception):
    def __init__(self, path, line, text):
        where = f"{path}:{line}" if line else str(path)
        super().__init__(f"{where}: {text}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# ------------------------------------------------------------------------------
# sta.tsv
# ------------------------------------------------------------------------------
class Table:
    def __init__(self):
        self.rows = {"max": [], "min": []}
        self.worst = {}
        self.sinks = {}
        self.clocks = {}
        self.ports = {}
        self.macros = set()
        self.references = {}


def read_tsv(path):
    table = Table()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise Unreadable(path, number, "text after the end line")
            try:
                if kind == "slack":
                    side, role, on_port, slack, end, start = fields[1:]
                    if side not in table.rows or role not in ROLES or on_port not in ("0", "1"):
                        raise ValueError
                    table.rows[side].append({"side": side, "role": role, "slack": float(slack),
                                             "end": end, "start": start, "end_port": on_port == "1"})
                elif kind == "worst":
                    side, slack = fields[1:]
                    table.worst[side] = float(slack)
                elif kind == "sink":
                    clock, pin, latency = fields[1:]
                    table.sinks[instance_of(pin)] = (clock, float(latency), pin)
                elif kind == "clock":
                    table.clocks[fields[1]] = float(fields[2])
                elif kind == "port":
                    if fields[2] not in ("input", "output", "inout"):
                        raise ValueError
                    table.ports[fields[1]] = fields[2]
                elif kind == "macro_pin":
                    (pin,) = fields[1:]
                    table.macros.add(instance_of(pin))
                elif kind == "reference":
                    clock, pin, latency = fields[1:]
                    table.references[pin] = (clock, float(latency))
                elif kind == "end":
                    ended = True
                elif kind not in TSV_SKIPPED:
                    raise ValueError
            except ValueError:
                raise Unreadable(path, number, f"line of kind '{kind}' does not parse") from None
    if not ended:
        raise Unreadable(path, None, "no end line, so the file is cut short")
    for side in ("max", "min"):
        if side not in table.worst:
            raise Unreadable(path, None, f"no worst {side} slack line")
        if table.rows[side]:
            lowest = min(row["slack"] for row in table.rows[side])
            if abs(lowest - table.worst[side]) > 1e-6:
                raise Unreadable(path, None, f"worst {side} slack {table.worst[side]} is not the "
                                             f"lowest endpoint slack {lowest}")
    return table


# ------------------------------------------------------------------------------
# effective.sdc
# ------------------------------------------------------------------------------
def tcl_words(text):
    words, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if word:
        words.append(word)
    return words


def sdc_objects(text):
    found = SDC_OBJECTS.findall(text)
    if not found or any("-of_objects" in options for _, options, _ in found):
        raise ValueError(f"object list '{text[:60]}' not understood")
    objects = {}
    for kind, _, names in found:
        objects.setdefault(kind, set()).update(names.strip("{}").split())
    return objects


def sdc_statements(path):
    statement, first = "", None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not statement and (not text.strip() or text.lstrip().startswith("#")):
                continue
            first = first or number
            if text.endswith("\\"):
                statement += text[:-1] + " "
                continue
            yield first, statement + text
            statement, first = "", None
    if statement:
        raise Unreadable(path, first, "statement cut short")


class Constraints:
    def __init__(self):
        self.bounds = []
        self.false_holds = []
        self.port_clocks = {}
        self.port_delays = {}


def read_sdc(path):
    sdc = Constraints()
    for number, statement in sdc_statements(path):
        words = tcl_words(statement)
        command = words[0]
        try:
            if command in ("set_max_delay", "set_min_delay", "set_false_path"):
                options = {"from": None, "to": None}
                flags, values = set(), []
                index = 1
                while index < len(words):
                    word = words[index]
                    if word in ("-from", "-to"):
                        options[word[1:]] = sdc_objects(words[index + 1])
                        index += 2
                        continue
                    if word in ("-ignore_clock_latency", "-setup", "-hold"):
                        flags.add(word)
                    elif word.startswith("-"):
                        raise ValueError(f"option {word} is not handled")
                    else:
                        values.append(float(word))
                    index += 1
                if command == "set_max_delay":
                    sdc.bounds.append({"value": values[0], "from": options["from"], "to": options["to"],
                                       "ignore_latency": "-ignore_clock_latency" in flags, "line": number})
                elif command == "set_false_path" and "-setup" not in flags:
                    sdc.false_holds.append({"from": options["from"], "to": options["to"]})
            elif command in ("set_input_delay", "set_output_delay"):
                clock = reference = None
                value, bound = None, "both"
                index = 1
                while index < len(words) - 1:
                    word = words[index]
                    if word == "-clock":
                        clock = sorted(sdc_objects(words[index + 1])["clocks"])[0]
                        index += 2
                        continue
                    if word == "-reference_pin":
                        reference = sorted(sdc_objects(words[index + 1])["pins"])[0]
                        index += 2
                        continue
                    if word in ("-max", "-min"):
                        bound = word[1:]
                    elif not word.startswith("-"):
                        value = float(word)
                    index += 1
                for port in sdc_objects(words[-1])["ports"]:
                    sdc.port_clocks[port] = clock
                    if bound in ("max", "both"):
                        sdc.port_delays[(port, "max")] = (value, reference)
                    if bound in ("min", "both"):
                        sdc.port_delays[(port, "min")] = (value, reference)
        except (ValueError, IndexError, KeyError) as error:
            raise Unreadable(path, number, f"{command} not understood ({error})") from None
    keys = []
    for bound in sdc.bounds:
        key = bound_key(bound)
        bound["key"] = key if key not in keys else f"{key}-{keys.count(key) + 1}"
        keys.append(key)
    return sdc


def matches(objects, pin, instance, clock):
    if objects is None:
        return True
    return (instance in objects.get("cells", ()) or pin in objects.get("ports", ())
            or pin in objects.get("pins", ()) or clock in objects.get("clocks", ()))


def collapse(names):
    return sorted({re.split(r"[\[$]", name)[0] + ("*" if re.search(r"[\[$]", name) else "")
                   for name in names})


def bound_words(objects):
    if objects is None:
        return "anywhere"
    words = []
    for kind in ("clocks", "ports", "pins", "cells"):
        words += collapse(objects.get(kind, ()))
    return ", ".join(words)


def bound_key(bound):
    words = []
    for side in ("from", "to"):
        objects = bound[side] or {}
        for kind in ("clocks", "ports", "pins", "cells"):
            if objects.get(kind):
                words.append(collapse(objects[kind])[0])
                break
    return "bound-" + "-".join(re.sub(r"[^\w]+", "_", word).strip("_") for word in words)


# ------------------------------------------------------------------------------
# setup.rpt and hold.rpt
# ------------------------------------------------------------------------------
def parse_row(line, columns, path, number):
    values, position = {}, 0
    while True:
        match = ROW_NUMBER.match(line, position)
        if not match:
            break
        column = columns.get(match.end(1))
        if column is None or column in values:
            raise Unreadable(path, number, "number outside the report's columns")
        values[column] = float(match.group(1))
        position = match.end()
    text = line[position:].strip()
    edge = None
    if text[:2] in ("^ ", "v "):
        edge, text = text[0], text[2:]
    row = {"values": values, "edge": edge, "text": text, "pin": None, "cell": None, "term": None}
    if text in REPORT_TERMS or CLOCK_EDGE.match(text) or SLACK_TEXT.match(text):
        row["term"] = text
    else:
        match = PIN_TEXT.match(text)
        if not match:
            raise Unreadable(path, number, f"row '{text}' not understood")
        row["pin"], row["cell"] = match.groups()
    if "Time" not in values and row["term"] is None:
        raise Unreadable(path, number, "pin row without a time")
    return row


def read_header(lines, index, word, path):
    match = HEADER.match(lines[index]) if index < len(lines) else None
    if not match or match.group(1) != word:
        raise Unreadable(path, index + 1, f"expected the {word} line")
    name, note = match.group(2), match.group(3)
    index += 1
    if note is None and index < len(lines):
        more = NOTE_LINE.match(lines[index])
        if more:
            note = more.group(1)
            index += 1
    return name, note or "", index


def read_path(lines, index, path, side):
    begin = index + 1
    start, start_note, index = read_header(lines, index, "Startpoint", path)
    end, end_note, index = read_header(lines, index, "Endpoint", path)
    fields = {}
    for key in ("Path Group", "Path Type"):
        if index >= len(lines) or not lines[index].startswith(key + ": "):
            raise Unreadable(path, index + 1, f"expected the {key} line")
        fields[key] = lines[index].split(": ", 1)[1].strip()
        index += 1
    if fields["Path Type"] != side:
        raise Unreadable(path, index, f"path type {fields['Path Type']} where {side} was expected")
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or not lines[index].startswith("Fanout") and "Delay" not in lines[index]:
        raise Unreadable(path, index + 1, "expected the column header")
    header = lines[index]
    columns = {header.index(name) + len(name): name for name in REPORT_COLUMNS if name in header.split()}
    if "Delay" not in columns.values() or "Time" not in columns.values():
        raise Unreadable(path, index + 1, "column header without Delay and Time")
    index += 1
    rows = []
    while True:
        if index >= len(lines) or lines[index].startswith("Startpoint: "):
            raise Unreadable(path, begin, f"path {start} to {end} is cut short before its slack")
        line = lines[index]
        index += 1
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        rows.append(parse_row(line, columns, path, index))
        if rows[-1]["term"] and SLACK_TEXT.match(rows[-1]["term"]):
            break
    terms = [row["term"] for row in rows]
    try:
        arrival_at = terms.index("data arrival time")
        required_at = terms.index("data required time", arrival_at)
    except ValueError:
        raise Unreadable(path, begin, f"path {start} to {end} lacks its arrival or required time") from None
    summary = {row["term"]: row["values"].get("Time") for row in rows[required_at + 1:]}
    arrival = rows[arrival_at]["values"]["Time"]
    required = rows[required_at]["values"]["Time"]
    slack = rows[-1]["values"]["Time"]
    expected = required - arrival if side == "max" else arrival - required
    if abs(expected - slack) > 2e-4 or "data arrival time" not in summary:
        raise Unreadable(path, begin, f"slack of path {start} to {end} does not follow from its times")
    found = {"start": start, "start_note": start_note, "end": end, "end_note": end_note,
             "group": fields["Path Group"], "arrival_rows": rows[:arrival_at],
             "required_rows": rows[arrival_at + 1:required_at], "arrival": arrival,
             "required": required, "slack": slack, "state": SLACK_TEXT.match(rows[-1]["term"]).group(1),
             "line": begin}
    pins = [row for row in found["arrival_rows"] if row["pin"]]
    if not pins:
        raise Unreadable(path, begin, "path without pins")
    found["end_pin"] = pins[-1]["pin"]
    return found, index


def read_report(path, side):
    lines = Path(path).read_text().splitlines()
    paths, index = [], 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.strip() == "No paths found.":
            index += 1
        elif line.startswith("Startpoint: "):
            found, index = read_path(lines, index, path, side)
            paths.append(found)
        else:
            raise Unreadable(path, index + 1, f"line '{line.strip()[:60]}' outside any path")
    return paths


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
class Groups:
    """Sorts the endpoint rows of one mode and side into groups."""

    def __init__(self, table, sdc):
        self.table, self.sdc = table, sdc

    def clock_of(self, pin):
        if "/" not in pin:
            if pin not in self.table.ports:
                raise ValueError(f"{pin} is neither a port nor a pin")
            return "port", self.sdc.port_clocks.get(pin)
        instance = instance_of(pin)
        if instance in self.table.macros:
            return "macro", None
        if instance in self.table.sinks:
            return "register", self.table.sinks[instance][0]
        return "other", None

    def place(self, row):
        start_kind, start_clock = self.clock_of(row["start"])
        end_kind, end_clock = self.clock_of(row["end"])
        if start_clock is None and start_kind != "port":
            start_clock = end_clock
        if end_clock is None and end_kind != "port":
            end_clock = start_clock
        row.update(start_kind=start_kind, start_clock=start_clock, end_kind=end_kind, end_clock=end_clock)
        for bound in self.sdc.bounds:
            if (matches(bound["from"], row["start"], instance_of(row["start"]), start_clock)
                    and matches(bound["to"], row["end"], instance_of(row["end"]), end_clock)):
                if bound["ignore_latency"] or end_clock is None:
                    return bound["key"], "path delay"
                return bound["key"], end_clock
        role = ROLES[row["role"]]
        if role == "reset":
            return "reset-release", "asynchronous"
        if role == "output" or end_kind == "port":
            return "output", end_clock
        if end_kind == "macro":
            return "memory-write", end_clock
        if start_kind == "macro":
            return "memory-read", end_clock
        if start_kind == "port":
            return "input", end_clock
        if start_clock != end_clock:
            return "unbound-crossing", end_clock
        return "reg-" + str(end_clock), end_clock


def group_titles(clocks, sdc):
    titles = [("reg-" + clock, f"Register to register inside {clock}") for clock in clocks]
    titles += [("memory-read", "Memory read (from a macro output)"),
               ("memory-write", "Memory write (to a macro input)"),
               ("input", "Input port to register"),
               ("output", "Register to output port")]
    for bound in sdc.bounds:
        title = f"From {bound_words(bound['from'])}"
        if bound["to"] is not None:
            title += f" to {bound_words(bound['to'])}"
        titles.append((bound["key"], f"{title}, max delay {bound['value']:g} ns"))
    titles += [("reset-release", "Reset release (recovery and removal)"),
               ("unbound-crossing", "Between clocks without a bound")]
    return titles


def false_hold(sdc, bound):
    return any(rule["from"] == bound["from"] and rule["to"] == bound["to"] for rule in sdc.false_holds)


# ------------------------------------------------------------------------------
# Excerpts
# ------------------------------------------------------------------------------
def ns(value, sign=False):
    return f"{value:+.4f}" if sign else f"{value:.4f}"


def edge_time(rows):
    for row in rows:
        if row["term"] and CLOCK_EDGE.match(row["term"]):
            return row["values"]["Time"]
    return None


def clock_pin_row(rows, instance):
    for position, row in enumerate(rows):
        if row["pin"] and row["pin"].startswith(instance + "/"):
            return position
    return None


def excerpt_from_report(found, position, count, report_name):
    lines = [("Startpoint", f"{found['start']} ({found['start_note']})"),
             ("Endpoint", f"{found['end_pin']} ({found['end_note']})"),
             ("Source", f"{report_name}, path group {found['group']}, path {position} of {count}")]
    arrival_rows, required_rows = found["arrival_rows"], found["required_rows"]
    launch_edge = edge_time(arrival_rows) or 0.0
    capture_edge = edge_time(required_rows)
    launch, launch_at = None, None
    terms = [row["term"] for row in arrival_rows]
    if "input external delay" in terms:
        launch_at = terms.index("input external delay")
        external = arrival_rows[launch_at]["values"]["Delay"]
        reference = arrival_rows[launch_at - 1]
        launch = reference["values"]["Time"] - launch_edge
        lines.append(("Launch clock", f"{ns(launch)} ns at {reference['pin']}, "
                                      f"then input delay {ns(external)} ns"))
    else:
        launch_at = clock_pin_row(arrival_rows, found["start"])
        if launch_at is None:
            raise ValueError(f"launch pin of {found['start']} not in the path")
        launch = arrival_rows[launch_at]["values"]["Time"] - launch_edge
        if capture_edge is None:
            lines.append(("Launch clock", f"{ns(launch)} ns at {arrival_rows[launch_at]['pin']} "
                                          f"(clock latency ignored)"))
        else:
            lines.append(("Launch clock", f"{ns(launch)} ns at {arrival_rows[launch_at]['pin']}"))
    required_terms = {row["term"]: row for row in required_rows if row["term"]}
    if capture_edge is not None:
        if "output external delay" in required_terms:
            at = [row["term"] for row in required_rows].index("output external delay")
            reference = required_rows[at - 1]
            capture = reference["values"]["Time"] - capture_edge
            external = required_rows[at]["values"]["Delay"]
            lines.append(("Capture clock", f"{ns(capture)} ns at {reference['pin']} after the "
                                           f"{ns(capture_edge)} ns edge, output delay {ns(external)} ns"))
        else:
            at = clock_pin_row(required_rows, instance_of(found["end_pin"]))
            if at is None:
                raise ValueError(f"capture pin of {found['end']} not in the path")
            capture = required_rows[at]["values"]["Time"] - capture_edge
            lines.append(("Capture clock", f"{ns(capture)} ns at {required_rows[at]['pin']} after the "
                                           f"{ns(capture_edge)} ns edge"))
        lines.append(("Skew", f"{ns(capture - launch, True)} ns (capture less launch)"))
    for term in ("max_delay", "min_delay"):
        if term in required_terms:
            lines.append(("Bound", f"{term} {ns(required_terms[term]['values']['Delay'])} ns"))
    data_rows = arrival_rows[launch_at + 1:]
    stages = [row for row in data_rows if row["cell"] not in (None, "in", "out") and "Fanout" in row["values"]
              and instance_of(row["pin"]) != found["start"]]
    buffers = sum(1 for row in stages if BUFFER_CELL.search(row["cell"]))
    data_start = arrival_rows[launch_at]["values"]["Time"]
    if stages:
        kinds = "a buffer or inverter" if buffers == 1 else "buffers or inverters"
        cells = f"{len(stages)} cell{'s' if len(stages) > 1 else ''} after the startpoint, {buffers} of them {kinds}"
    else:
        cells = "no cell between startpoint and endpoint"
    lines.append(("Data path", f"{ns(found['arrival'] - data_start)} ns, {cells}"))
    largest = sorted((row for row in data_rows if row["pin"]), key=lambda row: -row["values"]["Delay"])[:3]
    for rank, row in enumerate(largest):
        values = row["values"]
        detail = f"{ns(values['Delay'])}  {row['pin']} ({row['cell']})"
        if "Fanout" in values:
            detail += f", fanout {values['Fanout']:g}, cap {values['Cap']:.1f}, slew {values['Slew']:.3f}"
        else:
            detail += f", slew {values['Slew']:.3f}" if "Slew" in values else ""
        lines.append(("Largest delays" if rank == 0 else "", detail))
    lines.append(("Data arrival", f"{ns(found['arrival'])} ns"))
    margins = []
    for term, label in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "reconvergence")):
        if term in required_terms:
            margins.append(f"{label} {ns(required_terms[term]['values']['Delay'], True)}")
    for term, row in required_terms.items():
        if term.startswith("library ") or term.startswith("clock gating "):
            margins.append(f"{term.replace(' time', '')} {ns(row['values']['Delay'], True)}")
    if margins:
        lines.append(("Margins", ", ".join(margins) + " ns"))
    lines.append(("Data required", f"{ns(found['required'])} ns"))
    lines.append(("Slack", f"{ns(found['slack'])} ns ({found['state']})"))
    return lines


def latency_text(table, pin, kind):
    if kind == "macro":
        return "not listed for a macro"
    entry = table.sinks.get(instance_of(pin))
    if entry is None:
        return "not listed"
    return f"{ns(entry[1])} ns at {entry[2]}, before derating"


def excerpt_from_table(row, table, sdc, side, report_name):
    lines = [("Startpoint", f"{row['start']} ({row['start_kind']}, {row['start_clock'] or 'no clock'})"),
             ("Endpoint", f"{row['end']} ({row['end_kind']}, {row['end_clock'] or 'no clock'})"),
             ("Source", f"sta.tsv, as {report_name} does not list this path")]
    if row["start_kind"] == "port":
        delay = sdc.port_delays.get((row["start"], side))
        if delay and delay[0] is not None:
            text = f"input delay {ns(delay[0])} ns on {row['start_clock']}"
            if delay[1] in table.references:
                text += f" from {delay[1]} ({ns(table.references[delay[1]][1])} ns before derating)"
            lines.append(("Launch clock", text))
        else:
            lines.append(("Launch clock", "no input delay on the port"))
    else:
        lines.append(("Launch clock", latency_text(table, row["start"], row["start_kind"])))
    if row["end_kind"] == "port":
        delay = sdc.port_delays.get((row["end"], side))
        if delay and delay[0] is not None:
            text = f"output delay {ns(delay[0])} ns on {row['end_clock']}"
            if delay[1] in table.references:
                text += f" from {delay[1]} ({ns(table.references[delay[1]][1])} ns before derating)"
            lines.append(("Capture clock", text))
    else:
        lines.append(("Capture clock", latency_text(table, row["end"], row["end_kind"])))
    launch = table.sinks.get(instance_of(row["start"])) if row["start_kind"] == "register" else None
    capture = table.sinks.get(instance_of(row["end"])) if row["end_kind"] == "register" else None
    if launch and capture:
        lines.append(("Skew", f"{ns(capture[1] - launch[1], True)} ns (capture less launch, before derating)"))
    lines.append(("Check", row["role"]))
    lines.append(("Slack", f"{ns(row['slack'])} ns"))
    return lines


def code_block(lines):
    width = max(len(label) for label, _ in lines) + 2
    return ["   " + (label.ljust(width) + text).rstrip() for label, text in lines]


# ------------------------------------------------------------------------------
# One mode and side
# ------------------------------------------------------------------------------
# A report cut between two paths still parses, so every path group must list
# as many paths as the fullest one, or all it has, with the slacks of sta.tsv.
def check_report(paths, rows_by_group, report_name):
    if not paths and any(rows_by_group.values()):
        raise Unreadable(report_name, None, "no path listed where sta.tsv has endpoints")
    listed = {}
    for found in paths:
        listed.setdefault(found["group"], []).append(found["slack"])
    most = max((len(slacks) for slacks in listed.values()), default=0)
    for group in sorted(set(listed) | set(rows_by_group)):
        slacks = sorted(row["slack"] for row in rows_by_group.get(group, []))
        shown = listed.get(group, [])
        if len(shown) != min(most, len(slacks)):
            raise Unreadable(report_name, None, f"path group {group} lists {len(shown)} paths where "
                                                f"sta.tsv has {len(slacks)} endpoints for it")
        for reported, listed_slack in zip(shown, slacks):
            if abs(reported - listed_slack) > MATCH_SLACK:
                raise Unreadable(report_name, None, f"path group {group} shows slack {reported} where "
                                                    f"sta.tsv has {listed_slack}")


def study(folder, mode, check):
    _, side, corner, report_file = check
    where = folder / "timing" / mode / corner
    for needed in ("sta.tsv", report_file, "effective.sdc"):
        if not (where / needed).is_file():
            raise Unreadable(where / needed, None, "missing")
    table = read_tsv(where / "sta.tsv")
    sdc = read_sdc(where / "effective.sdc")
    paths = read_report(where / report_file, side)
    groups = Groups(table, sdc)

    members, by_sta_group = {}, {}
    for row in table.rows[side]:
        try:
            key, sta_group = groups.place(row)
        except ValueError as error:
            raise Unreadable(where / "sta.tsv", None, str(error)) from None
        row["key"], row["sta_group"] = key, sta_group
        members.setdefault(key, []).append(row)
        by_sta_group.setdefault(sta_group, []).append(row)

    report_name = where / report_file
    check_report(paths, by_sta_group, report_name)
    counts = {}
    for found in paths:
        counts[found["group"]] = counts.get(found["group"], 0) + 1
        found["position"] = counts[found["group"]]
    for found in paths:
        candidates = [row for row in table.rows[side]
                      if row["end"] == found["end_pin"] and instance_of(row["start"]) == found["start"]
                      and abs(row["slack"] - found["slack"]) <= MATCH_SLACK]
        if not candidates:
            raise Unreadable(report_name, found["line"], f"path {found['start']} to {found['end_pin']} "
                                                         f"is not in sta.tsv")
        if candidates[0]["sta_group"] != found["group"]:
            raise Unreadable(report_name, found["line"], f"path group {found['group']} where the ends "
                                                         f"and bounds give {candidates[0]['sta_group']}")
        candidates[0]["found"] = found

    results = {}
    for key, rows in members.items():
        lowest = min(row["slack"] for row in rows)
        tied = [row for row in rows if row["slack"] <= lowest + 1e-6]
        worst = next((row for row in tied if "found" in row), tied[0])
        near = sum(1 for row in rows if row["slack"] <= lowest + NEAR_WORST)
        if "found" in worst:
            found = worst["found"]
            try:
                lines = excerpt_from_report(found, found["position"], counts[found["group"]], report_file)
            except ValueError as error:
                raise Unreadable(report_name, found["line"], str(error)) from None
        else:
            lines = excerpt_from_table(worst, table, sdc, side, report_file)
        results[key] = {"row": worst, "lines": lines, "count": len(rows), "near": near,
                        "from_report": "found" in worst}
    return {"results": results, "titles": group_titles(list(table.clocks), sdc), "sdc": sdc,
            "corner": corner}


# ------------------------------------------------------------------------------
# Notes
# ------------------------------------------------------------------------------
def read_notes(path):
    notes, label, body = {}, None, []
    text = Path(path).read_text().splitlines()
    for number, line in enumerate(text + [".. _end-of-notes:"], 1):
        match = NOTE_LABEL.match(line)
        if match:
            if label is not None:
                while body and not body[0].strip():
                    body.pop(0)
                endpoint = NOTE_ENDPOINT.match(body[0]) if body else None
                if label != "summary" and not endpoint:
                    raise Unreadable(path, start, f"note {label} has no :Endpoint: line")
                paragraph = "\n".join(body[1:] if endpoint else body).strip()
                if not paragraph:
                    raise Unreadable(path, start, f"note {label} is empty")
                if label in notes:
                    raise Unreadable(path, start, f"note {label} is given twice")
                notes[label] = {"endpoint": endpoint.group(1) if endpoint else None, "text": paragraph}
            label, body, start = match.group(1), [], number
        elif label is None:
            if line.strip() and not line.startswith(".."):
                raise Unreadable(path, number, "text before the first note")
        else:
            body.append(line)
    return notes


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return Path(path).name if relative.startswith("..") else relative


def write_rst(run, folder, studies, notes, notes_path):
    title = f"Run {run}: worst paths by group"
    source = f".. Generated by scripts/path_excerpts.py for run {run} from {shown_path(folder)}"
    if notes_path:
        source += f", with the notes of {shown_path(notes_path)}"
    out = [source + ".", "", "=" * len(title), title, "=" * len(title), ""]
    out.append(
        "Each section below gives the worst path of every group, with setup at the slow corner "
        "(slow_1p08V_125C) and hold at the fast corner (fast_1p32V_m40C), in both modes. "
        "setup.rpt and hold.rpt hold the five worst paths of each path group in full, and sta.tsv the "
        "worst path to every endpoint with its startpoint and slack. An excerpt is cut from the report "
        "where the group's worst path is among its paths. Otherwise it comes from sta.tsv, which gives "
        "no stages and lists clock latencies before derating.")
    out.append("")
    out.append(
        "A path is placed in a group by its ends. A path that a set_max_delay of the effective SDC "
        "covers counts in that bound, whatever its ends. sta.tsv lists no clock for a macro or a clock "
        "gate, so these take the clock at the other end of the path. Because sta.tsv keeps one path an "
        "endpoint, a group that is set by its startpoint (memory read, input port) can miss a path to "
        "an endpoint that has a worse path from elsewhere.")
    out.append("")

    order = []
    for mode, _ in MODES:
        for titles in (studies[(mode, "setup")]["titles"], studies[(mode, "hold")]["titles"]):
            for key, text in titles:
                if key not in [entry[0] for entry in order]:
                    order.append((key, text))
    present = [(key, text) for key, text in order
               if any(key in study_["results"] for study_ in studies.values())]

    out.append("Table 1 gives the worst slack of each group in nanoseconds. A dash marks a group with "
               "no path in that mode and check.")
    out.append("")
    header = ["Group", "Func setup", "Func hold", "Shift setup", "Shift hold"]
    cells = []
    for key, text in present:
        line = [text]
        for mode, _ in MODES:
            for check in ("setup", "hold"):
                result = studies[(mode, check)]["results"].get(key)
                line.append(f"{result['row']['slack']:.3f}" if result else "-")
        cells.append(line)
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    out += [".. table:: Table 1. Worst slack by group (ns)", "", rule,
            "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        out.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    out += [rule, ""]
    if "summary" in notes:
        out += [notes["summary"]["text"], ""]

    used = {"summary"} if "summary" in notes else set()
    section = 0
    for mode, mode_title in MODES:
        for check in ("setup", "hold"):
            study_ = studies[(mode, check)]
            section += 1
            heading = f"{section} {mode_title}, {check} at {study_['corner']}"
            out += [heading, "=" * len(heading), ""]
            subsection = 0
            for key, text in study_["titles"]:
                result = study_["results"].get(key)
                bound = next((item for item in study_["sdc"].bounds if item["key"] == key), None)
                if result is None and key == "unbound-crossing":
                    continue
                subsection += 1
                label = f"{mode}-{check}-{key}"
                heading = f"{section}.{subsection} {text}"
                out += [f".. _{label}:", "", heading, "-" * len(heading), ""]
                if result is None:
                    reason = "The report holds no path of this group."
                    if check == "hold" and bound is not None and false_hold(study_["sdc"], bound):
                        reason = "The report holds no path of this group, as the SDC sets hold false on it."
                    out += [reason, ""]
                    if label in notes:
                        raise Unreadable(notes_path, None, f"note {label} is for a group without a path")
                    continue
                if result["near"] > 1:
                    near = f"{result['near']:,} of them, this one included, lie within {NEAR_WORST:g} ns of it."
                else:
                    near = f"No other lies within {NEAR_WORST:g} ns of it."
                out.append(f"Worst of {result['count']:,} endpoints. {near}")
                out += ["", ".. code-block:: text", ""] + code_block(result["lines"]) + [""]
                if notes_path:
                    note = notes.get(label)
                    if note is None:
                        raise Unreadable(notes_path, None, f"no note for {label}")
                    if note["endpoint"] != result["row"]["end"]:
                        raise Unreadable(notes_path, None, f"note {label} is for {note['endpoint']}, "
                                                           f"but the worst path now ends at "
                                                           f"{result['row']['end']}")
                    out += [note["text"], ""]
                    used.add(label)
    unused = set(notes) - used
    if unused:
        raise Unreadable(notes_path, None, f"notes for no excerpt: {', '.join(sorted(unused))}")
    while out[-1] == "":
        out.pop()
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="sign-off output folder, with timing/<mode>/<corner>/")
    parser.add_argument("run", help="run name, such as r11")
    parser.add_argument("--notes", help="hand-written notes (default runs/<run>_paths_notes.rst if it exists)")
    parser.add_argument("--no-notes", action="store_true", help="leave the notes out")
    parser.add_argument("--out", help="output file (default runs/<run>_paths.rst)")
    args = parser.parse_args()

    folder = Path(args.signoff_out)
    out_path = Path(args.out or f"runs/{args.run}_paths.rst")
    notes_path = args.notes
    if args.no_notes:
        notes_path = None
    elif notes_path is None and Path(f"runs/{args.run}_paths_notes.rst").is_file():
        notes_path = f"runs/{args.run}_paths_notes.rst"
    try:
        notes = read_notes(notes_path) if notes_path else {}
        studies = {}
        for mode, _ in MODES:
            for check in CHECKS:
                studies[(mode, check[0])] = study(folder, mode, check)
        text = write_rst(args.run, folder, studies, notes, notes_path)
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    out_path.parent.mkdir(parents=True, exist_ok=True)
    temporary = out_path.with_suffix(".tmp")
    temporary.write_text(text)
    os.replace(temporary, out_path)
    for (mode, check), study_ in studies.items():
        for key, result in study_["results"].items():
            source = "report" if result["from_report"] else "sta.tsv"
            print(f"{mode:5s} {check:5s} {key:40s} {result['row']['slack']:9.4f}  {source}")
    print(f"wrote {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
