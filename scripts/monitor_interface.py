#!/usr/bin/env python3
"""Terceira-ENC monitor interface check"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Keep the import from writing a bytecode cache into scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_compare import blocks  # noqa: E402

UNITS = 1000
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
ROUTE_LAYER = "M5"
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"monitor interface: FAIL: {message}")


def units(text, where):
    """Read a length in um as a whole number of nm"""
    try:
        value = Decimal(text) * UNITS
    except InvalidOperation:
        fail(f"{where}: {text} is not a number")
    if value != value.to_integral_value():
        fail(f"{where}: {text} is finer than 1 nm")
    return int(value)


def microns(value):
    return f"{Decimal(value) / UNITS:f}"


def statement(line, where):
    """Split one LEF statement into its words"""
    words = line.split()
    if not words or words[-1] != ";":
        fail(f"{where}: unparsed line '{line}'")
    return words[:-1]


def rectangle(words, where):
    if len(words) != 5:
        fail(f"{where}: unparsed rectangle '{' '.join(words)}'")
    x1, y1, x2, y2 = (units(word, where) for word in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_pin(name, lines, where):
    """Read a pin's direction, use and rectangles"""
    direction = use = layer = None
    in_port = False
    rectangles = []
    for line in lines[1:-1]:
        if line == "PORT":
            in_port, layer = True, None
            continue
        if line == "END" and in_port:
            in_port = False
            continue
        words = statement(line, where)
        if words[0] == "DIRECTION" and len(words) == 2 and not in_port:
            direction = words[1]
        elif words[0] == "USE" and len(words) == 2 and not in_port:
            use = words[1]
        elif words[0] == "SHAPE" and len(words) == 2 and not in_port:
            continue
        elif words[0] == "CLASS" and len(words) == 2 and in_port:
            continue
        elif words[0] == "LAYER" and len(words) == 2 and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port and layer:
            rectangles.append((layer, rectangle(words, where)))
        else:
            fail(f"{where}: unparsed line '{line}'")
    if in_port:
        fail(f"{where}: a port does not end")
    return [(name, direction or "", use or "SIGNAL", layer, box) for layer, box in rectangles]


def read_obstructions(lines, where):
    found = {}
    layer = None
    for line in lines[1:-1]:
        words = statement(line, where)
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[0] == "RECT" and layer:
            found[layer].append(rectangle(words, where))
        else:
            fail(f"{where}: unparsed line '{line}'")
    return found


