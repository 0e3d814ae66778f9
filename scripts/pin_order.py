#!/usr/bin/env python3
"""Pin order of the routed block."""

import argparse
import re
import sys

EDGES = ["south", "east", "north", "west"]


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
    text = open(path).read()
    block = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not block:
        return None, set()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", block.group(1))
    names = set(re.findall(r"^\s*PIN (\S+)\s*$", block.group(1), re.M))
    return (float(size.group(1)), float(size.group(2))), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", help="abstract to hold to the DEF's pins and outline")
    parser.add_argument("--macro", default="terceira_enc")
    args = parser.parse_args()
    failures = []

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

    # Hold the abstract to the DEF
    if args.lef:
        size, names = read_lef(args.lef, args.macro)
        expected = {pin["name"] for pin in pins}
        if size is None:
            failures.append(f"{args.lef}: no macro {args.macro}")
        else:
            print(f"pin order: {args.lef} has {len(names)} pins, size {size[0]:g} x {size[1]:g} um")
            if abs(size[0] - (die[2] - die[0])) > 1e-6 or abs(size[1] - (die[3] - die[1])) > 1e-6:
                failures.append(f"LEF size {size[0]:g} x {size[1]:g} differs from the die")
            for name in sorted(expected - names):
                failures.append(f"LEF lacks pin {name}")
            for name in sorted(names - expected):
                failures.append(f"LEF has extra pin {name}")

    for failure in failures:
        print(f"pin order: FAIL {failure}")
    print(f"pin order: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
