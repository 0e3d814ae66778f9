#!/usr/bin/env python3
"""Check a placed DEF and the layout settings against the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys

import spares_used

KEEPOUT_SIZE = 15.0
KEEPOUT_X_FRACTION = 0.4
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
ROUTE_LAYER = "M5"
ROUTE_PITCH = 0.048
# Spacing of wide M5, which the blockage keeps from each strap
ROUTE_STRAP_SPACING = 0.072
MACRO_ORIENTATIONS = {"N", "FN"}
CHAIN_COUNT = 8
PIN_SIDES = [
    ("s_axis_*", "west"),
    ("wr_*", "east"),
    ("h*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_TOP = "M7"


def pattern_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def port_name(name):
    """Port name without the escapes that DEF puts before bus brackets."""
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        match = re.match(r"(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    site_height = None
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                macro = (words[0], words[1])
            elif words[0] == "SIZE" and macro:
                width, height = float(words[1]), float(words[3])
                if macro[0] == "MACRO":
                    sizes[macro[1]] = (width, height)
                elif macro[1] == "asap7sc7p5t":
                    site_height = height
    return sizes, site_height


def read_netlist_masters(path):
    masters = []
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        keyword = match.group(1)
        if keyword in ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"):
            continue
        masters.append(keyword)
    return masters


def sections(lines):
    """Split DEF lines into statements, grouped by section."""
    current = None
    statements = {}
    header = []
    buffer = ""
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = words[0]
                statements[current] = []
                continue
            header.append(stripped)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        buffer += " " + stripped
        if stripped.endswith(";"):
            statements[current].append(buffer.strip())
            buffer = ""
    return header, statements


def overlaps(box_a, box_b):
    return box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]


def covers(outer, inner, tolerance):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def oriented_size(size, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return size[1], size[0]
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--outline", help="the outline's settings, read after the layout settings")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the outline was sized from")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--spares-used", help="list of the spares that a change uses, one instance a line")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_settings(args.config)
    if args.outline:
        settings.update(read_settings(args.outline))
    sizes, site_height = read_lef_sizes(args.lef_dir)
    header, statements = sections(open(args.def_file))

    units = 1000.0
    die = None
    rows = []
    for line in header:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) / units for value in words[1:5]]
        elif words[0] == "ROW":
            x, y = float(words[3]) / units, float(words[4]) / units
            count = int(words[7])
            step = float(words[11]) / units
            rows.append((x, y, x + count * step, y + site_height))
    print(f"Checking {args.def_file}")

    # Outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings.get("OUTLINE_ASPECT", "nan"))
    check(abs(die_width - aspect * die_height) < 0.002,
          f"outline {die_width:.3f} x {die_height:.3f} um is {aspect:g}:1")
    frozen = float(settings.get("FROZEN_DIE_HEIGHT", "nan"))
    check(abs(die_height - frozen) < 0.002, f"die height {die_height:.3f} um is the outline's {frozen:g} um")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # Components
    components = {}
    for statement in statements.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name] = (master, location)

    # Utilization of the netlist the outline was sized from
    target = float(settings.get("CORE_UTILIZATION", "nan"))
    masters = read_netlist_masters(args.netlist)
    missing = sorted({m for m in masters if m not in sizes})
    check(not missing, f"every netlist cell has a LEF size ({len(masters)} instances)"
          + (f", missing {missing[:5]}" if missing else ""))
    netlist_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes)
    utilization = 100.0 * netlist_area / core_area
    check(abs(utilization - target) <= 1.0,
          f"utilization of the netlist {utilization:.2f}% (cells and macros over the core) is {target:g}% +-1")
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values() if c[0] in sizes)
    print(f"INFO  placed utilization {100.0 * placed_area / core_area:.2f}% "
          f"({len(components)} instances, {placed_area:.0f} um2 on {core_area:.0f} um2)")

    # Spares used by a change
    # A used spare counts as a cell of the design from here on.
    spare_prefix = settings.get("SPARE_PREFIX", "spare_")
    used = {}
    if args.spares_used:
        used, problems = spares_used.read_list(args.spares_used)
        masters = {name.replace("\\", ""): master for name, (master, location) in components.items()}
        problems += spares_used.list_problems(used, masters, spare_prefix)
        pins_of, members_of = spares_used.def_connections(statements.get("NETS", []))
        problems += spares_used.wiring_problems(used, masters, pins_of, members_of,
                                                spares_used.read_directions(args.lef_dir), spare_prefix,
                                                settings.get("SPARE_TIE", "TIELOx1_ASAP7_75t_L"))
        check(not problems, f"{len(used)} used spares in {args.spares_used}, listed as they are wired"
              + (f": {problems[:4]}" if problems else ""))

    # Placed cells, spares apart
    spares = {name for name in components if name.startswith(spare_prefix) and name not in used}
    placed_cells = [name for name, (master, location) in components.items()
                    if not re.match(r"(FILLER|TAPCELL|DECAP|fakeram|fakeregfile)", master)]
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    print(f"INFO  placed cells {len(placed_cells):,}: {len(placed_cells) - len(spares):,} of the design "
          + (f"with {len(used)} used spares " if used else "") + f"+ {len(spares):,} spares ({spare_area:.1f} um2)")
    gates = [name for name, (master, location) in components.items() if master.startswith("ICG")]
    spare_gates = [name for name in gates if name in spares]
    print(f"INFO  clock gates {len(gates) - len(spare_gates):,} + {len(spare_gates)} spares")

    # Keep-out
    # Its corner stands nearest the nominal place on the block's grid
    centre_x = core[0] + KEEPOUT_X_FRACTION * core_width
    centre_y = (core[1] + core[3]) / 2.0
    half = KEEPOUT_SIZE / 2.0
    steps = [float(value) for value in settings.get("KEEPOUT_STEP", "nan nan").split()]
    phases = [float(value) for value in settings.get("KEEPOUT_PHASE", "nan nan").split()]
    corner = [phase + round((value - half - phase) / step) * step
              for value, step, phase in zip((centre_x, centre_y), steps, phases)]
    keepout = (corner[0], corner[1], corner[0] + KEEPOUT_SIZE, corner[1] + KEEPOUT_SIZE)
    placement_blocks = []
    layer_blocks = {}
    for statement in statements.get("BLOCKAGES", []):
        boxes = [tuple(float(v) / units for v in box)
                 for box in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            layer_blocks.setdefault(layer.group(1), []).extend(boxes)
        elif re.search(r"-\s+PLACEMENT", statement) and "SOFT" not in statement and "PARTIAL" not in statement:
            placement_blocks.extend(boxes)
    check(any(covers(box, keepout, 0.01) for box in placement_blocks),
          f"hard placement blockage covers the keep-out ({keepout[0]:.2f} {keepout[1]:.2f}) ({keepout[2]:.2f} {keepout[3]:.2f})")
    for layer in KEEPOUT_LAYERS:
        check(any(covers(box, keepout, 0.01) for box in layer_blocks.get(layer, [])),
              f"routing blockage on {layer} covers the keep-out")
    inside = []
    for name, (master, location) in components.items():
        if location is None or master not in sizes:
            continue
        width, height = oriented_size(sizes[master], location[2])
        if overlaps((location[0], location[1], location[0] + width, location[1] + height), keepout):
            inside.append(name)
    check(not inside, f"no cell in the keep-out" + (f", found {inside[:5]}" if inside else ""))
    shapes = []
    for statement in statements.get("SPECIALNETS", []):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)[^()]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\S+)?\s*\)\s*)+)", statement):
            if layer not in KEEPOUT_LAYERS:
                continue
            coordinates = re.findall(r"\(\s*(\S+)\s+(\S+)", points)
            half_width = float(width) / units / 2.0
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                if previous:
                    box = (min(previous[0], x) - half_width, min(previous[1], y) - half_width,
                           max(previous[0], x) + half_width, max(previous[1], y) + half_width)
                    if overlaps(box, keepout):
                        shapes.append(layer)
                previous = (x, y)
    check(not shapes, "no M1-M4 supply shape in the keep-out" + (f", found {len(shapes)}" if shapes else ""))

    # Monitor route from the keep-out to the die edge
    tracks = int(settings.get("MONITOR_ROUTE_TRACKS", "0"))
    edge = settings.get("MONITOR_ROUTE_EDGE", "")
    routes = [box for box in layer_blocks.get(ROUTE_LAYER, []) if not covers(keepout, box, 0.01)]
    reach = {"north": lambda box: abs(box[1] - keepout[3]) < 0.01 and abs(box[3] - die[3]) < 0.01,
             "south": lambda box: abs(box[3] - keepout[1]) < 0.01 and abs(box[1] - die[1]) < 0.01}
    check(edge in reach and tracks >= 16, f"monitor route settings: {tracks} tracks to the {edge or 'no'} edge")
    check(len(routes) == 1 and edge in reach and reach[edge](routes[0])
          and keepout[0] <= routes[0][0] and routes[0][2] <= keepout[2]
          and abs((routes[0][2] - routes[0][0]) - tracks * ROUTE_PITCH) < 0.001,
          f"{ROUTE_LAYER} route of {tracks} tracks from the keep-out to the {edge} edge"
          + (f", found {routes}" if len(routes) != 1 else f" at x {routes[0][0]:.3f} to {routes[0][2]:.3f}"))

    # Supply pins over the keep-out, and M5 blocked between them
    supply_pins = {}
    for statement in statements.get("PINS", []):
        if "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
            continue
        for layer, x1, y1, x2, y2, x, y in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+"
                r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            box = tuple((float(a) + float(b)) / units for a, b in ((x1, x), (y1, y), (x2, x), (y2, y)))
            if layer == ROUTE_LAYER and covers(keepout, box, 0.01):
                supply_pins.setdefault(statement.split()[1], []).append(box)
    check(sorted(supply_pins) == ["VDD", "VSS"],
          f"{ROUTE_LAYER} supply pins over the keep-out: "
          + ", ".join(f"{name} {len(boxes)}" for name, boxes in sorted(supply_pins.items())))
    blocked = [box for box in layer_blocks.get(ROUTE_LAYER, []) if covers(keepout, box, 0.01)]
    kept = [(box[0] - ROUTE_STRAP_SPACING, box[1], box[2] + ROUTE_STRAP_SPACING, box[3])
            for boxes in supply_pins.values() for box in boxes]
    edges = sorted({keepout[0], keepout[2]} | {value for box in blocked + kept for value in (box[0], box[2])
                                                if keepout[0] < value < keepout[2]})
    open_width = sum(right - left for left, right in zip(edges, edges[1:])
                     if not any(box[0] <= (left + right) / 2 <= box[2] and covers(box, (left, keepout[1], right, keepout[3]), 0.01)
                                for box in blocked + kept))
    check(blocked and open_width < 0.001,
          f"{ROUTE_LAYER} blocked over the keep-out between the supply pins"
          + (f", {open_width:.3f} um left open" if open_width >= 0.001 else ""))

    # Pins
    pins = {}
    for statement in statements.get("PINS", []):
        name = port_name(statement.split()[1])
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "SPECIAL" in statement:
            continue
        if place:
            pins[name] = (float(place.group(1)) / units, float(place.group(2)) / units,
                          layer.group(1) if layer else None)
    wrong = []
    for name, (x, y, layer) in pins.items():
        side = None
        for pattern, expected in PIN_SIDES:
            if pattern_match(pattern, name):
                side = expected
                break
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distances, key=distances.get)
        if side is None or actual != side or distances[actual] > 0.5:
            wrong.append(f"{name} on {actual}")
    check(pins and not wrong, f"{len(pins)} ports on their edges" + (f", wrong: {wrong[:6]}" if wrong else ""))

    # Pins at their fixed places
    pin_file = os.path.join(os.path.dirname(os.path.abspath(args.config)),
                            os.path.basename(settings.get("PIN_FILE", "no pin file")))
    fixed = {}
    for line in open(pin_file):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size", line)
        if not match:
            check(False, f"unread line in {pin_file}: {line.strip()}")
            continue
        fixed[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    from pin_order import read_def as read_pin_shapes
    shapes = {pin["name"]: pin["shapes"] for pin in read_pin_shapes(args.def_file)[2] if pin["use"] == "SIGNAL"}
    moved = []
    for name, (layer, x, y) in fixed.items():
        placed = shapes.get(name, [])
        if len(placed) != 1:
            moved.append(f"{name} has {len(placed)} shapes")
            continue
        placed_layer, (x1, y1, x2, y2) = placed[0]
        if placed_layer != layer or abs((x1 + x2) / 2 - x) > 0.0005 or abs((y1 + y2) / 2 - y) > 0.0005:
            moved.append(f"{name} at ({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}) on {placed_layer}")
    moved += [f"{name} not in the pin file" for name in sorted(set(shapes) - set(fixed))]
    check(fixed and not moved, f"{len(fixed)} signal pins at their fixed places ({os.path.basename(pin_file)})"
          + (f", {len(moved)} not: {moved[:4]}" if moved else ""))

    # Ready copies within reach of the write port's ready pin
    pattern = settings.get("READY_COPY_PATTERN", "")
    reach = float(settings.get("READY_COPY_REACH", "0"))
    ready = shapes.get("wr_ready", [])
    copies = {name: value for name, value in components.items() if pattern and pattern_match(pattern, port_name(name))}
    far = []
    if len(ready) == 1:
        _, (x1, y1, x2, y2) = ready[0]
        pin_x, pin_y = (x1 + x2) / 2, (y1 + y2) / 2
        for name, (master, location) in sorted(copies.items()):
            if location is None:
                far.append(f"{port_name(name)} unplaced")
                continue
            width, height = oriented_size(sizes[master], location[2])
            distance = abs(location[0] + width / 2 - pin_x) + abs(location[1] + height / 2 - pin_y)
            if distance > reach:
                far.append(f"{port_name(name)} {distance:.1f} um")
    check(pattern and reach > 0 and len(ready) == 1 and copies and not far,
          f"{len(copies)} ready copies ({pattern}) within {reach:g} um of wr_ready, by wire"
          + (f", beyond: {far[:4]}" if far else ""))

    # Macros
    macros = [(name, master, location) for name, (master, location) in components.items()
              if master.startswith("fakeram") or master.startswith("fakeregfile")]
    bad = [f"{name} {location[2] if location else 'unplaced'}" for name, master, location in macros
           if location is None or location[2] not in MACRO_ORIENTATIONS]
    check(len(macros) == 10 and not bad, f"{len(macros)} macros in R0 or MY" + (f", wrong: {bad}" if bad else ""))

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "M1")
    check(top == SIGNAL_TOP and bottom in LAYERS and LAYERS.index(bottom) <= LAYERS.index(top),
          f"signal routing layers {bottom} to {top} within M1 to {SIGNAL_TOP}")
    high = [name for name, (x, y, layer) in pins.items() if layer not in LAYERS[:LAYERS.index(SIGNAL_TOP) + 1]]
    routed_high = 0
    for statement in statements.get("NETS", []):
        routed_high += len(re.findall(r"(?:ROUTED|NEW)\s+(M8|M9|Pad)\b", statement))
    check(not high and routed_high == 0, "signal pins and wires stay on M1 to M7")

    # Scan chains
    net_of_pin = {}
    pins_of_net = {}
    port_net = {}
    for statement in statements.get("NETS", []):
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)", statement.split("+ ROUTED")[0])
        pins_of_net[name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                port_net[port_name(pin)] = name
            else:
                net_of_pin[(instance, pin)] = name
    flops = {name for name, (master, location) in components.items()
             if master.startswith("SDF") and name not in spares}
    spare_flops = {name for name, (master, location) in components.items()
                   if master.startswith("SDF") and name in spares}
    plain = [name for name, (master, location) in components.items() if master.startswith("DFF")]

    def follow(net, visited):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        reached = []
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    reached.append(("port", port_name(pin)))
                continue
            master = components.get(instance, ("", None))[0]
            if (instance in flops or instance in spare_flops) and pin == "SI":
                reached.append(("flop", instance))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and instance not in visited:
                visited.add(instance)
                output = net_of_pin.get((instance, "Y"))
                if output:
                    reached.extend(follow(output, visited))
        return reached

    chained = set()
    lengths = []
    broken = []
    for index in range(CHAIN_COUNT):
        start = port_net.get(f"scan_in[{index}]")
        length = 0
        ends = follow(start, set()) if start else []
        while len(ends) == 1 and ends[0][0] == "flop" and ends[0][1] not in chained:
            flop = ends[0][1]
            chained.add(flop)
            length += 1
            ends = follow(net_of_pin.get((flop, "QN")), set())
        if ends != [("port", f"scan_out[{index}]")] or length == 0:
            broken.append(f"chain {index} stops after {length} flops at {ends[:2]}")
        lengths.append(length)
    check(not broken, f"{CHAIN_COUNT} scan chains from scan_in to scan_out, lengths {lengths}"
          + (f": {broken}" if broken else ""))
    check(not plain and chained == flops,
          f"every flop is a scan flop on a chain ({len(chained)} of {len(flops)}, {len(plain)} plain), "
          f"{len(spare_flops)} spare flops apart")
    check(not chained & spares, f"no {'unused ' if used else ''}spare on a chain"
          + (f", found {sorted(chained & spares)[:3]}" if chained & spares else ""))

    print(f"{len(failures)} failed" if failures else "floorplan and scan checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
