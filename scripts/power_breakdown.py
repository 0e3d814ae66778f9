#!/usr/bin/env python3
"""Power by unit and kind."""

import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

KINDS = ("clock", "sequential", "combinational", "macro", "pad")
KIND_FIGURES = {kind: f"{kind}_power_mw" for kind in KINDS}
PART_FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw",
                "leakage": "leakage_power_mw", "total": "power_mw"}
TOLERANCE = 0.005

ROWS = {
    "clock tree": "Clock tree buffers and inverters",
    "clock gates": "Synthesis clock gates of several units",
    "hold": "Hold buffers",
    "repair": "Repair buffers",
    "scan": "Scan buffers",
    "spare": "Spare cells",
    "shared": "Logic shared by several units",
    "physical": "Fill, decap and tap cells",
}
ROW_ORDER = tuple(ROWS)

# No-dot names that the flow gives its cells
FLOW_NAMES = (
    ("hold", r"hold\d+"),
    ("repair", r"(rebuffer|load_slew|input|output)\d+"),
    ("scan", r"scan_(enable_leaf|enable_trunk|in|out)_buffer_\d+"),
    ("spare", r"spare_\d+_\w+"),
    ("logic", r"_\d+_|remap\d+"),
)


def fail(message):
    print(f"power breakdown: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


# Read the Liberty cells that the power run loaded
LIBERTY_ITEM = re.compile(
    r"^\s*(?:(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|(direction|clock|is_macro_cell|is_pad|clock_gating_integrated_cell|function)\s*:\s*\"?([^\";]*)\"?\s*;"
    r"|(memory|ff|latch|statetable)\s*\()",
    re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need(path), "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, key, value, block = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clock_pins": set(), "macro": False,
                                               "pad": False, "state": False, "gate": False,
                                               "function": {}})
                pin = None
            elif cell is None:
                continue
            elif group:
                pin = name
            elif block:
                cell["macro"] |= block == "memory"
                cell["state"] |= block in ("ff", "latch", "statetable")
            elif key == "direction" and pin:
                cell["pins"][pin] = value.strip()
            elif key == "clock" and pin and value.strip() == "true":
                cell["clock_pins"].add(pin)
            elif key == "function" and pin:
                cell["function"][pin] = value.strip()
            elif key == "is_macro_cell":
                cell["macro"] |= value.strip() == "true"
            elif key == "is_pad":
                cell["pad"] |= value.strip() == "true"
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
    return cells


def liberty_paths(power_tcl):
    text = open(need(power_tcl)).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail(f"no Liberty list in {power_tcl}")
    return re.findall(r"\"([^\"]+)\"", match.group(1))


