#!/usr/bin/env python3
"""Taps of change 1 in the release 1.2 netlist."""

import argparse
import gzip
import json
import math
import os
import random
import re
import shutil
import subprocess
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = 5
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")
MACRO_LIBERTY = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
START = "u_core_regs.state == 3'd1 && !u_core_regs.parameter_access"

# Terms of the flag logic in the release 1.2 RTL
# The hs_rdata[2] flop sits behind a clock gate, so its D pin (rdata2) is
# defined as the value that it loads, and 0 while it holds. A sat term is tapped on its own but only its product with the lane's nsign
# tap is used, so it is compared as that product.
TERMS = [
    ("nvalid4", "~u_requant.r4_valid", None),
    ("nbeat4", "~u_requant.r4_beat[28]", None),
    ("stall", "u_requant.stall", None),
]
for lane in range(LANES):
    TERMS.append((f"nsign{lane}", f"~u_requant.g_lane[{lane}].rounded[41]", None))
for lane in range(LANES):
    TERMS.append((f"sat{lane}",
                  f"~u_requant.g_lane[{lane}].shifted[41] & u_requant.g_lane[{lane}].saturate",
                  f"nsign{lane}"))
TERMS += [
    ("nwd2", "~u_core_regs.write_word[2]", None),
    ("w3", "u_core_regs.word == 2'd3", None),
    ("regwr", "u_core_regs.register_write", None),
    ("rst", "u_core_regs.rst_n", None),
    ("startsel", START, None),
    ("rdata2", f"({START}) ? u_core_regs.register_value[2] : "
               "(u_core_regs.state == 3'd3 && u_core_regs.pm_rvalid_ahb) ? "
               "u_core_regs.pm_rdata[{u_core_regs.word, 5'd2}] : 1'b0", None),
]
TERM_NAMES = [name for name, _, _ in TERMS]

# The D pin that a term is wired to, where the ECO re-drives that pin
PREFERRED_LOAD = {"rdata2": ("u_core_regs.hs_rdata[2]$_DFFE_PP_", "D")}


def report(text):
    print(f"eco_taps: {text}", flush=True)


def fail(text):
    print(f"eco_taps: FAIL: {text}", flush=True)
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# Write the RTL top with the terms as outputs

def write_rtl(top_path, terms, out_path):
    text = open(top_path).read()
    ports = "".join(f",\n  output wire        tap_{name}" for name in terms)
    header_end = "  output wire [7:0]  scan_out\n);"
    if header_end not in text:
        fail(f"no scan_out port at the end of the header of {top_path}")
    expressions = dict((name, expression) for name, expression, _ in TERMS)
    assigns = "".join(f"  assign tap_{name} = {expressions[name]};\n" for name in terms)
    text = text.replace(header_end, f"  output wire [7:0]  scan_out{ports}\n);\n\n"
                        f"  // Terms of change 1\n{assigns}", 1)
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as out:
        out.write(text)


# Read the netlist

def parse_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])]
    return [text]


def parse_netlist(path):
    text = open(path, errors="replace").read()
    match = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module in {path}")
    body = match.group(3)
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            name = words[-1].rstrip(";")
            bits = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bits:
                high, low = int(bits.group(1)), int(bits.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = words[0]
            else:
                ports[name] = words[0]
        elif words[0] == "wire":
            continue
        else:
            parts = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not parts:
                fail(f"unparsed netlist statement: {statement[:120]}")
            master, name, connections = parts.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+ |\{[^}]*\}|[^()])*?)\)", connections + " "):
                nets = parse_connection(net)
                nets = [item.strip().lstrip("\\") for item in nets]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for offset, item in enumerate(nets):
                        pins[f"{pin}[{width - 1 - offset}]"] = item
            instances[name] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


# Read cell functions from Liberty

def liberty_paths():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = []
    for name in sorted(os.listdir(lib_dir)):
        if any(name.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_")
               for group in LIBERTY_GROUPS for flavour in FLAVOURS):
            paths.append(os.path.join(lib_dir, name))
    paths += [os.path.join(lib_dir, f"{name}.lib") for name in MACRO_LIBERTY]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing Liberty file {path}")
    return paths


