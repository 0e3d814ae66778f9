#!/usr/bin/env python3
"""Pin order of the routed block, and its abstract held to the DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_SIDES, pattern_match  # noqa: E402

EDGES = ["south", "east", "north", "west"]
# place_pins puts the pins of the horizontal edges on M5 and of the others on M4
EDGE_LAYERS = {"south": "M5", "north": "M5", "east": "M4", "west": "M4"}
EDGE_REACH = 0.5
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    declared = int(section.group(1))

    # Split the section into pins, each with its ports
    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            origin = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            orient = place.group(3) if place else "N"
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, place_box(origin, orient, [int(x1), int(y1), int(x2), int(y2)], units)))
        pins.append({"name": name, "direction": direction,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return die, declared, pins


def place_box(origin, orient, box, units):
    """Box of a pin shape on the die, in um."""
    x1, y1, x2, y2 = box
    if orient in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = -y2, x1, -y1, x2
    if orient in ("S", "FS", "W", "FW"):
        x1, y1, x2, y2 = -x2, -y2, -x1, -y1
    if orient in ("FN", "FS", "FE", "FW"):
        x1, x2 = -x2, -x1
    return [(origin[0] + x1) / units, (origin[1] + y1) / units,
            (origin[0] + x2) / units, (origin[1] + y2) / units]


def edge_of(box, die):
    """Edge that a pin shape touches, and its place along that edge."""
    x1, y1, x2, y2 = box
    if y1 <= die[1]:
        return "south", (x1 + x2) / 2
    if x2 >= die[2]:
        return "east", (y1 + y2) / 2
    if y2 >= die[3]:
        return "north", (x1 + x2) / 2
    if x1 <= die[0]:
        return "west", (y1 + y2) / 2
    return None, None


def read_lef(path, macro):
    """Size, pins and obstructions of the macro in an abstract."""
    text = open(path).read()
    block = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not block:
        return None, {}, {}
    body = block.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = {}
    for layer, box in layer_rects(obstruction.group(1) if obstruction else ""):
        obstructions.setdefault(layer, []).append(box)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text):
    """Rectangles of a LEF port or obstruction, each with its layer."""
    shapes = []
    layer = None
    for words in re.findall(r"(LAYER\s+\S+|RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", text):
        parts = words.split()
        if parts[0] == "LAYER":
            layer = parts[1]
        else:
            shapes.append((layer, [float(value) for value in parts[1:5]]))
    return shapes


def read_keepout(text, units):
    """Hard placement blockage of the DEF and the layers blocked over it."""
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    placement, layers = [], {}
    for statement in (section.group(1).split(";") if section else []):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not box:
            continue
        box = tuple(float(value) / units for value in box.groups())
        layer = re.search(r"- LAYER (\S+)", statement)
        if layer:
            layers.setdefault(box, []).append(layer.group(1))
        elif "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
            placement.append(box)
    return placement, layers


def shapes_inside(text, units, box):
    """Routed wires, vias and supply shapes that reach into a box, each with its layer, in um."""
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    via_layers = {name: [bottom, top] for name, bottom, top in
                  re.findall(r"- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", section.group(1) if section else "")}
    limits = [value * units for value in box]
    found = []
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)"
                       r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|([A-Za-z]\w*)")
    for name in ("NETS", "SPECIALNETS"):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not section:
            raise ValueError(f"DEF has no {name} section")
        for line in section.group(1).splitlines():
            match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s*(\d+)?\s*(?:\+ SHAPE \S+)?(.*)$", line)
            if not match:
                continue
            layer, width, rest = match.group(1), float(match.group(2) or 0), match.group(3)
            half = width / 2.0
            previous = None
            for x, y, dx1, dy1, dx2, dy2, word in token.findall(rest):
                shapes = []
                if x:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    if previous is None or point == previous:
                        shapes.append((layer, point + point))
                    else:
                        shapes.append((layer, (min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                                               max(previous[0], point[0]) + half, max(previous[1], point[1]) + half)))
                    previous = point
                elif dx1 and previous:
                    shapes.append((layer, (previous[0] + float(dx1), previous[1] + float(dy1),
                                           previous[0] + float(dx2), previous[1] + float(dy2))))
                elif word and previous and word not in ("TAPER", "RECT", "MASK", "VIRTUAL"):
                    pair = re.match(r"VIA(\d)(\d)", word)
                    layers = [f"M{pair.group(1)}", f"M{pair.group(2)}"] if pair else via_layers.get(word)
                    if layers is None:
                        raise ValueError(f"via {word} has no known layers")
                    shapes.extend((via, previous + previous) for via in layers)
                for shape_layer, (x1, y1, x2, y2) in shapes:
                    if (x1 < limits[2] and limits[0] < x2 and y1 < limits[3] and limits[1] < y2) or (
                            x1 == x2 and y1 == y2 and limits[0] < x1 < limits[2] and limits[1] < y1 < limits[3]):
                        found.append((shape_layer, tuple(value / units for value in (x1, y1, x2, y2))))
    return found


def own_layers(shapes, box, pins):
    """Layers of the shapes whose part inside the box is no pin of the block inside it."""
    pin_rects = [(layer, rect) for pin in pins for layer, rect in pin["shapes"]
                 if box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]]
    layers = set()
    for layer, (x1, y1, x2, y2) in shapes:
        part = (max(x1, box[0]), max(y1, box[1]), min(x2, box[2]), min(y2, box[3]))
        if not any(pin_layer == layer and rect[0] <= part[0] + 1e-6 and rect[1] <= part[1] + 1e-6
                   and part[2] <= rect[2] + 1e-6 and part[3] <= rect[3] + 1e-6
                   for pin_layer, rect in pin_rects):
            layers.add(layer)
    return layers


def coverage_misses(boxes, region, holes):
    """Parts of the region, less the holes, that the boxes leave uncovered, and parts of the holes they cover."""
    xs = sorted({region[0], region[2]} | {v for b in boxes + holes for v in (b[0], b[2])})
    ys = sorted({region[1], region[3]} | {v for b in boxes + holes for v in (b[1], b[3])})
    uncovered, covered = [], []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not (region[0] < cx < region[2] and region[1] < cy < region[3]):
                continue
            inside = any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes)
            hole = any(h[0] < cx < h[2] and h[1] < cy < h[3] for h in holes)
            if hole and inside:
                covered.append((x1, y1, x2, y2))
            elif not hole and not inside:
                uncovered.append((x1, y1, x2, y2))
    return uncovered, covered


def hold_abstract(lef, macro, def_file, die, pins):
    """Differences of the abstract's size, pins and obstructions from the DEF."""
    failures = []
    size, lef_pins, obstructions = read_lef(lef, macro)
    if size is None:
        return [f"{lef}: no macro {macro}"]
    print(f"pin order: {lef} has {len(lef_pins)} pins, size {size[0]:g} x {size[1]:g} um, "
          f"obstructions on {len(obstructions)} layers")
    if abs(size[0] - (die[2] - die[0])) > 1e-6 or abs(size[1] - (die[3] - die[1])) > 1e-6:
        failures.append(f"LEF size {size[0]:g} x {size[1]:g} differs from the die")

    # Pins, each with the DEF's direction, layers and rectangles
    def rounded(shapes):
        return sorted((layer, tuple(round(value - offset, 3) for value, offset in zip(box, die[:2] * 2)))
                      for layer, box in shapes)
    matched = 0
    for pin in pins:
        other = lef_pins.get(pin["name"])
        if other is None:
            failures.append(f"LEF lacks pin {pin['name']}")
        elif other["direction"] != pin["direction"]:
            failures.append(f"LEF pin {pin['name']} is {other['direction']}, the DEF's {pin['direction']}")
        elif rounded(other["shapes"]) != rounded(pin["shapes"]):
            failures.append(f"LEF pin {pin['name']} has {rounded(other['shapes'])[:2]}, the DEF {rounded(pin['shapes'])[:2]}")
        else:
            matched += 1
    for name in sorted(set(lef_pins) - {pin["name"] for pin in pins}):
        failures.append(f"LEF has extra pin {name}")
    print(f"pin order: {matched} of {len(pins)} LEF pins equal the DEF's in direction, layer and rectangles")

    # Keep-out, and the layers that the DEF fills inside it
    # A supply strap that is a pin of the block, like those that the monitor
    # takes its supply from, does not fill its layer.
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placement, blocked = read_keepout(text, units)
    if len(placement) != 1:
        return failures + [f"DEF has {len(placement)} hard placement blockages, expected the monitor keep-out alone"]
    keepout = placement[0]

    def within(box, outer):
        return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]
    blocked_keepout = sorted({layer for box, layers in blocked.items() if within(box, keepout) for layer in layers},
                             key=ROUTING_LAYERS.index)
    filled = own_layers(shapes_inside(text, units, keepout), keepout, pins)
    print(f"pin order: keep-out ({keepout[0]:g} {keepout[1]:g}) ({keepout[2]:g} {keepout[3]:g}), "
          f"blocked in the DEF on {' '.join(blocked_keepout)}, "
          f"wires and straps of the block on {' '.join(sorted(filled, key=ROUTING_LAYERS.index))}")
    for layer in sorted(filled & set(blocked_keepout)):
        failures.append(f"DEF has {layer} shapes in the keep-out, where {layer} is blocked")

    # Routes from the keep-out: blockages outside it, clear of the block's own shapes
    routes = {}
    for box, layers in sorted(blocked.items()):
        if within(box, keepout):
            continue
        for layer in layers:
            routes.setdefault(layer, []).append(box)
            own = own_layers(shapes_inside(text, units, box), box, pins) & {layer}
            print(f"pin order: route on {layer} ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g}), "
                  f"{'holds shapes of the block' if own else 'clear of the block'}")
            if own:
                failures.append(f"DEF has {layer} shapes in the route at {box}")

    # Obstructions: every layer over the die, open in the keep-out where the
    # block has nothing of its own, and open over the routes
    open_layers = []
    for layer in sorted(obstructions, key=lambda name: (name not in ROUTING_LAYERS, name)):
        holes = ([] if layer in filled else [keepout]) + routes.get(layer, [])
        uncovered, covered = coverage_misses(obstructions[layer], die, holes)
        if uncovered:
            failures.append(f"LEF leaves {layer} open at {uncovered[:2]}"
                            + (" (the DEF has shapes of it in the keep-out)" if layer in filled else ""))
        if covered:
            failures.append(f"LEF blocks {layer} in the keep-out or a route, where the DEF has no shape of it")
        if layer not in filled and not covered:
            open_layers.append(layer)
    for layer in sorted(filled - set(obstructions)):
        failures.append(f"LEF has no obstruction on {layer}, which the DEF fills")
    print(f"pin order: LEF open in the keep-out on {' '.join(open_layers) or 'no layer'}, "
          f"blocked over the rest of the die on {len(obstructions)} layers")
    for layer, boxes in sorted(routes.items()):
        for box in boxes:
            if not coverage_misses(obstructions.get(layer, []), box, [box])[1]:
                print(f"pin order: LEF open on {layer} over the route ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g})")

    # Supply pins in the keep-out
    for pin in pins:
        inside = [(layer, box) for layer, box in pin["shapes"] if within(box, keepout)]
        if inside:
            print(f"pin order: {pin['name']} has {len(inside)} pin shapes in the keep-out on "
                  f"{' '.join(sorted({layer for layer, _ in inside}))}")
    return failures