# Read the flat netlist
def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(need(path)).read()
    body = re.search(r"module\s+\S+\s*\(.*?\);(.*)endmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    ports = {}
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bus:
                high, low = sorted(int(bound) for bound in bus.groups())[::-1]
                for index in range(low, high + 1):
                    ports[f"{plain(words[-1])}[{index}]"] = words[0]
            else:
                ports[plain(words[-1])] = words[0]
            continue
        if words[0] == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return ports, instances


# Read sign-off's power run
def read_table(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1000.0 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("[WARNING") or words[0].startswith("[INFO"):
                continue
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("clock", "sequential"):
                groups.setdefault(words[2], set()).add(words[1])
            elif words[0] == "CLOCK" and len(words) == 4:
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}")
    if not finished:
        fail(f"{path}: the clock run did not finish")
    return groups


def check_log(path):
    text = open(need(path)).read()
    if "SCRIPT FINISHED" not in text or re.search(r"^Error", text, re.M):
        fail(f"{path}: the power run did not finish cleanly")


def read_figures(path):
    report = json.load(open(need(path)))
    try:
        check = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (KeyError, TypeError):
        fail(f"{path}: no power check")
    missing = [name for name in list(KIND_FIGURES.values()) + list(PART_FIGURES.values())
               if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    return figures, (texts[0] if texts else ""), check.get("status")


def read_macro_power(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    stated = limits.get("power", {}).get("macro_mw", {})
    if not stated:
        fail(f"{path}: no [power.macro_mw] table")
    return stated


class Design:
    """Kinds, rows and the connections of one run's instances."""

    def __init__(self, run, netlist, macro_power):
        power = os.path.join(run, "power")
        print(f"power breakdown: reading {run}")
        self.run = run
        self.table = read_table(os.path.join(power, "instances.tsv"))
        check_log(os.path.join(power, "power.log"))
        groups = read_groups(os.path.join(power, "clocks.log"))
        self.figures, self.total_text, status = read_figures(os.path.join(run, "report.json"))
        if status != "pass":
            print(f"power breakdown: note, the run's power check is {status}")
        self.cells = read_liberty(liberty_paths(os.path.join(power, "power.tcl")))
        print(f"power breakdown: {len(self.table)} instances, {len(self.cells)} Liberty cells")
        self.ports, self.instances = read_netlist(need(netlist))
        print(f"power breakdown: {len(self.instances)} instances in {netlist}")

        # Fill, decap and tap cells have no Liberty cell, power or netlist entry
        self.physical = set()
        for name, (cell, values) in self.table.items():
            if cell in self.cells:
                continue
            if any(values) or name in self.instances:
                fail(f"{name}: no Liberty cell {cell}")
            self.physical.add(name)
        extra = set(self.instances) - set(self.table)
        absent = set(self.table) - set(self.instances) - self.physical
        if extra or absent:
            fail(f"netlist and power table differ: {len(absent)} not in the netlist "
                 f"(first {sorted(absent)[:3]}), {len(extra)} not in the table (first {sorted(extra)[:3]})")

        # Kinds, in OpenSTA's order
        self.kind = {}
        self.stated = {}
        for name, (cell, values) in self.table.items():
            if name in self.physical:
                continue
            if self.instances[name][0] != cell:
                fail(f"{name} is {cell} in the table and {self.instances[name][0]} in the netlist")
            library = self.cells[cell]
            group = groups.get(name, set())
            if library["macro"]:
                self.kind[name] = "macro"
                self.stated[name] = float(macro_power.get(cell, 0.0))
            elif library["pad"]:
                self.kind[name] = "pad"
            elif "clock" in group:
                self.kind[name] = "clock"
            elif "sequential" in group:
                self.kind[name] = "sequential"
            else:
                self.kind[name] = "combinational"
        unknown = set(groups) - set(self.kind)
        if unknown:
            fail(f"clocks.log names {len(unknown)} instances not in the table (first {sorted(unknown)[:3]})")

        self.connect()
        self.assign_rows()

    # Drivers and loads of each net
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]
            outputs, inputs = [], []
            for pin, net in pins.items():
                direction = library["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"{name}: pin {pin} is not in Liberty cell {cell}")
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    outputs.append(net)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                    inputs.append((pin, net))
                else:
                    fail(f"{name}: pin {pin} of {cell} is {direction}")
            self.outputs[name] = outputs
            self.inputs[name] = inputs

    def is_clock_buffer(self, name):
        cell = self.cells[self.instances[name][0]]
        function = [value for pin, value in cell["function"].items() if cell["pins"].get(pin) == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        return (self.kind[name] == "clock" and not cell["gate"] and len(inputs) == 1
                and len(function) == 1 and function[0].replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})"))

    def is_gate(self, name):
        return self.cells[self.instances[name][0]]["gate"]

    # Rows by name, kind and netlist
    def assign_rows(self):
        self.row = {}
        logic = []
        gates = []
        unclassified = []
        for name in self.table:
            if name in self.physical:
                self.row[name] = "physical"
                continue
            if "." in name:
                self.row[name] = name.split(".", 1)[0]
                continue
            flow = next((row for row, pattern in FLOW_NAMES if re.fullmatch(pattern, name)), None)
            if flow == "spare":
                self.row[name] = "spare"
            elif self.kind[name] == "clock" and self.is_gate(name):
                gates.append(name)
            elif self.kind[name] == "clock" and self.is_clock_buffer(name):
                self.row[name] = "clock tree"
            elif self.kind[name] == "clock":
                unclassified.append(name)
            elif flow == "logic" and self.kind[name] == "combinational":
                logic.append(name)
            elif flow in ("hold", "repair", "scan") and self.kind[name] == "combinational":
                self.row[name] = flow
            else:
                unclassified.append(name)
        if unclassified:
            fail(f"{len(unclassified)} instances fit no row: "
                 + ", ".join(f"{name} ({self.instances[name][0]})" for name in sorted(unclassified)[:8]))
        self.units = sorted({row for row in self.row.values() if row not in ROWS})

        # Synthesis clock gates by the registers that they clock
        self.gate_sinks = {name: self.clock_sinks(name) for name in gates}
        for name in gates:
            units = {self.row.get(sink) for sink in self.gate_sinks[name]}
            self.row[name] = units.pop() if len(units) == 1 and None not in units else "clock gates"

        # Unnamed logic by the registers around it
        self.logic_rule = collections.Counter()
        forward, backward = self.cones()
        for name in logic:
            for rule, mask in (("forward", forward[name]), ("backward", backward[name])):
                labels = self.labels(mask)
                if len(labels) == 1 and labels[0] in self.units:
                    self.row[name] = labels[0]
                    self.logic_rule[rule] += 1
                    break
            else:
                self.row[name] = "shared"
                self.logic_rule["shared"] += 1

    # Register, macro and gate clock pins below a clock pin
    def clock_sinks(self, name):
        sinks = []
        stack = list(self.outputs[name])
        while stack:
            net = stack.pop()
            for load, pin in self.loads.get(net, ()):
                clock_pin = load != "port" and pin in self.cells[self.instances[load][0]]["clock_pins"]
                if load != "port" and (self.is_clock_buffer(load) or (clock_pin and self.is_gate(load))):
                    stack.extend(self.outputs[load])
                elif clock_pin:
                    sinks.append(load)
                else:
                    # Any other load keeps the gate out of the units
                    sinks.append(None)
        return sinks

    def label_mask(self, label):
        if label not in self.bits:
            self.bits[label] = 1 << len(self.bits)
        return self.bits[label]

    def labels(self, mask):
        return [label for label, bit in self.bits.items() if mask & bit]

    # Unit masks of the forward and backward cones of combinational cells
    def cones(self):
        self.bits = {}
        combinational = [name for name in self.table if self.kind.get(name) == "combinational"]
        is_logic = set(combinational)
        port_bit = self.label_mask("port")

        # Leave out spare registers, since those that a change puts to use carry no unit name
        def end_mask(name):
            row = self.row.get(name, "unassigned")
            return 0 if row == "spare" else self.label_mask(row)

        # Order the combinational cells from inputs to outputs
        fanin = {name: 0 for name in combinational}
        for name in combinational:
            for pin, net in self.inputs[name]:
                source = self.driver.get(net, (None,))[0]
                if source in is_logic:
                    fanin[name] += 1
        order = [name for name, count in fanin.items() if count == 0]
        for name in order:
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, ()):
                    if load in is_logic:
                        fanin[load] -= 1
                        if fanin[load] == 0:
                            order.append(load)
        if len(order) != len(combinational):
            fail(f"{len(combinational) - len(order)} combinational cells lie on loops")

        backward = {}
        for name in order:
            mask = 0
            for pin, net in self.inputs[name]:
                source = self.driver.get(net, (None,))[0]
                if source == "port":
                    mask |= port_bit
                elif source in is_logic:
                    mask |= backward[source]
                elif source is not None:
                    mask |= end_mask(source)
            backward[name] = mask

        forward = {}
        for name in reversed(order):
            mask = 0
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, ()):
                    if load == "port":
                        mask |= port_bit
                    elif load in is_logic:
                        mask |= forward[load]
                    else:
                        mask |= end_mask(load)
            forward[name] = mask
        return forward, backward

    # Sums by row, kind and both
    def breakdown(self):
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        matrix = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, (cell, values) in self.table.items():
            stated = self.stated.get(name, 0.0)
            parts = [1, values[0], values[1], values[2], stated, values[3] + stated]
            kind = self.kind.get(name)
            for sums in (rows[self.row[name]], kinds[kind] if kind else None):
                for index, value in enumerate(parts if sums is not None else ()):
                    sums[index] += value
            if kind:
                matrix[self.row[name]][kind] += values[3] + stated
            matrix[self.row[name]]["leakage"] += values[2]
        return rows, kinds, matrix

    def check_kinds(self, kinds):
        problems = []
        totals = [sum(sums[index] for sums in kinds.values()) for index in range(6)]
        pairs = [(KIND_FIGURES[kind], kinds[kind][5] if kind in kinds else 0.0) for kind in KINDS]
        pairs += [(PART_FIGURES[part], totals[index]) for index, part in
                  ((1, "internal"), (2, "switching"), (3, "leakage"), (5, "total"))]
        for figure, value in pairs:
            reported = self.figures[figure]
            if abs(value - reported) > TOLERANCE * abs(reported) + 1e-6:
                problems.append(f"{figure} {value:.3f} here, {reported:.3f} in report.json")
            else:
                print(f"power breakdown: {figure} {value:.3f} mW, report.json {reported:.3f} mW")
        if problems:
            fail("kind totals differ from the run's report: " + "; ".join(problems))


def figures_of(design):
    rows, kinds, matrix = design.breakdown()
    design.check_kinds(kinds)
    names = ("cells", "internal", "switching", "leakage", "stated", "total")
    return {
        "run": os.path.abspath(design.run),
        "total_text": design.total_text,
        "units": design.units,
        "rows": {row: dict(zip(names, sums)) for row, sums in rows.items()},
        "kinds": {kind: dict(zip(names, sums)) for kind, sums in kinds.items()},
        "matrix": {row: dict(values) for row, values in matrix.items()},
        "report": {figure: design.figures[figure] for figure in
                   list(KIND_FIGURES.values()) + list(PART_FIGURES.values())},
        "logic_rule": dict(design.logic_rule),
    }


# Tables in reStructuredText
def simple_table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def row_title(row):
    return ROWS.get(row, f"``{row}``")


def ordered_rows(first, others=()):
    present = set(first["rows"])
    for other in others:
        present |= set(other["rows"])
    units = sorted((row for row in present if row not in ROWS),
                   key=lambda row: -first["rows"].get(row, {}).get("total", 0.0))
    return units + [row for row in ROW_ORDER if row in present]


def rule_note(runs, labels=None):
    counts = [f"{figures['logic_rule'].get('forward', 0):,} were placed by their loads, "
              f"{figures['logic_rule'].get('backward', 0):,} by their sources and "
              f"{figures['logic_rule'].get('shared', 0):,} were shared" + (f" in {label}" if labels else "")
              for label, figures in zip(labels or [""], runs)]
    return [
        "Cells whose names carry a unit's instance name (such as ``u_psum.u_hi.u_ram``) count in that",
        "unit. The netlist is flat, so the combinational cells of synthesis (``_N_``) and those that",
        "placement remapped (``remapN``) carry no unit name. Such a cell counts in a unit when every",
        "register, macro and clock gate input that its output reaches through combinational cells belongs",
        "to that unit, or else when every register and macro output that reaches its inputs does. A port",
        "counts as a unit of its own in both cones, and spare registers count in neither. A cell that",
        "neither rule places is logic shared by several units. Of these cells,",
        f"{'; '.join(counts)}.",
        "",
        "A synthesis clock gate (``clockgate$N``) counts in a unit when every load below it, through",
        "clock buffers and gates, is a clock pin of that unit's registers, macros or gates. Clock buffers",
        "and inverters, hold buffers, repair buffers (``rebuffer``, ``load_slew``, ``input``, ``output``),",
        "scan buffers and spare cells keep rows of their own, the spares that a change put to use among",
        "them. A macro's power includes its stated power",
        "(``[power.macro_mw]``), shown in its own column. Kinds follow the power run: macros first, then",
        "every cell with an output on a clock network, then registers, then the rest.",
    ]


def mw(value):
    return f"{value:.3f}"


def single_table(figures, title):
    rows = ordered_rows(figures)
    total = figures["report"]["power_mw"]
    lines = [title, "=" * len(title), ""]
    lines += [f"Sign-off's power check of ``{figures['run']}`` gives",
              f"{figures['total_text']}.",
              "Every figure is in mW. This page is generated, so rebuild it with ``make power-breakdown``",
              "rather than edit it.", ""]
    lines += ["By unit", "-------", ""]
    body = []
    for row in rows:
        sums = figures["rows"][row]
        body.append([row_title(row), f"{sums['cells']:,}", mw(sums["internal"]), mw(sums["switching"]),
                     mw(sums["leakage"]), mw(sums["stated"]), mw(sums["total"]),
                     f"{100.0 * sums['total'] / total:.1f}%"])
    sums = [sum(figures["rows"][row][key] for row in rows) for key in
            ("cells", "internal", "switching", "leakage", "stated", "total")]
    body.append(["Total", f"{sums[0]:,}"] + [mw(value) for value in sums[1:]] + ["100.0%"])
    lines += simple_table(["Unit or row", "Cells", "Internal", "Switching", "Leakage", "Stated",
                           "Total", "Share"], body)
    lines += [""] + rule_note([figures]) + [""]

    lines += ["By kind", "-------", ""]
    body = []
    for kind in KINDS:
        sums = figures["kinds"].get(kind)
        if sums is None and figures["report"][KIND_FIGURES[kind]] == 0.0:
            continue
        sums = sums or {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "stated": 0.0, "total": 0.0}
        reported = figures["report"][KIND_FIGURES[kind]]
        body.append([kind.capitalize(), f"{sums['cells']:,}", mw(sums["internal"]), mw(sums["switching"]),
                     mw(sums["leakage"]), mw(sums["stated"]), mw(sums["total"]), mw(reported),
                     f"{100.0 * sums['total'] / total:.1f}%"])
    leakage = sum(sums["leakage"] for sums in figures["kinds"].values())
    body.append(["Total", f"{sum(sums['cells'] for sums in figures['kinds'].values()):,}",
                 mw(sum(sums["internal"] for sums in figures["kinds"].values())),
                 mw(sum(sums["switching"] for sums in figures["kinds"].values())), mw(leakage),
                 mw(sum(sums["stated"] for sums in figures["kinds"].values())),
                 mw(sum(sums["total"] for sums in figures["kinds"].values())), mw(total), "100.0%"])
    lines += simple_table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Stated", "Total",
                           "report.json", "Share"], body)
    lines += ["", f"Leakage, within the kinds above, is {mw(leakage)} mW ({100.0 * leakage / total:.1f}%).",
              f"The kind totals agree with the run's report within {100 * TOLERANCE:.1f}%, else the script stops.", ""]

    lines += ["By unit and kind", "----------------", ""]
    body = []
    for row in rows:
        values = figures["matrix"][row]
        body.append([row_title(row)] + [mw(values.get(kind, 0.0)) for kind in KINDS[:4]]
                    + [mw(values.get("leakage", 0.0)), mw(sum(values.get(kind, 0.0) for kind in KINDS))])
    lines += simple_table(["Unit or row", "Clock", "Sequential", "Combinational", "Macro",
                           "Leakage", "Total"], body)
    lines += ["", "Leakage is part of each kind's figure as well."]
    return lines