def read_abstract(path):
    """Read a macro's outline, pin shapes and obstructions from its abstract"""
    if not Path(path).is_file():
        fail(f"no abstract {path}")
    name, found = blocks(path)
    size = None
    origin = (0, 0)
    for line in found["header"]:
        words = line.split()
        if words[:1] == ["SIZE"]:
            words = statement(line, path)
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}: unparsed line '{line}'")
            size = (units(words[1], path), units(words[3], path))
        elif words[:1] == ["ORIGIN"]:
            words = statement(line, path)
            if len(words) != 3:
                fail(f"{path}: unparsed line '{line}'")
            origin = (units(words[1], path), units(words[2], path))
    if size is None:
        fail(f"{path}: macro {name} has no SIZE")

    # Place the outline where the shapes are
    # A LEF origin of (x, y) shifts the shapes by (x, y) onto the placement
    # point, so in the file's own coordinates the outline starts at (-x, -y).
    die = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])

    pins = []
    obstructions = {}
    for key, lines in found.items():
        if key.startswith("PIN "):
            pins += read_pin(key.split()[1], lines, f"{path}: {key}")
        elif key == "OBS":
            obstructions = read_obstructions(lines, f"{path}: OBS")
    if not obstructions:
        fail(f"{path}: macro {name} has no obstructions")
    return {"path": path, "name": name, "die": die, "pins": pins, "obstructions": obstructions}


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def clip(box, window):
    x1, y1 = max(box[0], window[0]), max(box[1], window[1])
    x2, y2 = min(box[2], window[2]), min(box[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def columns(rectangles, window, covered=True):
    """Cut the union of rectangles within a window into columns of y spans

    Neighbouring columns with the same spans are joined, so the result does
    not depend on how the writer split the area into rectangles. With
    covered false the spans are those that no rectangle covers.
    """
    pieces = [piece for piece in (clip(box, window) for box in rectangles) if piece]
    edges = sorted({window[0], window[2]} | {piece[0] for piece in pieces} | {piece[2] for piece in pieces})
    result = []
    for left, right in zip(edges, edges[1:]):
        spans = merge((piece[1], piece[3]) for piece in pieces if piece[0] <= left and piece[2] >= right)
        if not covered:
            bottoms = [window[1]] + [span[1] for span in spans]
            tops = [span[0] for span in spans] + [window[3]]
            spans = [(low, high) for low, high in zip(bottoms, tops) if low < high]
        if result and result[-1][1] == left and result[-1][2] == spans:
            result[-1] = (result[-1][0], right, spans)
        else:
            result.append((left, right, spans))
    return result


def holes(rectangles, window):
    """List the rectangles of a window that no rectangle covers"""
    return [(left, low, right, high) for left, right, spans in columns(rectangles, window, covered=False)
            for low, high in spans]


def find_keepout(abstract):
    """Take the keep-out as the one hole that M1 to M4 have in common"""
    found = {}
    for layer in KEEPOUT_LAYERS:
        openings = holes(abstract["obstructions"].get(layer, []), abstract["die"])
        if layer not in abstract["obstructions"] or len(openings) != 1:
            fail(f"{abstract['path']}: {len(openings)} open rectangles in the {layer} obstructions, "
                 "expected the keep-out alone")
        found[layer] = openings[0]
    if len(set(found.values())) != 1:
        fail(f"{abstract['path']}: the holes in {' '.join(KEEPOUT_LAYERS)} differ")
    return found[KEEPOUT_LAYERS[0]]


def find_route(abstract, keepout):
    """Take the route as the gap in the M5 obstructions outside the keep-out"""
    die = abstract["die"]
    openings = holes(abstract["obstructions"].get(ROUTE_LAYER, []) + [keepout], die)
    if len(openings) != 1:
        fail(f"{abstract['path']}: {len(openings)} gaps in the {ROUTE_LAYER} obstructions outside the keep-out, "
             "expected the route alone")
    route = openings[0]
    if route[0] < keepout[0] or route[2] > keepout[2]:
        fail(f"{abstract['path']}: the {ROUTE_LAYER} gap is wider than the keep-out")
    if route[1] == keepout[3] and route[3] == die[3]:
        return route, "north"
    if route[3] == keepout[1] and route[1] == die[1]:
        return route, "south"
    fail(f"{abstract['path']}: the {ROUTE_LAYER} gap does not run from the keep-out to the north or south edge")


def interface(abstract):
    """Collect the shapes over the keep-out and across the route relative to the keep-out"""
    keepout = find_keepout(abstract)
    route, edge = find_route(abstract, keepout)
    origin_x, origin_y = keepout[0], keepout[1]

    # Measure a route shape from the keep-out's edge outward
    def extent(low, high):
        if (low, high) == (route[1], route[3]):
            return ("whole",)
        if edge == "north":
            return ("from keep-out", low - keepout[3], high - keepout[3])
        return ("from keep-out", keepout[1] - high, keepout[1] - low)

    over = {("keep-out", keepout[2] - keepout[0], keepout[3] - keepout[1]),
            ("macro", abstract["name"])}
    along = {("route", ROUTE_LAYER, edge, route[0] - origin_x, route[2] - origin_x)}

    # Take the pin shapes
    for name, direction, use, layer, box in abstract["pins"]:
        inside = clip(box, keepout)
        if inside:
            over.add(("pin", name, direction, use, layer, inside[0] - origin_x, inside[1] - origin_y,
                      inside[2] - origin_x, inside[3] - origin_y))
        crossing = clip(box, route)
        if crossing:
            along.add(("pin", name, direction, use, layer, crossing[0] - origin_x, crossing[2] - origin_x,
                       extent(crossing[1], crossing[3])))

    # Take the obstructed area of each layer
    for layer, rectangles in abstract["obstructions"].items():
        for left, right, spans in columns(rectangles, keepout):
            if spans:
                over.add(("obstruction", layer, left - origin_x, right - origin_x,
                          tuple((low - origin_y, high - origin_y) for low, high in spans)))
        for left, right, spans in columns(rectangles, route):
            if spans:
                along.add(("obstruction", layer, left - origin_x, right - origin_x,
                           tuple(extent(low, high) for low, high in spans)))
    return {"keepout": keepout, "route": route, "edge": edge, "over": over, "along": along}


def describe(item):
    """Write one compared item in um relative to the keep-out's lower-left corner"""
    kind = item[0]
    if kind == "keep-out":
        return f"keep-out {microns(item[1])} by {microns(item[2])} um"
    if kind == "macro":
        return f"macro {item[1]}"
    if kind == "route":
        return f"route on {item[1]} to the {item[2]} edge, x {microns(item[3])} to {microns(item[4])}"
    if kind == "pin" and len(item) == 9:
        return (f"pin {item[1]} ({item[2] or 'no direction'}, {item[3]}) {item[4]} "
                f"({microns(item[5])} {microns(item[6])}) ({microns(item[7])} {microns(item[8])})")
    if kind == "pin":
        return (f"pin {item[1]} ({item[2] or 'no direction'}, {item[3]}) {item[4]} "
                f"x {microns(item[5])} to {microns(item[6])}, {span_text(item[7])}")
    spans = ", ".join(span_text(span) if isinstance(span[0], str) else f"y {microns(span[0])} to {microns(span[1])}"
                      for span in item[4])
    return f"obstruction {item[1]} x {microns(item[2])} to {microns(item[3])}, {spans}"


def span_text(span):
    if span[0] == "whole":
        return "whole length"
    return f"{microns(span[1])} to {microns(span[2])} from the keep-out"


def layer_states(items, left, right, full):
    """Say which layers are closed whole or in part across a window"""
    closed = Counter()
    whole = set()
    for item in items:
        if item[0] != "obstruction":
            continue
        closed[item[1]] += 1
        if (item[2], item[3], item[4]) == (left, right, full):
            whole.add(item[1])
    partly = sorted(layer for layer in closed if layer not in whole or closed[layer] > 1)
    return sorted(whole - set(partly)), partly


def summary(label, abstract, found, pitch):
    keepout, route = found["keepout"], found["route"]
    die = abstract["die"]
    print(f"monitor interface: {label} {abstract['path']}: macro {abstract['name']}, "
          f"die {microns(die[2] - die[0])} by {microns(die[3] - die[1])} um")
    print(f"monitor interface: {label}: keep-out ({microns(keepout[0])} {microns(keepout[1])}) "
          f"({microns(keepout[2])} {microns(keepout[3])}), the hole in the {KEEPOUT_LAYERS[0]} to "
          f"{KEEPOUT_LAYERS[-1]} obstructions")

    # Count the pins over the keep-out
    pins = [item for item in found["over"] if item[0] == "pin"]
    straps = Counter(item[1] for item in pins if item[4] == ROUTE_LAYER and item[3] in SUPPLY_USES)
    others = Counter(f"{item[4]} {item[1]}" for item in pins if not (item[4] == ROUTE_LAYER and item[3] in SUPPLY_USES))
    strap_text = ", ".join(f"{count} {name}" for name, count in sorted(straps.items())) or "none"
    other_text = ", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "none"
    print(f"monitor interface: {label}: over the keep-out {sum(straps.values())} {ROUTE_LAYER} strap pins "
          f"({strap_text}), other pin shapes: {other_text}")
    whole, partly = layer_states(found["over"], 0, keepout[2] - keepout[0], ((0, keepout[3] - keepout[1]),))
    print(f"monitor interface: {label}: over the keep-out closed on {' '.join(whole) or 'no layer'}, "
          f"partly closed on {' '.join(partly) or 'no layer'}, open on every other layer")

    # Measure the route
    width = route[2] - route[0]
    tracks = f", {width // pitch} tracks of {microns(pitch)} um" if width % pitch == 0 else ""
    length = route[3] - route[1]
    crossing = sum(1 for item in found["along"] if item[0] == "pin")
    whole, partly = layer_states(found["along"], route[0] - keepout[0], route[2] - keepout[0], (("whole",),))
    print(f"monitor interface: {label}: route on {ROUTE_LAYER} to the {found['edge']} edge, "
          f"x {microns(route[0] - keepout[0])} to {microns(route[2] - keepout[0])} from the keep-out's west edge "
          f"({microns(width)} um{tracks}), {microns(length)} um long, {crossing} pin shapes across it")
    print(f"monitor interface: {label}: along the route closed on {' '.join(whole) or 'no layer'}, "
          f"partly closed on {' '.join(partly) or 'no layer'}, open on every other layer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the abstract under check")
    parser.add_argument("--reference", required=True, help="the block's abstract")
    parser.add_argument("--pitch", default="0.048", help="route layer track pitch (um)")
    parser.add_argument("--show", type=int, default=12, help="differences to list")
    args = parser.parse_args()
    pitch = units(args.pitch, "--pitch")
    if pitch <= 0:
        fail("--pitch must be positive")

    # Read both abstracts
    reference = read_abstract(args.reference)
    abstract = read_abstract(args.abstract)
    reference_found = interface(reference)
    found = interface(abstract)
    summary("block", reference, reference_found, pitch)
    summary("check", abstract, found, pitch)

    # Compare the shapes relative to the keep-out
    order = {"macro": 0, "keep-out": 1, "route": 2, "pin": 3, "obstruction": 4}
    differences = []
    for place in ("over", "along"):
        where = "over the keep-out" if place == "over" else "along the route"
        for item in reference_found[place] - found[place]:
            differences.append((item, place, f"{where}, block only: {describe(item)}"))
        for item in found[place] - reference_found[place]:
            differences.append((item, place, f"{where}, checked only: {describe(item)}"))
    differences.sort(key=lambda entry: (order[entry[0][0]], entry[1], entry[0], entry[2]))

    # Name the pins that would meet another net's pin of the block
    # Only layers that the block leaves open over the keep-out count, since
    # the monitor draws on no other.
    closed = {item[1] for item in reference_found["over"] if item[0] == "obstruction"}
    shorts = []
    for item in sorted(found["over"] - reference_found["over"]):
        for other in sorted(reference_found["over"]):
            if item[0] == other[0] == "pin" and item[4] == other[4] and item[4] not in closed \
                    and item[1] != other[1] and clip(item[5:9], other[5:9]):
                shorts.append(f"checked {describe(item)} meets the block's {describe(other)}")

    def counted(items):
        kinds = Counter(item[0] for item in items)
        return f"{kinds['pin']} pin shapes and {kinds['obstruction']} obstructed areas"

    print(f"monitor interface: compared {counted(reference_found['over'] | found['over'])} over the keep-out, "
          f"{counted(reference_found['along'] | found['along'])} along the route")
    if differences:
        layers = Counter(item[4] if item[0] == "pin" else item[1] if item[0] in ("obstruction", "route") else item[0]
                         for item, _, _ in differences)
        print("monitor interface: differences by layer: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        for line in shorts:
            print(f"monitor interface: short: {line}")
        for _, _, line in differences[:args.show]:
            print(f"monitor interface: {line}")
        if len(differences) > args.show:
            print(f"monitor interface: {len(differences) - args.show} more differences")
        fail(f"{len(differences)} shapes differ relative to the keep-out")
    print(f"monitor interface: PASS: {counted(found['over'])} over the keep-out, {counted(found['along'])} "
          "along the route, the keep-out's size and the route's place equal the block's")

if __name__ == "__main__":
    main()
