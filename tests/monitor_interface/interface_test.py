#!/usr/bin/env python3
"""Terceira-ENC monitor interface check test"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Copies of the block
# The move puts the block's keep-out onto the square's (56.652, 72.42), and
# the band makes the route as long as the square's (72.42 um). The straps'
# shift is the square's with the block's strap offset, and the route then
# lies four tracks west.
MOVE = ("-26.784", "23.22")
BAND = "23.22"
STRAP_SHIFT = "0.216"
ROUTE_SHIFT = "0.192"

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "monitor_interface.py"
sys.dont_write_bytecode = True
sys.path.insert(0, str(CHECK.parent))
from monitor_interface import (ROUTE_LAYER, SUPPLY_USES, find_keepout, find_route,  # noqa: E402
                               microns, read_abstract, units)


def rewrite(text, change):
    """Copy an abstract with each rectangle replaced by what change gives

    change(owner, layer, box) returns the rectangles that take the place of
    box, where owner is the pin's name or OBS. A port left without a
    rectangle is dropped.
    """
    result = []
    owner = layer = port = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            owner = words[1]
        elif words == ["OBS"]:
            owner = "OBS"
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if words == ["PORT"]:
            port = [line]
            continue
        target = result if port is None else port
        if words[:1] == ["RECT"] and owner:
            box = tuple(units(word, "block") for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            target += [f"{indent}RECT  {' '.join(microns(value) for value in new)} ;"
                       for new in change(owner, layer, box)]
            continue
        target.append(line)
        if port is not None and words == ["END"]:
            if any(entry.split()[:1] == ["RECT"] for entry in port):
                result += port
            port = None
    return "\n".join(result) + "\n"


def set_header(text, keyword, value):
    """Replace or add a macro header statement next to SIZE"""
    size = re.compile(r"^(\s*)SIZE .*;$", re.M)
    if len(size.findall(text)) != 1:
        sys.exit("monitor interface test: FAIL: the block's abstract has no single SIZE")
    if keyword == "SIZE":
        return size.sub(lambda match: f"{match.group(1)}SIZE {value} ;", text)
    return size.sub(lambda match: f"{match.group(1)}{keyword} {value} ;\n{match.group(0)}", text)


def translated(text, dx, dy):
    """Move every shape by (dx, dy), with the origin moving the outline along"""
    text = rewrite(text, lambda owner, layer, box: [(box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)])
    return set_header(text, "ORIGIN", f"{microns(-dx)} {microns(-dy)}")


def stretched(text, block, height):
    """Insert a band of the given height across the block at the keep-out's north edge"""
    keepout = find_keepout(block)
    die = block["die"]

    def lift(value):
        return value + height if value > keepout[3] else value

    text = rewrite(text, lambda owner, layer, box: [(box[0], lift(box[1]), box[2], lift(box[3]))])
    return set_header(text, "SIZE", f"{microns(die[2] - die[0])} BY {microns(die[3] - die[1] + height)}")


def shifted_straps(text, block, shift, route_shift):
    """Move the M5 strap pins and the route's gap west, as a grid of another phase would"""
    keepout = find_keepout(block)
    route, _ = find_route(block, keepout)
    straps = {}
    for name, _, use, layer, box in block["pins"]:
        if use in SUPPLY_USES and layer == ROUTE_LAYER:
            straps.setdefault(name, []).append(box[0])
    if len(straps) != 2 or any(len(places) < 2 for places in straps.values()):
        sys.exit(f"monitor interface test: FAIL: expected VDD and VSS strap pins on {ROUTE_LAYER}, found {straps}")
    pitches = {name: {b - a for a, b in zip(sorted(places), sorted(places)[1:])} for name, places in straps.items()}
    if any(len(found) != 1 for found in pitches.values()):
        sys.exit(f"monitor interface test: FAIL: the strap pins lie on no single pitch: {pitches}")

    # Keep a moved strap inside the keep-out, and let one enter at either end
    def change(owner, layer, box):
        if layer != ROUTE_LAYER:
            return [box]
        if owner == "OBS":
            return [tuple(value - route_shift if index % 2 == 0 and value in (route[0], route[2]) else value
                          for index, value in enumerate(box))]
        if owner not in straps:
            return [box]
        pitch = next(iter(pitches[owner]))
        steps = [0]
        if box[0] == min(straps[owner]):
            steps.append(-pitch)
        if box[0] == max(straps[owner]):
            steps.append(pitch)
        moved = [(box[0] + step - shift, box[1], box[2] + step - shift, box[3]) for step in steps]
        return [new for new in moved if new[0] >= keepout[0] and new[2] <= keepout[2]]

    return rewrite(text, change)


