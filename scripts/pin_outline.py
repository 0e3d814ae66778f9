#!/usr/bin/env python3
"""Signal pins of the block moved with their edges into another outline."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

MARGIN = 1.08
KEEPOUT_X_FRACTION = 0.4
KEEPOUT_SIZE = 15.0
TRACK_PITCH = 0.048
EDGE_TOLERANCE = 0.5


def keepout_corner(width, height, steps, phases):
    """The keep-out's lower-left corner, snapped to the block's grid as the floorplan does."""
    nominal = (MARGIN + KEEPOUT_X_FRACTION * (width - 2 * MARGIN) - KEEPOUT_SIZE / 2, height / 2.0 - KEEPOUT_SIZE / 2)
    return [phase + round((value - phase) / step) * step for value, step, phase in zip(nominal, steps, phases)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="the block's pin file")
    parser.add_argument("--from-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--to-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--config", required=True, help="layout settings with the keep-out grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    steps = [float(value) for value in settings["KEEPOUT_STEP"].split()]
    phases = [float(value) for value in settings["KEEPOUT_PHASE"].split()]

    # Shifts of each edge's pins
    # The pins move with the keep-out, the south edge's across and the west and
    # east edges' up, so they keep their distance from it. The keep-out moves
    # by whole steps of the block's grid, so every pin stays on its track and
    # each edge keeps its order and spacing.
    from_width, from_height = args.from_die
    to_width, to_height = args.to_die
    from_corner = keepout_corner(from_width, from_height, steps, phases)
    to_corner = keepout_corner(to_width, to_height, steps, phases)
    dx = round((to_corner[0] - from_corner[0]) / TRACK_PITCH) * TRACK_PITCH
    dy = round((to_corner[1] - from_corner[1]) / TRACK_PITCH) * TRACK_PITCH
    print(f"pin outline: {from_width:g} x {from_height:g} um to {to_width:g} x {to_height:g} um, "
          f"south pins by {dx:+.3f} um, west and east pins by {dy:+.3f} um")

    # Read the pins and move them with their edges
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
    pins = []
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for line in open(args.pins):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            print(f"pin outline: FAIL unread line {line}")
            sys.exit(1)
        name, layer = match.group(1), match.group(2)
        x, y, width, height = (float(value) for value in match.group(3, 4, 5, 6))
        distances = {"west": x, "east": from_width - x, "south": y, "north": from_height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_TOLERANCE:
            print(f"pin outline: FAIL {name} lies {distances[edge]:.3f} um inside the die")
            sys.exit(1)
        if edge == "south":
            x += dx
        elif edge == "north":
            x += dx
            y += to_height - from_height
        elif edge == "west":
            y += dy
        else:
            x += to_width - from_width
            y += dy
        counts[edge] += 1
        pins.append([name, layer, x, y, width, height, edge])
    if not pins:
        print("pin outline: FAIL no pin read")
        sys.exit(1)

    # Pull pins past the core's east end back onto the edge
    # A narrower die can leave the block's easternmost south pins beyond it.
    # They move west together by whole tracks, so they keep their spacing and
    # stay east of every other pin of the edge.
    east_end = to_width - MARGIN
    for edge in ("south", "north"):
        beyond = [pin for pin in pins if pin[6] == edge and pin[2] > east_end]
        if not beyond:
            continue
        pull = TRACK_PITCH * math.ceil((max(pin[2] for pin in beyond) - east_end) / TRACK_PITCH - 1e-9)
        rest = [pin[2] for pin in pins if pin[6] == edge and pin[2] <= east_end]
        for pin in beyond:
            pin[2] -= pull
        if rest and min(pin[2] for pin in beyond) <= max(rest):
            print(f"pin outline: FAIL the {edge} pins pulled back by {pull:.3f} um overtake the others")
            sys.exit(1)
        print(f"pin outline: {len(beyond)} {edge} pins past the core's east end pulled back by {pull:.3f} um: "
              + ", ".join(pin[0] for pin in beyond))

    lines = []
    for name, layer, x, y, width, height, edge in pins:
        if not (MARGIN <= x <= to_width - MARGIN or MARGIN <= y <= to_height - MARGIN):
            print(f"pin outline: FAIL {name} falls outside the core's span at ({x:.4f}, {y:.4f})")
            sys.exit(1)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                     f"-pin_size {{{width:.4f} {height:.4f}}}")

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/pin_outline.py from flow/pins.tcl for a {to_width:g} x {to_height:g} um die\n")
        handle.write("# Signal pins, each fixed at its centre, layer and size\n")
        handle.write("\n".join(lines) + "\n")
    print("pin outline: " + ", ".join(f"{count} {edge}" for edge, count in counts.items())
          + f" pins written to {args.out}")


if __name__ == "__main__":
    main()