def read_liberty(paths, wanted):
    """Pins of each wanted cell: direction and function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt", errors="replace") as lib:
            for line in lib:
                stripped = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if found and found.group(1) in wanted:
                    cell = found.group(1)
                    cells[cell] = {}
                    cell_depth = depth
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", stripped)
                if cell and found:
                    pin = found.group(2)
                    cells[cell][pin] = {"direction": None, "function": None}
                    pin_depth = depth
                if cell and pin:
                    found = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if found and depth == pin_depth + 1:
                        cells[cell][pin]["direction"] = found.group(1)
                    found = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if found and depth == pin_depth + 1:
                        cells[cell][pin]["function"] = found.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def compile_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    unknown = [name for name in names if name not in pins]
    if unknown:
        return None, names
    return eval(f"lambda {', '.join(names)}: ({expression})"), names


# Random values for registers

def random_words(names, generator):
    """Bit vectors over the patterns for each register bit, drawn a word at a time.

    Half of the patterns of a word are sign- or zero-extended from a random
    width, so that compares, clips and wide ORs see both outcomes.
    """
    words = {}
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, 0)
        words.setdefault(base, {})[index] = name
    values = {}
    for base, bits in sorted(words.items()):
        width = max(bits) + 1
        if width > 63:
            for index, name in bits.items():
                values[name] = generator.getrandbits(PATTERNS)
            continue
        uniform = numpy.frombuffer(generator.randbytes(8 * PATTERNS), dtype=numpy.uint64) & numpy.uint64((1 << width) - 1)
        keep = numpy.array([generator.randrange(width + 1) for _ in range(PATTERNS)], dtype=numpy.uint64)
        fill = numpy.array([generator.getrandbits(1) for _ in range(PATTERNS)], dtype=numpy.uint64)
        extended = uniform & ((numpy.uint64(1) << keep) - numpy.uint64(1))
        high = (numpy.uint64((1 << width) - 1) ^ ((numpy.uint64(1) << keep) - numpy.uint64(1))) * fill
        extended |= high
        pick = numpy.array([generator.getrandbits(1) for _ in range(PATTERNS)], dtype=bool)
        word = numpy.where(pick, extended, uniform)
        for index, name in bits.items():
            column = ((word >> numpy.uint64(index)) & numpy.uint64(1)).astype(numpy.uint8)
            values[name] = int.from_bytes(numpy.packbits(column, bitorder="little").tobytes(), "little")
    return values


# Simulate the netlist from register outputs, inputs and macro outputs

def simulate_netlist(ports, instances, cells, values, generator):
    drivers = {}
    loads = {}
    nets = {}
    free = {}
    evaluators = []
    for name, (master, pins) in instances.items():
        info = cells.get(master, {})
        inputs = {}
        outputs = {}
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = info.get(pin, info.get(base, {})).get("direction")
            if direction == "output":
                outputs[pin] = net
                drivers[net] = (name, pin)
            else:
                inputs[pin] = net
                loads.setdefault(net, []).append((name, pin))
        if FLOP.match(master):
            register = REGISTER_SUFFIX.sub("", name)
            for pin, net in outputs.items():
                value = values.get(register)
                if value is None:
                    value = generator.getrandbits(PATTERNS)
                    free[net] = f"unnamed flop {name}"
                nets[net] = (value ^ MASK) if pin == "QN" else value
        elif master.startswith(MACRO_LIBERTY) or CLOCK_GATE.match(master):
            for pin, net in outputs.items():
                value = values.get(f"{name}/{pin}")
                if value is None:
                    value = generator.getrandbits(PATTERNS)
                    free[net] = f"{name}/{pin}"
                nets[net] = value
        else:
            for pin, net in outputs.items():
                function = info.get(pin, {}).get("function")
                if function is None:
                    fail(f"no function for {master}/{pin}")
                if function in ("0", "1"):
                    nets[net] = MASK if function == "1" else 0
                    continue
                evaluate, names = compile_function(function, inputs)
                if evaluate is None:
                    fail(f"{master}/{pin} reads pins {names} that {name} does not connect")
                evaluators.append((net, evaluate, [inputs[item] for item in names]))
    for port, direction in ports.items():
        if direction == "input":
            nets[port] = values.get(port, generator.getrandbits(PATTERNS))

    # Evaluate in order of the inputs' arrival
    waiting = {}
    ready = []
    for index, (net, evaluate, sources) in enumerate(evaluators):
        pending = [source for source in sources if source not in nets]
        for source in set(pending):
            waiting.setdefault(source, []).append(index)
        evaluators[index] = [net, evaluate, sources, len(set(pending))]
        if not pending:
            ready.append(index)
    undriven = set()
    for index, entry in enumerate(evaluators):
        for source in entry[2]:
            if source not in nets and source not in drivers:
                undriven.add(source)
    for net in undriven:
        nets[net] = generator.getrandbits(PATTERNS)
        free[net] = "undriven"
        for index in waiting.pop(net, []):
            evaluators[index][3] -= 1
            if evaluators[index][3] == 0:
                ready.append(index)
    done = 0
    while ready:
        index = ready.pop()
        net, evaluate, sources, _ = evaluators[index]
        nets[net] = evaluate(*[nets[source] for source in sources]) & MASK
        done += 1
        for waiter in waiting.pop(net, []):
            evaluators[waiter][3] -= 1
            if evaluators[waiter][3] == 0:
                ready.append(waiter)
    if done != len(evaluators):
        fail(f"{len(evaluators) - done} gates are on a loop or never reached")
    return nets, drivers, loads, free


# Simulate the RTL terms in the open synthesizer

def term_cones(rtl_files, include, top_copy, work):
    yosys = shutil.which("yosys")
    if not yosys:
        fail("yosys not found")
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    boxes = [os.path.join(lib_dir, f"{name}.lib") for name in MACRO_LIBERTY]
    boxes.append(os.path.join(lib_dir, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"))
    before = os.path.join(work, "terms_boxes.json")
    after = os.path.join(work, "terms.json")
    sources = [path for path in rtl_files if os.path.basename(path) != "terceira_enc.v"] + [top_copy]
    script = "; ".join([
        f"read_liberty -lib {' '.join(boxes)}",
        f"read_slang --top terceira_enc -G LANES={LANES} -I {include} {' '.join(sources)}",
        "proc", "flatten", "memory -nomap", "opt_clean",
        f"write_json {before}",
        "cutpoint t:$dff t:$mem_v2 t:fake* t:ICG*",
        "select -set cone o:tap_* %ci*", "delete @cone %n",
        "techmap", "opt_clean", f"write_json {after}",
    ])
    log = os.path.join(work, "terms.log")
    with open(log, "w") as out:
        result = subprocess.run([yosys, "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        print("\n".join(open(log).read().splitlines()[-10:]))
        fail(f"the RTL terms did not elaborate (log {log})")
    return before, after


def bit_names(module):
    """Every name of each bit, public names first."""
    names = {}
    for name, entry in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0])):
        offset = entry.get("offset", 0)
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                label = name if width == 1 and offset == 0 else f"{name}[{index + offset}]"
                names.setdefault(bit, []).append(label)
    return names


def pick_name(labels, known):
    for label in labels:
        if label in known:
            return label
    return labels[0] if labels else None


def simulate_terms(before_path, after_path, values, generator):
    before = json.load(open(before_path))["modules"]["terceira_enc"]
    module = json.load(open(after_path))["modules"]["terceira_enc"]

    # Name macro outputs by their pins, as the netlist does
    box_pins = {}
    names_before = bit_names(before)
    for name, cell in before["cells"].items():
        if cell["type"].startswith(MACRO_LIBERTY):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        for label in names_before.get(bit, []):
                            box_pins[label] = f"{name}/{pin}[{index}]"
    names = bit_names(module)
    bits = {"0": 0, "1": MASK, "x": 0, "z": 0}
    unmatched = []
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            bits[bit] = values[label] if label in values else generator.getrandbits(PATTERNS)
    gates = []
    read = set()
    for cell in module["cells"].values():
        for pin, connected in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                read.update(bit for bit in connected if isinstance(bit, int))
    for entry in module["ports"].values():
        if entry["direction"] == "output":
            read.update(bit for bit in entry["bits"] if isinstance(bit, int))
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$anyseq":
            for bit in cell["connections"]["Y"]:
                labels = [box_pins.get(label, label) for label in names.get(bit, [f"bit{bit}"])]
                register = pick_name(labels, values)
                value = values.get(register)
                if value is None:
                    value = generator.getrandbits(PATTERNS)
                    if bit in read:
                        unmatched.append(register)
                bits[bit] = value
        else:
            gates.append(cell)

    def value_of(bit):
        return bits[bit]

    operations = {
        "$_NOT_": lambda a: a ^ MASK,
        "$_BUF_": lambda a: a,
        "$_AND_": lambda a, b: a & b,
        "$_OR_": lambda a, b: a | b,
        "$_XOR_": lambda a, b: a ^ b,
        "$_NAND_": lambda a, b: (a & b) ^ MASK,
        "$_NOR_": lambda a, b: (a | b) ^ MASK,
        "$_XNOR_": lambda a, b: a ^ b ^ MASK,
        "$_ANDNOT_": lambda a, b: a & (b ^ MASK),
        "$_ORNOT_": lambda a, b: a | (b ^ MASK),
        "$_MUX_": lambda a, b, s: (a & (s ^ MASK)) | (b & s),
    }
    remaining = gates
    while remaining:
        later = []
        for cell in remaining:
            kind = cell["type"]
            if kind not in operations:
                fail(f"unexpected cell {kind} in the terms' cones")
            connections = cell["connections"]
            order = ["A", "B", "S"] if kind == "$_MUX_" else [pin for pin in ("A", "B") if pin in connections]
            sources = [connections[pin][0] for pin in order]
            if all(source in bits for source in sources):
                bits[connections["Y"][0]] = operations[kind](*[value_of(source) for source in sources])
            else:
                later.append(cell)
        if len(later) == len(remaining):
            fail("the terms' cones hold a loop")
        remaining = later
    terms = {}
    for name, entry in module["netnames"].items():
        if name.startswith("tap_"):
            terms[name[4:]] = bits[entry["bits"][0]]
    return terms, unmatched


# Place drivers from the DEF

def placements(def_path):
    places = {}
    inside = False
    with open(def_path, errors="replace") as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
                if found:
                    places[found.group(1).replace("\\", "")] = (int(found.group(2)) / 1000.0,
                                                                int(found.group(3)) / 1000.0)
    if not places:
        fail(f"no placed components in {def_path}")
    return places


# Read the highest metal of each routed net from the DEF
# A tapped net is routed again, so one with wires above the change's top
# layer cannot be tapped without touching the held layers.

def routed_levels(def_path):
    levels = {}
    inside = False
    name = None
    with open(def_path, errors="replace") as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    levels[name] = 0
                for metal in re.findall(r"(?:ROUTED|NEW) M(\d+)", line):
                    levels[name] = max(levels[name], int(metal))
    if not levels:
        fail(f"no routed nets in {def_path}")
    return levels


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    points = [point for point in points if point]
    if not points:
        return None
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (xs[len(xs) // 2], ys[len(ys) // 2])


def find(args):
    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)
    generator = random.Random(args.seed)

    report(f"reading {args.netlist}")
    ports, instances = parse_netlist(args.netlist)
    masters = set(master for master, _ in instances.values())
    cells = read_liberty(liberty_paths(), masters)
    report(f"{len(instances)} instances of {len(masters)} cells")

    # Draw register values once, shared by both sides
    registers = [REGISTER_SUFFIX.sub("", name) for name, (master, _) in instances.items() if FLOP.match(master)]
    macro_pins = [f"{name}/{pin}" for name, (master, pins) in instances.items()
                  if master.startswith(MACRO_LIBERTY) for pin in pins]
    values = random_words(registers + macro_pins, generator)
    for port, direction in ports.items():
        if direction == "input":
            values[port] = generator.getrandbits(PATTERNS)
    report(f"{len(registers)} registers, {PATTERNS} random patterns")

    top_copy = os.path.join(work, "terms_rtl", "terceira_enc.v")
    write_rtl(os.path.join(args.rtl_dir, "terceira_enc.v"), TERM_NAMES, top_copy)
    before, after = term_cones(args.rtl, args.rtl_dir, top_copy, work)
    terms, unmatched = simulate_terms(before, after, values, generator)
    if unmatched:
        report(f"{len(unmatched)} free bits of the RTL have no netlist partner: {', '.join(unmatched[:6])}")
    missing = [name for name in TERM_NAMES if name not in terms]
    if missing:
        fail(f"terms missing from the RTL copy: {', '.join(missing)}")

    nets, drivers, loads, free = simulate_netlist(ports, instances, cells, values, generator)
    report(f"{len(nets)} nets simulated, {len(free)} of them free")
    places = placements(args.def_path)
    levels = routed_levels(args.def_path)
    top_level = int(args.top_layer.lstrip("M"))
    high = set(net for net, level in levels.items() if level > top_level)
    report(f"{len(high)} nets have wires above {args.top_layer} and are not tapped")

    # Collect candidates of each term
    by_value = {}
    for net, value in nets.items():
        if net in drivers and net.replace("\\", "") not in high:
            by_value.setdefault(value, []).append(net)
    candidates = {}
    complements = {}
    for name, _, mask_term in TERMS:
        target = terms[name]
        ones = bin(target).count("1")
        if ones in (0, PATTERNS):
            report(f"{name}: constant {int(ones > 0)} in every pattern, so the patterns cannot tell nets apart")
        if mask_term is None:
            candidates[name] = list(by_value.get(target, []))
        else:
            candidates[name] = None
        complements[name] = list(by_value.get(target ^ MASK, []))

    def driver_place(net):
        instance = drivers[net][0]
        return places.get(instance)

    # Pick the nearest of each term's candidates to the others
    chosen = {}
    for round_index in range(3):
        anchor = centre([driver_place(net) for net in chosen.values() if net])
        for name, _, mask_term in TERMS:
            if mask_term is not None:
                mask = nets.get(chosen.get(mask_term)) if chosen.get(mask_term) else None
                if mask is None:
                    candidates[name] = []
                else:
                    target = terms[name]
                    candidates[name] = [net for net, value in nets.items()
                                        if net in drivers and net.replace("\\", "") not in high
                                        and value & mask == target]
            options = candidates[name]
            if name in PREFERRED_LOAD:
                instance, pin = PREFERRED_LOAD[name]
                pinned = instances.get(instance, (None, {}))[1].get(pin)
                if pinned in options:
                    chosen[name] = pinned
                    continue
            if not options:
                chosen[name] = None
                continue
            scored = sorted(options, key=lambda net: (
                distance(driver_place(net), anchor) if anchor and driver_place(net) else math.inf, net))
            chosen[name] = scored[0]

    anchor = centre([driver_place(net) for net in chosen.values() if net])
    with open(args.out, "w") as out:
        out.write("# Taps of change 1 in the release 1.2 netlist, written by scripts/eco_taps.py\n")
        out.write(f"# {PATTERNS} random patterns from the register outputs, seed {args.seed}; "
                  "each tap still needs its proof\n")
        if anchor:
            out.write(f"# centre of the taps' drivers: ({anchor[0]:.2f}, {anchor[1]:.2f}) um\n")
        out.write("# term net driver_instance\n")
        for name, expression, mask_term in TERMS:
            net = chosen.get(name)
            options = candidates[name] or []
            rule = f"{mask_term} & {name} == {expression}" if mask_term else f"{name} == {expression}"
            out.write(f"# {rule}: {len(options)} candidates")
            if complements[name]:
                out.write(f", {len(complements[name])} of the complement")
            out.write("\n")
            for other in sorted(options, key=lambda item: distance(driver_place(item), anchor)
                                if anchor and driver_place(item) else math.inf)[:4]:
                if other != net:
                    place = driver_place(other)
                    where = f" at ({place[0]:.2f}, {place[1]:.2f})" if place else ""
                    out.write(f"#   also {other} {drivers[other][0]}{where}\n")
            if net:
                out.write(f"{name} {net} {drivers[net][0]}\n")
                place = driver_place(net)
                where = f"({place[0]:.2f}, {place[1]:.2f})" if place else "unplaced"
                report(f"{name}: {net} from {drivers[net][0]} at {where}, {len(options)} candidates")
            else:
                out.write(f"{name} none -\n")
                report(f"{name}: no single net; the ECO builds it from spare cells")
    report(f"wrote {args.out}")


# Copy the netlist with taps as outputs

def read_taps(path):
    taps = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"unparsed tap line: {line.strip()}")
        taps[words[0]] = (words[1], words[2])
    return taps


def copy_netlist(args):
    taps = read_taps(args.taps)
    masks = dict((name, mask_term) for name, _, mask_term in TERMS)
    text = open(args.netlist).read()
    header = re.search(r"^module\s+terceira_enc\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no header of terceira_enc in {args.netlist}")
    outputs = []
    cells = []
    for name in args.term:
        if name not in taps or taps[name][0] == "none":
            fail(f"no tap for {name} in {args.taps}")
        net = taps[name][0]
        outputs.append(f"tap_{name}")
        if masks.get(name):
            mask_net = taps[masks[name]][0]
            cells.append(f" AND2x2_ASAP7_75t_R tap_and_{name} (.A({escaped(mask_net)}),\n"
                         f"    .B({escaped(net)}),\n    .Y(tap_{name}));\n")
        else:
            cells.append(f" BUFx2_ASAP7_75t_R tap_buffer_{name} (.A({escaped(net)}),\n"
                         f"    .Y(tap_{name}));\n")
    start, end = header.span(1)
    ports = "".join(f",\n    {port}" for port in outputs)
    declarations = "".join(f" output {port};\n" for port in outputs)
    text = text[:end] + ports + ");\n" + declarations + text[end + 2:]
    closing = text.rfind("endmodule")
    text = text[:closing] + "".join(cells) + text[closing:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    report(f"{args.out}: {', '.join(f'{name} on {taps[name][0]}' for name in args.term)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    rtl = commands.add_parser("rtl", help="RTL top with terms as outputs")
    rtl.add_argument("--top", default=os.path.join(ROOT, "rtl", "terceira_enc.v"))
    rtl.add_argument("--term", action="append", required=True, choices=TERM_NAMES)
    rtl.add_argument("--out", required=True)

    search = commands.add_parser("find", help="candidate nets of each term")
    search.add_argument("--netlist", required=True)
    search.add_argument("--def", dest="def_path", required=True)
    search.add_argument("--rtl-dir", default="rtl")
    search.add_argument("--seed", type=int, default=1)
    search.add_argument("--top-layer", default="M5")
    search.add_argument("--out", required=True)
    search.add_argument("rtl", nargs="+")

    copy = commands.add_parser("netlist", help="netlist with taps as outputs")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--taps", required=True)
    copy.add_argument("--term", action="append", required=True, choices=TERM_NAMES)
    copy.add_argument("--out", required=True)

    commands.add_parser("terms", help="names of the terms")

    args = parser.parse_args()
    if args.command == "terms":
        print("\n".join(TERM_NAMES))
    elif args.command == "rtl":
        write_rtl(args.top, args.term, args.out)
        report(f"{args.out}: {', '.join(args.term)}")
    elif args.command == "find":
        find(args)
    else:
        copy_netlist(args)


if __name__ == "__main__":
    main()