def run_check(name, abstract, reference):
    print(f"monitor interface test: {name}: {abstract} against {reference}", flush=True)
    result = subprocess.run([sys.executable, str(CHECK), "--abstract", str(abstract), "--reference", str(reference)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("monitor interface: check:") or "differ" in line or "only:" in line \
                or "short:" in line or "PASS" in line or "FAIL" in line:
            print(f"  {line}")
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="the block's abstract")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Write the copies of the block's abstract
    text = Path(args.block).read_text()
    block = read_abstract(args.block)
    dx, dy = (units(value, "move") for value in MOVE)
    band = units(BAND, "band")
    keepout = find_keepout(block)
    route, _ = find_route(block, keepout)
    cases = {
        "moved": translated(text, dx, dy),
        "straps_west": shifted_straps(text, block, units(STRAP_SHIFT, "strap shift"),
                                      units(ROUTE_SHIFT, "route shift")),
        "moved_longer_route": translated(stretched(text, block, band), dx, dy),
    }
    for name, copy in cases.items():
        (work / f"{name}.lef").write_text(f"# Written by tests/monitor_interface/interface_test.py\n{copy}")
        print(f"monitor interface test: wrote {work / name}.lef")

    # Run the check on each, expecting the straps moved west to fail
    failures = []
    code, output = run_check("(a) block against itself", args.block, args.block)
    if code != 0:
        failures.append("(a) the block fails against itself")
    code, output = run_check(f"(b) block moved by ({MOVE[0]}, {MOVE[1]})", work / "moved.lef", args.block)
    if code != 0:
        failures.append("(b) the moved block fails")
    code, output = run_check(f"(c) straps {STRAP_SHIFT} um west, route {ROUTE_SHIFT} um west",
                             work / "straps_west.lef", args.block)
    expected = ["FAIL: ", "shapes differ relative to the keep-out", "11 M5 strap pins (5 VDD, 6 VSS)",
                "short: checked pin VDD",
                f"x {microns(route[0] - keepout[0] - units(ROUTE_SHIFT, 'route shift'))} to "
                f"{microns(route[2] - keepout[0] - units(ROUTE_SHIFT, 'route shift'))} from the keep-out's west edge"]
    if code == 0:
        failures.append("(c) the straps moved west pass")
    elif not all(part in output for part in expected):
        failures.append("(c) fails, but not with eleven strap pins, a short and the route four tracks west")
    code, output = run_check(f"(d) block moved and its route {BAND} um longer", work / "moved_longer_route.lef",
                             args.block)
    if code != 0:
        failures.append("(d) the moved block with a longer route fails")
    elif f"{microns(block['die'][3] - keepout[3] + band)} um long" not in output:
        failures.append("(d) passes, but the route's length is not the stretched one")

    if failures:
        for failure in failures:
            print(f"monitor interface test: {failure}")
        sys.exit(f"monitor interface test: FAIL: {len(failures)} of 4 cases")
    print("monitor interface test: PASS: (a), (b) and (d) pass, (c) fails on its strap pins and route")


if __name__ == "__main__":
    main()