def compare_table(runs, labels, title):
    first = runs[0]
    rows = ordered_rows(first, runs[1:])
    lines = [title, "=" * len(title), ""]
    lines += ["Sign-off's power checks of these runs give:", ""]
    for label, figures in zip(labels, runs):
        lines.append(f"- {label}: ``{figures['run']}``, {figures['total_text']}")
    lines += ["", f"Every figure is in mW. Differences are from {labels[0]}. This page is generated, so",
              "rebuild it with ``make power-breakdown`` rather than edit it.", ""]
    header = ["Unit, row or kind"] + labels + [f"{label} - {labels[0]}" for label in labels[1:]]

    def line(title, values):
        return ([title] + [mw(value) for value in values]
                + [f"{value - values[0]:+.3f}" for value in values[1:]])

    body = [line(row_title(row), [figures["rows"].get(row, {}).get("total", 0.0) for figures in runs])
            for row in rows]
    body.append(line("Total", [figures["report"]["power_mw"] for figures in runs]))
    for kind in KINDS:
        values = [figures["kinds"].get(kind, {}).get("total", 0.0) for figures in runs]
        if any(values):
            body.append(line(f"Kind: {kind}", values))
    body.append(line("Kind: leakage, within the kinds", [sum(sums["leakage"] for sums in figures["kinds"].values())
                                                         for figures in runs]))
    lines += simple_table(header, body)
    lines += [""] + rule_note(runs, labels)
    return lines