def hold_order(pin_file, rows):
    """Compare each edge's pins, in order, with those of a pin file in another outline."""
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}")
    placed = []
    for line in open(pin_file):
        if line.startswith("#") or not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            return [f"unread line in {pin_file}: {line.strip()}"]
        placed.append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not placed:
        return [f"no pin in {pin_file}"]
    # The file gives no die, so the east edge is the pins' furthest x
    width = max(x for _, x, _ in placed)
    reference = {edge: [] for edge in EDGES}
    for name, x, y in placed:
        if x < EDGE_REACH:
            edge = "west"
        elif y < EDGE_REACH:
            edge = "south"
        elif width - x < EDGE_REACH:
            edge = "east"
        else:
            edge = "north"
        reference[edge].append((y if edge in ("east", "west") else x, name))
    failures = []
    for edge in EDGES:
        expected = [name for _, name in sorted(reference[edge])]
        actual = [name for index, _, name, _, _, side in rows if side == edge]
        if expected != actual:
            first = next((index for index, pair in enumerate(zip(expected, actual)) if pair[0] != pair[1]),
                         min(len(expected), len(actual)))
            failures.append(f"{edge} edge: {len(actual)} pins against {len(expected)} in {pin_file}, "
                            f"first difference at place {first + 1}")
        else:
            print(f"pin order: {edge} edge keeps the order of {len(expected)} pins of {pin_file}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", help="abstract to hold to the DEF's pins and outline")
    parser.add_argument("--macro", default="terceira_enc")
    parser.add_argument("--order-of", help="pin file whose order along each edge the view keeps")
    args = parser.parse_args()
    failures = []
    missing = [path for path in (args.def_file, args.lef, args.order_of) if path and not os.path.isfile(path)]
    if missing:
        print(f"pin order: FAIL missing {', '.join(missing)}")
        return 1

    # Read the pins
    die, declared, pins = read_def(args.def_file)
    print(f"pin order: {len(pins)} pins in {args.def_file}, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")
    if len(pins) != declared:
        failures.append(f"DEF declares {declared} pins and holds {len(pins)}")

    # Place each signal pin on its edge
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            supplies.append((pin["name"], pin["direction"], ",".join(layers), "area",
                             f"{len(pin['shapes'])} straps"))
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"{pin['name']}: {len(pin['shapes'])} shapes, expected one")
            continue
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, die)
        if edge is None:
            failures.append(f"{pin['name']}: shape {box} touches no edge of the die")
            continue
        rows.append((EDGES.index(edge), position, pin["name"], pin["direction"], layer, edge))

    # Write them edge by edge
    rows.sort()
    with open(args.out, "w") as out:
        out.write(f"# {args.macro} pin order, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um\n")
        out.write("# position is the pin centre along its edge, in um from the south-west corner\n")
        out.write(f"# {'pin':<20} {'direction':<9} {'layer':<6} {'edge':<6} position\n")
        for _, position, name, direction, layer, edge in rows:
            out.write(f"{name:<22} {direction:<9} {layer:<6} {edge:<6} {position:.3f}\n")
        for name, direction, layers, edge, position in supplies:
            out.write(f"{name:<22} {direction:<9} {layers:<6} {edge:<6} {position}\n")
    counts = {edge: sum(1 for row in rows if row[5] == edge) for edge in EDGES}
    print("pin order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
          + f", supplies {len(supplies)}, written to {args.out}")

    # Hold each signal pin to the floorplan's edge and that edge's layer
    misplaced = []
    for _, position, name, direction, layer, edge in rows:
        intended = next((side for pattern, side in PIN_SIDES if pattern_match(pattern, name)), None)
        if intended != edge or EDGE_LAYERS[edge] != layer:
            misplaced.append(f"{name} on {edge} {layer}, intended {intended} {EDGE_LAYERS.get(intended)}")
    print(f"pin order: {len(rows) - len(misplaced)} of {len(rows)} signal pins on the floorplan's edge and layer")
    failures.extend(misplaced)

    # Hold each edge's order to the pin file's
    if args.order_of:
        failures.extend(hold_order(args.order_of, rows))

    # Hold the abstract to the DEF
    if args.lef:
        failures.extend(hold_abstract(args.lef, args.macro, args.def_file, die, pins))

    for failure in failures:
        print(f"pin order: FAIL {failure}")
    print(f"pin order: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
