#!/usr/bin/env python3
"""Port timing of the hand-off models at the top against flat timing of the routed block."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_lef  # noqa: E402

# Tolerance of a port figure, in ps
# A figure is a setup or hold slack at an input, or the latest or earliest
# arrival over all paths to an output, whichever path has the worst slack
# there. Each figure is timed flat twice: by the timer that wrote the models
# (the router's) and by OpenSTA, which an integrator may use instead. The
# model may differ from flat timing by its table interpolation, computed for
# each figure below from the model's own tables at the top's slews and
# loads, plus these terms:
#
# - Against the writer's flat timing, both sides: 2 ps. The model lumps each
#   port's first net into a pin capacitance, where flat timing reduces the
#   whole RC net to an effective capacitance. Two such reductions of the same
#   short nets (OpenSTA's dmp_ceff_elmore and arnoldi) give AHB input slacks up
#   to 2.0 ps apart at SS. The model's tables are written to 0.01 ps.
# - Against OpenSTA, where the model is looser: the same 2 ps. A model that is
#   more optimistic than an integrator's own timer is a miss.
# - Against OpenSTA, where the model is tighter: 2 ps plus the difference of
#   the two timers' flat figures, taken for each figure in this run, or the
#   joint-input term below where that is larger. The router's timer times two
#   inputs of one gate that carry the same signal as switching together, and
#   OpenSTA one by one, so on such a gate the router finds a shorter early
#   delay (the AO32 gates behind the AHB write data, 33.6 against 51.2 ps at
#   SS). The model follows its writer, and that side is safe for the
#   integrator.
#
# Each mode's models are compared with flat timing in that mode, from the
# mode's hand-off constraints, with the same tolerance. All sessions drive
# the ports ideally. The models were written from ideal sources and carry
# each input's port wire as pin capacitance (12.8 fF on scan_in[7]), so a
# driving cell at the top would see that wire lumped, and the comparison
# would measure the lumping rather than the views.
#
# write_timing_model leaves out three things that the comparison handles
# without tolerance. Its delay arcs carry no derate while its setup and hold
# values carry the block's own, so the top keeps the mode's cell and net
# derate and does not derate the check arcs, as OpenSTA does by default. It
# drops exceptions with -through or -to. No port path has one in func, and
# in shift those name registers at both ends, so the top leaves them out as
# well. It folds the capture clock's early arrival into each setup value,
# counted from the edge at the clock port, so an unclocked start (the func
# resets, bounded by a delay that ignores clock latency) is compared with its
# flat slack moved by that arrival, which the flat session reports. The
# port's wire is part of it (2.1 ps on hclk at SS on the release 1.1
# candidate layout).
#
# When the router writes a model it times each port's fan-out by itself, and
# there it takes the inputs of a gate that carry the port's signal as
# switching together, where its flat timing of the block may not. Since
# release 1.5 wr_ready reaches the FIFO's level and occupied flag through
# gates with two inputs from it, and on one layout its model hold came out
# 4.8 ps tighter than both timers' flat figures at SS (2.5 ps at FF). Written
# with the joint-input timing off, the same model gave wr_ready's hold as
# flat timing does. Each model therefore has such a reference, written in
# the same session, and the check holds it to OpenSTA's flat timing within
# 2 ps plus interpolation on both sides. No value of any table of the model
# may lie on the optimistic side of the reference's by more than the tables'
# rounding.
# Where the model is tighter than flat timing, its allowance grows by exactly
# the amount its figure at the top is tighter than the reference's, if the
# model is the one whose digest its session recorded beside the reference,
# so that a model altered after writing is allowed nothing for it. Against
# OpenSTA that term and the timers' difference account for the same time
# where the writer's flat timing also takes joint inputs (the resets in
# shift, 10.7 ps of setup at SS), so the larger of the two is taken.
BOTH_SIDES_PS = 2.0
REFERENCE_PS = 0.5

# Rounding of the models' tables, in ps
TABLE_PS = 0.01

# Agreement of an input's hold slack with an ideal driver, in ps, between the
# model's own tables and the top's timing of the same model. Both read the
# same table values, written to 0.01 ps.
AGREEMENT_PS = 0.05

CHECKS = {"input": ("setup", "hold"), "output": ("late", "early")}

# Model arcs behind each figure
# In shift the resets pass the synchronizer bypass straight to two outputs,
# so an output figure may come from a combinational arc.
ARC_TYPES = {"setup": ("setup_rising",), "hold": ("hold_rising",),
             "late": ("rising_edge", "combinational"), "early": ("rising_edge", "combinational")}


def fail(message):
    print(f"handoff timing: FAIL {message}")
    sys.exit(1)


def read_ports(netlist, design):
    """Ports of the block's module in the netlist, in order, with widths."""
    text = open(netlist).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(design), text, re.S | re.M)
    if not match:
        fail(f"{netlist} has no module {design}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                               match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    order = [name.strip() for name in match.group(1).split(",")]
    if sorted(order) != sorted(name for _, _, name in ports):
        fail(f"{netlist}: the port list of {design} and its declarations differ")
    return ports


def write_top(ports, design, top, instance, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as out:
        out.write(f"module {top} ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  {design} {instance} (\n")
        out.write(",\n".join(f"    .{name}({name})" for name in names))
        out.write("\n  );\nendmodule\n")


def bits(ports):
    """Every bit of the ports: name, direction and bus."""
    result = []
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                result.append((f"{name}[{index}]", direction, name))
        else:
            result.append((name, direction, name))
    return result


def blocks(text, keyword):
    """Name and body of each group KEYWORD("NAME") { ... } in Liberty text."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                fail(f"unbalanced {keyword} group {match.group(1)}")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_model(path, design):
    """Templates, pins and arcs of the timing model."""
    text = open(path).read()
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        template = {}
        for axis in ("1", "2"):
            variable = re.search(r"variable_%s\s*:\s*(\w+)" % axis, body)
            index = re.search(r'index_%s\s*\(\s*"([^"]*)"' % axis, body)
            if variable and index:
                template[variable.group(1)] = (axis, numbers(index.group(1)))
        templates[name] = template
    cells = dict(blocks(text, "cell"))
    if design not in cells:
        fail(f"{path} has no cell {design}")
    pins = {}
    for name, body in blocks(cells[design], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        arcs = []
        for _, timing in blocks(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            tables = []
            for table, template, values in re.findall(
                    r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", timing, re.S):
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                tables.append((table, template, rows))
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else "combinational",
                         "early": "sdf_cond" in timing, "tables": tables})
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    return templates, pins


def optimistic_side(arc_type, early, table):
    """Sign by which a larger table value makes the model more optimistic, 0 where it may not move."""
    if table.endswith("_constraint"):
        return -1
    if table in ("cell_rise", "cell_fall") and arc_type in ("rising_edge", "falling_edge", "combinational"):
        return 1 if early else -1
    return 0


def reference_problems(model, reference):
    """Places where the model lies on the optimistic side of its reference."""
    _, model_pins = model
    _, reference_pins = reference
    problems = []
    if sorted(model_pins) != sorted(reference_pins):
        return [f"pins differ: {sorted(set(model_pins) ^ set(reference_pins))[:10]}"]
    for name, pin in model_pins.items():
        arcs, reference_arcs = pin["arcs"], reference_pins[name]["arcs"]
        shape = [(arc["related"], arc["type"], arc["early"], [(table, template, [len(row) for row in rows])
                                                             for table, template, rows in arc["tables"]])
                 for arc in arcs]
        reference_shape = [(arc["related"], arc["type"], arc["early"],
                            [(table, template, [len(row) for row in rows]) for table, template, rows in arc["tables"]])
                           for arc in reference_arcs]
        if shape != reference_shape:
            problems.append(f"{name}: arcs or tables differ in kind or size")
            continue
        for arc, reference_arc in zip(arcs, reference_arcs):
            for (table, _, rows), (_, _, reference_rows) in zip(arc["tables"], reference_arc["tables"]):
                side = optimistic_side(arc["type"], arc["early"], table)
                moves = [value - reference_value for row, reference_row in zip(rows, reference_rows)
                         for value, reference_value in zip(row, reference_row)]
                worst = max(side * move for move in moves) if side else max(abs(move) for move in moves)
                if worst > TABLE_PS:
                    problems.append(f"{name} {arc['type']} {arc['related']} {table}: "
                                    f"{'optimistic' if side else 'apart'} by up to {worst:.2f} ps")
    return problems


def bracket_error(points, values, x):
    """Bound of the linear interpolation error at x from the curvature nearby."""
    if len(points) < 3:
        return 0.0
    low = min(max([0] + [i for i in range(len(points) - 1) if points[i] <= x]), len(points) - 2)
    curvatures = []
    for first in (low - 1, low):
        if 0 <= first and first + 2 < len(points):
            a, b, c = points[first:first + 3]
            fa, fb, fc = values[first:first + 3]
            curvatures.append(abs(((fc - fb) / (c - b) - (fb - fa) / (b - a)) / (c - a)))
    # Outside the table the same bound grows as the extrapolation does
    return abs((x - points[low]) * (points[low + 1] - x)) * max(curvatures)


def interpolation_error(templates, table, operating):
    """Interpolation error bound of one table at the operating point."""
    _, template_name, rows = table
    template = templates.get(template_name, {})
    axes = {}
    if not template:
        return 0.0
    for variable, (axis, index) in template.items():
        if variable not in operating:
            fail(f"no operating point for {variable} in template {template_name}")
        axes[axis] = (index, operating[variable])
    if "2" not in axes:
        index, x = axes["1"]
        return bracket_error(index, rows[0] if len(rows) == 1 else [row[0] for row in rows], x)
    (index_1, x_1), (index_2, x_2) = axes["1"], axes["2"]
    along_2 = max(bracket_error(index_2, row, x_2) for row in rows)
    along_1 = max(bracket_error(index_1, [row[column] for row in rows], x_1) for column in range(len(index_2)))
    return along_1 + along_2


def interpolate(points, values, x):
    """Linear interpolation in one axis, extrapolated beyond its ends."""
    if len(points) == 1:
        return values[0]
    low = min(max([0] + [i for i in range(len(points) - 1) if points[i] <= x]), len(points) - 2)
    a, b = points[low], points[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - a) / (b - a)


def table_value(templates, table, operating):
    """Value of one table at the operating point."""
    _, template_name, rows = table
    template = templates.get(template_name)
    if not template:
        fail(f"no template {template_name} for a table")
    axes = {}
    for variable, (axis, index) in template.items():
        if variable not in operating:
            fail(f"no operating point for {variable} in template {template_name}")
        axes[axis] = (index, operating[variable](index))
    if "2" not in axes:
        index, x = axes["1"]
        return interpolate(index, rows[0] if len(rows) == 1 else [row[0] for row in rows], x)
    (index_1, x_1), (index_2, x_2) = axes["1"], axes["2"]
    return interpolate(index_1, [interpolate(index_2, row, x_2) for row in rows], x_1)


def read_hold_budgets(path):
    """Clocks, hold uncertainty, hold exceptions and each input's minimum delays in a top's constraints."""
    clocks, uncertainty, budgets = {}, {}, {}
    false_clocks, false_ports = set(), set()
    for command in commands(path):
        match = re.match(r"create_clock -name (\w+) -period (\S+)(?: -waveform \{([^}]*)\})? \[get_ports", command)
        if match:
            period = float(match.group(2))
            waveform = tuple(float(value) for value in match.group(3).split()) if match.group(3) else (0.0, period / 2)
            clocks[match.group(1)] = (period, waveform)
            continue
        match = re.match(r"set_clock_uncertainty -hold (\S+) (?:\[get_clocks \{)?(\w+)(?:\}\])?$", command)
        if match:
            uncertainty[match.group(2)] = float(match.group(1))
            continue
        if command.startswith("set_false_path -hold "):
            match = re.match(r"set_false_path -hold -from \[get_clocks \{(\w+)\}\] -to \[get_clocks \{(\w+)\}\]$", command)
            if match:
                false_clocks.add(match.groups())
            elif re.match(r"set_false_path -hold -from (\[list )?(\[get_ports \{[^}]+\}\] ?)+\]?$", command):
                false_ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
            else:
                fail(f"{path}: a hold exception that the ideal driver check can't follow: {command[:200]}")
            continue
        if command.startswith("set_input_delay") and " -max " not in command:
            match = re.match(r"set_input_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (?:-min )?(?:-add_delay )?"
                             r"\[get_ports \{([^}]+)\}\]$", command)
            if match:
                for port in match.group(3).split():
                    budgets.setdefault(port, []).append((match.group(2), float(match.group(1))))
            elif " -clock " in command:
                fail(f"{path}: an input delay that the ideal driver check can't follow: {command[:200]}")
    return clocks, uncertainty, budgets, false_clocks, false_ports


def ideal_driver_holds(templates, model_pins, constraints, slews):
    """Hold slack of every input with a hold arc, driven ideally at the top.

    The model's hold value is taken at the smallest transition of the input
    and at the top's slew of the clock pin, and set against the input's
    minimum delay at the top, less the capture clock's hold uncertainty.
    Model arcs carry no uncertainty, and the top adds no wire.
    """
    clocks, uncertainty, budgets, false_clocks, false_ports = constraints
    slacks, problems = {}, []
    for name, pin in model_pins.items():
        arcs = [arc for arc in pin["arcs"] if arc["type"] == "hold_rising"]
        others = sorted({arc["type"] for arc in pin["arcs"] if arc["type"].startswith("hold_")} - {"hold_rising"})
        if others:
            problems.append(f"{name}: hold arcs of a kind that the check can't time: {', '.join(others)}")
        if pin["direction"] != "input" or not arcs:
            continue
        if name in false_ports:
            continue
        if name not in budgets:
            problems.append(f"{name}: {len(arcs)} hold arcs and no minimum input delay")
            continue
        for arc in arcs:
            related = arc["related"]
            if related not in clocks or related not in uncertainty:
                problems.append(f"{name}: no clock or hold uncertainty on {related}")
                continue
            if related not in slews:
                problems.append(f"{name}: no slew reported at the top for {related}")
                continue
            operating = {"related_pin_transition": lambda index: slews[related][2],
                         "constrained_pin_transition": min}
            hold = max(table_value(templates, table, operating) for table in arc["tables"]
                       if table[0] in ("rise_constraint", "fall_constraint"))
            for clock, delay in budgets[name]:
                if (clock, related) in false_clocks:
                    continue
                if clock != related and clocks.get(clock) != clocks[related]:
                    problems.append(f"{name}: budget on {clock} and hold arc on {related}, clocks of "
                                    f"another period or waveform")
                    continue
                slack = delay - uncertainty[related] - hold
                if name not in slacks or slack < slacks[name]:
                    slacks[name] = slack
    return slacks, problems


def run_session(tool, threads, script, environment, log, view, mode, corner, label=None):
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    print(f"handoff timing: {label or view} session in {mode} at {corner}, log {log}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    done = re.search(r"^handoff timing: %s %s %s (\d+) inputs (\d+) outputs written" % (view, mode, corner), text, re.M)
    if status != 0 or errors or not done:
        for line in (errors or text.splitlines()[-5:]):
            print(f"handoff timing:   {line}")
        fail(f"{view} session in {mode} at {corner} ended with status {status}, {len(errors)} errors"
             f"{'' if done else ', without its closing line'}")


def read_table(path):
    figures, references, slews = {}, {}, {}
    for line in open(path):
        words = line.split() or [""]
        if words[0] in ("input", "output") and len(words) == 4:
            figures[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[0] == "reference" and len(words) == 4:
            references[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "slew" and len(words) == 6:
            slews[words[1]] = [float(value) for value in words[2:]]
        else:
            fail(f"{path}: unparsed line: {line.strip()}")
    return figures, references, slews


def write_flat_constraints(source, path):
    """A mode's constraints with the ports driven ideally, as the models were written."""
    dropped = 0
    with open(path, "w") as out:
        for line in open(source):
            if line.startswith("set_driving_cell"):
                dropped += 1
                continue
            out.write(line)
    return dropped


def commands(path):
    """Each command of an SDC file on one line, with its continued lines joined."""
    parts = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            parts.append(line[:-1].strip())
            continue
        parts.append(line.strip())
        yield " ".join(parts)
        parts = []
    if parts:
        fail(f"{path}: the last command is continued past the end of the file")


def write_top_constraints(source, top, references, path):
    """A mode's constraints at the top ports, budgets counted from the clock port."""
    shifted = 0
    internal = 0
    with open(path, "w") as out:
        for command in commands(source):
            if command.startswith("set_driving_cell"):
                continue
            if command.startswith("current_design"):
                command = f"current_design {top}"
            elif command.startswith("set_timing_derate") and "get_lib_cells" in command:
                # Drop the macros' derate, no port path passes a macro
                continue
            elif (re.match(r"set_(max_delay|min_delay|false_path|multicycle_path) ", command)
                  and re.search(r" -from ", command) and re.search(r" -to ", command)
                  and not re.search(r"get_ports|get_clocks| -through ", command)):
                # Drop an exception between registers, no port path starts or ends there
                internal += 1
                continue
            match = re.match(r"(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                             r"(-add_delay )?-reference_pin \[get_pins \{[^}]*\}\] (.*)$", command)
            if match:
                name, kind, value, clock, bound, add, ports = match.groups()
                if clock not in references:
                    fail(f"no clock arrival at the reference register of {clock}")
                arrival = references[clock][0 if bound == "min" else 1]
                value = float(value) + (arrival if kind == "input" else -arrival)
                command = f"{name} {value:.4f} -clock [get_clocks {{{clock}}}] -{bound} {add or ''}{ports}"
                shifted += 1
            elif re.search(r"get_pins|get_cells|get_nets|reference_pin", command):
                fail(f"{source}: a constraint names objects inside the block: {command[:200]}")
            out.write(command + "\n")
    return shifted, internal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--design", default="terceira_enc")
    parser.add_argument("--constraints", help="stem of the grade's constraint files, the design's name if not given")
    parser.add_argument("--work", required=True, help="folder for the sessions")
    parser.add_argument("--session", required=True, help="the timing session script")
    parser.add_argument("--mode", action="append", required=True, help="constraint mode of the models")
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=FILE, the platform's libraries of the corner, one a line")
    parser.add_argument("--model", action="append", default=[],
                        help="MODE_CORNER=LIB, a timing model in place of the hand-off one")
    parser.add_argument("--lef", help="abstract in place of the hand-off one")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--writer", required=True, help="the timer that wrote the models")
    parser.add_argument("--writer-lefs", required=True,
                        help="file of the LEFs through which the writer links the netlist, one a line")
    parser.add_argument("--references", required=True,
                        help="folder of the reference models, written with the router's joint-input timing off")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    prefix = os.path.join(args.views, args.design)
    sdc_prefix = os.path.join(args.views, args.constraints or args.design)
    top, instance = f"{args.design}_top", "u_block"
    lef = args.lef or f"{prefix}.lef"

    # Check the inputs
    corners = dict(item.split("=", 1) for item in args.corner)
    replaced = dict(item.split("=", 1) for item in args.model)
    models = {(mode, corner): replaced.pop(f"{mode}_{corner}", f"{prefix}_{mode}_{corner}.lib")
              for mode in args.mode for corner in corners}
    if replaced:
        fail(f"--model names no mode and corner of this run: {', '.join(replaced)}")
    writer_lefs = open(args.writer_lefs).read().split() if os.path.isfile(args.writer_lefs) else []
    missing = [path for path in writer_lefs if not os.path.isfile(path)]
    if not writer_lefs or missing:
        fail(f"{args.writer_lefs} names no LEF or a missing one: {', '.join(missing)}")
    needed = [f"{prefix}.v", f"{prefix}.spef", f"{prefix}.pins", lef, args.tech_lef, args.session,
              args.writer_lefs] + [f"{sdc_prefix}_{mode}.sdc" for mode in args.mode]
    reference_models = {(mode, corner): os.path.join(args.references, f"{args.design}_{mode}_{corner}.lib")
                        for mode in args.mode for corner in corners}
    needed += list(corners.values()) + list(models.values()) + list(reference_models.values())
    missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        fail(f"missing or empty: {', '.join(missing)}")
    for (mode, corner), model in models.items():
        print(f"handoff timing: {mode} {corner} model {model}, reference {reference_models[mode, corner]}")

    # Bring every port of the block out of a top
    ports = read_ports(f"{prefix}.v", args.design)
    top_netlist = os.path.join(args.work, f"{top}.v")
    write_top(ports, args.design, top, instance, top_netlist)
    port_bits = bits(ports)
    print(f"handoff timing: {top} brings out {len(ports)} ports, {len(port_bits)} bits, written to {top_netlist}")

    # Hold the models' and the abstract's pins to the pin order
    expected = {}
    for line in open(f"{prefix}.pins"):
        if line.startswith("#"):
            continue
        name, direction, _, edge = line.split()[:4]
        if edge != "area":
            expected[name] = direction.lower()
    _, lef_pins, _ = read_lef(lef, args.design)
    lef_pins = {name: (pin["direction"] or "").lower() for name, pin in lef_pins.items()
                if pin["use"] not in ("POWER", "GROUND")}
    netlist_pins = {name: direction for name, direction, _ in port_bits}
    failures = 0
    views = {"netlist": netlist_pins, "abstract": lef_pins}
    model_data = {}
    reference_data = {}
    paired = {}
    for (mode, corner), model in models.items():
        model_data[mode, corner] = read_model(model, args.design)
        reference_data[mode, corner] = read_model(reference_models[mode, corner], args.design)

        # Grant the joint-input term only to the model written beside its reference
        digest_file = f"{reference_models[mode, corner]}.sha256"
        recorded = open(digest_file).read().split()[:1] if os.path.isfile(digest_file) else []
        paired[mode, corner] = recorded == [hashlib.sha256(open(model, "rb").read()).hexdigest()]
        if not paired[mode, corner]:
            print(f"handoff timing: {mode} {corner} model is not the one written beside its reference, "
                  f"so it is allowed no joint-input term")
        views[f"{mode} {corner} model"] = {name: pin["direction"] for name, pin in model_data[mode, corner][1].items()
                                           if pin["direction"] in ("input", "output")}
    for label, found in views.items():
        missing = sorted(set(expected) - set(found))
        wrong = sorted(name for name in found if expected.get(name) != found[name])
        print(f"handoff timing: {label} has {len(found)} signal pins, {len(missing)} missing, "
              f"{len(wrong)} extra or of another direction")
        if missing or wrong:
            print(f"handoff timing: FAIL {label} pins: {(missing + wrong)[:10]}")
            failures += 1

    # Hold each model to the optimistic side of its reference nowhere
    for (mode, corner) in models:
        problems = reference_problems(model_data[mode, corner], reference_data[mode, corner])
        print(f"handoff timing: {mode} {corner} model against its reference: {len(problems)} tables on the "
              f"optimistic side or apart by more than {TABLE_PS:g} ps")
        for problem in problems[:20]:
            print(f"handoff timing: FAIL {mode} {corner} model against its reference: {problem}")
        if problems:
            failures += 1

    # Time each mode and corner flat, then at the top
    results = {}
    for mode in args.mode:
        loads = {}
        for line in open(f"{sdc_prefix}_{mode}.sdc"):
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
        flat_sdc = os.path.join(args.work, f"{args.design}_{mode}_ideal.sdc")
        dropped = write_flat_constraints(f"{sdc_prefix}_{mode}.sdc", flat_sdc)
        print(f"handoff timing: {dropped} driving cells left out of {flat_sdc}")
        for corner, library_list in corners.items():
            stem = f"{mode}_{corner}"
            flat_table = os.path.join(args.work, f"flat_{stem}.txt")
            run_session(args.sta, args.threads, args.session, {
                "HANDOFF_VIEW": "flat", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                "HANDOFF_LIBRARIES": library_list, "HANDOFF_NETLIST": f"{prefix}.v", "HANDOFF_TOP": args.design,
                "HANDOFF_SPEF": f"{prefix}.spef", "HANDOFF_SDC": flat_sdc, "HANDOFF_TABLE": flat_table},
                os.path.join(args.work, f"flat_{stem}.log"), "flat", mode, corner)
            flat, references, _ = read_table(flat_table)
            for clock, (early, late) in sorted(references.items()):
                print(f"handoff timing: {mode} {corner} {clock} arrives at the budgets' reference register at "
                      f"{early:.1f} to {late:.1f} ps")

            # Time the same figures flat in the models' writer
            writer_table = os.path.join(args.work, f"writer_{stem}.txt")
            run_session(args.writer, args.threads, args.session, {
                "HANDOFF_VIEW": "flat", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                "HANDOFF_LIBRARIES": library_list, "HANDOFF_LEFS": " ".join(writer_lefs),
                "HANDOFF_NETLIST": f"{prefix}.v", "HANDOFF_TOP": args.design, "HANDOFF_SPEF": f"{prefix}.spef",
                "HANDOFF_SDC": flat_sdc, "HANDOFF_TABLE": writer_table},
                os.path.join(args.work, f"writer_{stem}.log"), "flat", mode, corner, "writer's flat")
            writer, writer_references, _ = read_table(writer_table)
            # Hold both timers to one reference arrival within REFERENCE_PS. On
            # the tree of small leaf buffers the two read the early arrival
            # 0.14 ps apart at SS, from their own slew interpolation.
            for clock, (early, late) in sorted(writer_references.items()):
                if clock not in references or max(abs(early - references[clock][0]),
                                                   abs(late - references[clock][1])) > REFERENCE_PS:
                    fail(f"{mode} {corner} {clock}: the timers put the reference register's clock at "
                         f"{early:.2f} to {late:.2f} and {references.get(clock)} ps")

            top_sdc = os.path.join(args.work, f"{top}_{stem}.sdc")
            shifted, internal = write_top_constraints(flat_sdc, top, references, top_sdc)
            print(f"handoff timing: {shifted} port budgets moved to the clock ports and {internal} exceptions "
                  f"between registers left out in {top_sdc}")
            top_table = os.path.join(args.work, f"top_{stem}.txt")
            run_session(args.openroad, args.threads, args.session, {
                "HANDOFF_VIEW": "top", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                "HANDOFF_LEFS": f"{args.tech_lef} {lef}", "HANDOFF_MODEL": models[mode, corner],
                "HANDOFF_NETLIST": top_netlist, "HANDOFF_TOP": top, "HANDOFF_INSTANCE": instance,
                "HANDOFF_SDC": top_sdc, "HANDOFF_TABLE": top_table},
                os.path.join(args.work, f"top_{stem}.log"), "top", mode, corner)
            at_top, _, slews = read_table(top_table)

            # Time the reference model at the same top
            reference_table = os.path.join(args.work, f"top_reference_{stem}.txt")
            run_session(args.openroad, args.threads, args.session, {
                "HANDOFF_VIEW": "top", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                "HANDOFF_LEFS": f"{args.tech_lef} {lef}", "HANDOFF_MODEL": reference_models[mode, corner],
                "HANDOFF_NETLIST": top_netlist, "HANDOFF_TOP": top, "HANDOFF_INSTANCE": instance,
                "HANDOFF_SDC": top_sdc, "HANDOFF_TABLE": reference_table},
                os.path.join(args.work, f"top_reference_{stem}.log"), "top", mode, corner, "reference's top")
            at_reference, _, _ = read_table(reference_table)
            results[mode, corner] = (flat, writer, at_top, at_reference, slews, loads, top_sdc)

    # Compare figure by figure
    for (mode, corner), (flat, writer, at_top, at_reference, slews, loads, top_sdc) in results.items():
        label = f"{mode} {corner}"
        templates, model_pins = model_data[mode, corner]
        reference_templates, reference_pins = reference_data[mode, corner]
        worst = {}
        misses = []
        compared = 0
        for name, direction, bus in port_bits:
            for check in CHECKS[direction]:
                key = (name, check)
                if key not in flat or key not in writer or key not in at_top or key not in at_reference:
                    absent = [table_name for table_name, table in (("flat", flat), ("writer's flat", writer),
                                                                   ("top", at_top), ("reference's top", at_reference))
                              if key not in table]
                    misses.append(f"{name} {check}: no line in the {', '.join(absent)} report")
                    continue

                # Each figure with an arc behind it must be timed in both views
                arcs = [arc for arc in model_pins.get(name, {"arcs": []})["arcs"]
                        if arc["type"] in ARC_TYPES[check]
                        and (check in ("setup", "hold") or arc["early"] == (check == "early"))]
                timed = [flat[key], writer[key], at_top[key], at_reference[key]]
                if not arcs and all(figure is None for figure in timed):
                    continue
                if not arcs or any(figure is None for figure in timed):
                    misses.append(f"{name} {check}: {len(arcs)} model arcs, flat "
                                  f"{'untimed' if flat[key] is None else 'timed'}, writer's flat "
                                  f"{'untimed' if writer[key] is None else 'timed'}, top "
                                  f"{'untimed' if at_top[key] is None else 'timed'}, reference's top "
                                  f"{'untimed' if at_reference[key] is None else 'timed'}")
                    continue

                # Interpolation error of the arcs behind the figure
                unreported = [pin for pin in [name] + [arc["related"] for arc in arcs] if pin not in slews]
                if unreported:
                    misses.append(f"{name} {check}: no slew reported at the top for {', '.join(unreported)}")
                    continue
                error = 0.0
                reference_arcs = [arc for arc in reference_pins[name]["arcs"]
                                  if arc["type"] in ARC_TYPES[check]
                                  and (check in ("setup", "hold") or arc["early"] == (check == "early"))]
                for arc_list, pins, arc_templates in ((arcs, model_pins, templates),
                                                      (reference_arcs, reference_pins, reference_templates)):
                    for arc in arc_list:
                        related_slew = max(slews[arc["related"]])
                        operating = {"related_pin_transition": related_slew, "input_net_transition": related_slew,
                                     "constrained_pin_transition": max(slews[name]),
                                     "total_output_net_capacitance": loads.get(name, 0.0) + pins[name]["capacitance"]}
                        for table in arc["tables"]:
                            if table[0].endswith("transition"):
                                continue
                            error = max(error, interpolation_error(arc_templates, table, operating))

                # Signed so that a positive difference is the model looser than flat
                sign = -1.0 if check == "late" else 1.0
                timers = sign * (writer[key] - flat[key])
                looser = BOTH_SIDES_PS + error
                compared += 1

                # Hold the reference to OpenSTA's flat timing, which also times
                # a gate's inputs one by one
                reference_difference = sign * (at_reference[key] - flat[key])
                if abs(reference_difference) > looser:
                    misses.append(f"{name} {check}: flat {flat[key]:.2f}, reference's top {at_reference[key]:.2f}, "
                                  f"reference {'looser' if reference_difference > 0 else 'tighter'} by "
                                  f"{abs(reference_difference):.2f} ps (allowed {looser:.2f})")

                # Hold the model to both timers, tighter by its joint inputs
                joint = sign * (at_reference[key] - at_top[key])
                if joint < -AGREEMENT_PS:
                    misses.append(f"{name} {check}: reference's top {at_reference[key]:.2f}, top {at_top[key]:.2f}, "
                                  f"model looser than its reference by {-joint:.2f} ps")
                difference = sign * (at_top[key] - flat[key])
                own = sign * (at_top[key] - writer[key])
                joint_term = max(0.0, joint) if paired[mode, corner] else 0.0
                own_tighter = BOTH_SIDES_PS + error + joint_term
                tighter = BOTH_SIDES_PS + error + max(0.0, -timers, joint_term)
                if own > looser or own < -own_tighter:
                    misses.append(f"{name} {check}: writer's flat {writer[key]:.2f}, top {at_top[key]:.2f}, "
                                  f"model {'looser' if own > 0 else 'tighter'} by {abs(own):.2f} ps "
                                  f"(allowed {looser if own > 0 else own_tighter:.2f})")
                if difference > looser or difference < -tighter:
                    misses.append(f"{name} {check}: flat {flat[key]:.2f}, top {at_top[key]:.2f}, "
                                  f"model {'looser' if difference > 0 else 'tighter'} by {abs(difference):.2f} ps "
                                  f"(allowed {looser if difference > 0 else tighter:.2f})")
                group = worst.setdefault((bus, check), [0.0, 0.0, 0.0, 0, 0.0, 0.0, 0.0])
                group[0] = max(group[0], difference)
                group[1] = min(group[1], difference)
                group[2] = max(group[2], error)
                group[3] += 1
                group[4] = max(group[4], abs(own))
                group[5] = min(group[5], timers)
                group[6] = max(group[6], joint)

        # Report per port or bus
        print(f"handoff timing: {label}: {compared} figures compared; difference = model minus flat, "
              f"positive where the model is looser (ps)")
        print(f"handoff timing:   {'port':<14} {'figure':<6} {'bits':>4} {'looser':>7} {'tighter':>8} "
              f"{'timers':>7} {'writer':>7} {'interp':>7} {'joint':>7}")
        for (bus, check), (looser, tighter, error, count, own, timers, joint) in sorted(worst.items()):
            print(f"handoff timing:   {bus:<14} {check:<6} {count:>4} {looser:>7.2f} {abs(tighter):>8.2f} "
                  f"{abs(timers):>7.2f} {own:>7.2f} {error:>7.2f} {joint:>7.2f}")
        for miss in misses:
            print(f"handoff timing: FAIL {label} {miss}")
        if worst:
            looser = max(worst.items(), key=lambda item: item[1][0])
            tighter = min(worst.items(), key=lambda item: item[1][1])
            own = max(worst.items(), key=lambda item: item[1][4])
            print(f"handoff timing: {label} largest: model looser by {looser[1][0]:.2f} ps ({looser[0][0]} "
                  f"{looser[0][1]}), tighter by {abs(tighter[1][1]):.2f} ps ({tighter[0][0]} {tighter[0][1]})")
            print(f"handoff timing: {label} largest against the writer's flat timing: {own[1][4]:.2f} ps "
                  f"({own[0][0]} {own[0][1]})")
        if misses or not compared:
            failures += 1

        # Check that every input holds with an ideal driver
        slacks, problems = ideal_driver_holds(templates, model_pins, read_hold_budgets(top_sdc), slews)
        for name, slack in sorted(slacks.items()):
            top_slack = at_top.get((name, "hold"))
            if top_slack is None or abs(top_slack - slack) > AGREEMENT_PS:
                problems.append(f"{name}: hold slack {slack:.2f} ps from the model's tables and "
                                f"{'none' if top_slack is None else f'{top_slack:.2f} ps'} at the top")
        for (name, check), top_slack in at_top.items():
            if check == "hold" and top_slack is not None and name not in slacks:
                problems.append(f"{name}: hold slack {top_slack:.2f} ps at the top and no hold arc in the model's tables")
        short = sorted((slack, name) for name, slack in slacks.items() if slack < 0)
        for slack, name in short:
            print(f"handoff timing: FAIL {label} {name} misses hold with an ideal driver by {-slack:.2f} ps")
        for problem in problems:
            print(f"handoff timing: FAIL {label} ideal driver check: {problem}")
        if slacks:
            worst_name = min(slacks, key=slacks.get)
            print(f"handoff timing: {label} inputs with an ideal driver: {len(slacks)} hold, worst hold slack "
                  f"{slacks[worst_name]:+.2f} ps ({worst_name}), {len(short)} short")
        else:
            print(f"handoff timing: FAIL {label} ideal driver check: no input with a hold arc")
        if short or problems or not slacks:
            failures += 1

    print(f"handoff timing: tolerance {BOTH_SIDES_PS:g} ps plus interpolation against the writer's flat timing, "
          f"and against OpenSTA's where the model is looser; where it is tighter than OpenSTA's, "
          f"{BOTH_SIDES_PS:g} ps plus interpolation plus the timers' difference on that figure; "
          f"where the model is tighter, plus its own difference from its joint-input reference")
    print(f"handoff timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