def load(run, args, macro_power):
    if run.endswith(".json"):
        with open(need(run)) as handle:
            saved = json.load(handle)
        if len(saved.get("runs", [])) != 1:
            fail(f"{run} holds {len(saved.get('runs', []))} runs, not one")
        print(f"power breakdown: read {run}")
        return saved["runs"][0]
    netlist = args.netlist or os.path.join(run, "layout", "final.v")
    return figures_of(Design(run, netlist, macro_power))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and kind.")
    parser.add_argument("run", nargs="?", help="sign-off output folder of one run")
    parser.add_argument("--compare", nargs="+", metavar="RUN",
                        help="two or more run folders, or single-run JSON files, into one table")
    parser.add_argument("--labels", help="comma-separated column names for --compare")
    parser.add_argument("--netlist", help="netlist of the run (default: RUN/layout/final.v)")
    parser.add_argument("--limits", default="signoff/terceira_enc.limits.toml",
                        help="file with the stated macro power, [power.macro_mw]")
    parser.add_argument("--table", required=True, help="output table in reStructuredText")
    parser.add_argument("--json", help="output figures (default: the table's name with .json)")
    parser.add_argument("--title", default="Power by unit and kind")
    args = parser.parse_args()

    if bool(args.run) == bool(args.compare):
        fail("give one run, or --compare with two or more")
    if args.compare and len(args.compare) < 2:
        fail("--compare needs two or more runs")
    macro_power = read_macro_power(args.limits)
    sources = args.compare or [args.run]
    runs = [load(run, args, macro_power) for run in sources]

    if args.compare:
        labels = args.labels.split(",") if args.labels else [
            os.path.basename(os.path.normpath(run)).removesuffix(".json") for run in sources]
        if len(labels) != len(runs):
            fail(f"{len(labels)} labels for {len(runs)} runs")
        lines = compare_table(runs, labels, args.title)
    else:
        lines = single_table(runs[0], args.title)
    origin = ", ".join(sources)
    text = "\n".join([f".. Generated by scripts/power_breakdown.py from {origin}; do not edit.", ""] + lines) + "\n"

    json_path = args.json or os.path.splitext(args.table)[0] + ".json"
    for path in (args.table, json_path):
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write(text)
    with open(json_path, "w") as handle:
        json.dump({"generator": "scripts/power_breakdown.py", "runs": runs}, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"power breakdown: wrote {args.table} and {json_path}")


if __name__ == "__main__":
    main()
