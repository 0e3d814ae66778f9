#!/usr/bin/env python3
"""Spare cell clusters of a layout, their reach over the rows and their isolation."""

import argparse
import collections
import glob
import os
import re
import sys
import textwrap

import numpy

import spares_used

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)")
SAMPLE_STEP = 0.5
# Largest side of a cluster's box, in um
CLUSTER_SPAN = 10.0


def report(text):
    print(f"spare cells: {text}", flush=True)


def fail(text):
    print(f"spare cells: FAIL {text}", flush=True)
    sys.exit(1)


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        match = re.match(r"(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef(lef_dir):
    """Size and pin directions of every cell master."""
    sizes = {}
    directions = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions


def read_def(path):
    """Header lines and the statements of each section."""
    header = []
    sections = {}
    current = None
    skipped = None
    statement = ""
    for line in open(path, errors="replace"):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if skipped:
            if words[0] == "END" and len(words) > 1 and words[1] == skipped:
                skipped = None
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            elif words[0] in ("PINS", "VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                              "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                skipped = words[0]
            else:
                header.append(stripped)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            if statement:
                fail(f"unfinished statement in {current}: {statement[:100]}")
            current = None
            continue
        statement = f"{statement} {stripped}".strip()
        if statement.endswith(";"):
            sections[current].append(statement)
            statement = ""
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            fail(f"no {name} section in {path}")
    return header, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's and the macros' LEF files")
    parser.add_argument("--out", help="report in reStructuredText")
    parser.add_argument("--spares-used", help="list of the spares that a change uses, one instance a line")
    args = parser.parse_args()

    for path in (args.def_path, args.config, args.lef_dir):
        if not os.path.exists(path):
            fail(f"missing {path}")
    settings = read_settings(args.config)
    for name in ("SPARE_PREFIX", "SPARE_REACH", "SPARE_CELLS", "SPARE_TIE", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in settings:
            fail(f"no {name} in {args.config}")
    prefix = settings["SPARE_PREFIX"]
    reach = float(settings["SPARE_REACH"])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    words = settings["SPARE_CELLS"].split()
    mix = collections.Counter({master: int(count) for master, count in zip(words[0::2], words[1::2])})
    mix[settings["SPARE_TIE"]] += 1

    used = {}
    if args.spares_used:
        used, problems = spares_used.read_list(args.spares_used)
        for problem in problems:
            print(f"spare cells: FAIL {problem}", flush=True)
        if problems:
            fail(f"{len(problems)} faults in the list of used spares")
        report(f"{len(used)} spares used by the change, from {args.spares_used}")

    sizes, directions = read_lef(args.lef_dir)
    report(f"reading {args.def_path}")
    header, sections = read_def(args.def_path)

    # Rows and outline
    units = None
    site_height = None
    rows = []
    for line in header:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            rows.append([float(words[3]), float(words[4]), int(words[7]), float(words[11]), words[2]])
    if units is None or not rows:
        fail("no UNITS or ROW statements")
    site_name = rows[0][4]
    for path in glob.glob(os.path.join(args.lef_dir, "*.lef")):
        match = re.search(r"SITE\s+%s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)" % re.escape(site_name), open(path).read(), re.S)
        if match:
            site_height = float(match.group(2))
    if site_height is None:
        fail(f"no size for site {site_name}")
    rows = [(x / units, y / units, (x + count * step) / units, y / units + site_height) for x, y, count, step, _ in rows]

    # Components
    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not match:
            fail(f"unparsed component: {statement[:100]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        location = None
        if place:
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(place.group(2)) / units, float(place.group(3)) / units
            location = (place.group(1), x, y, x + width, y + height)
        components[name.replace("\\", "")] = (master, location)
    report(f"{len(components)} components, {len(rows)} rows")

    # Keep-out, monitor route and macros with their halos
    blocked = []
    keepouts = []
    routes = []
    for statement in sections.get("BLOCKAGES", []):
        boxes = [tuple(float(value) / units for value in box)
                 for box in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        if re.search(r"-\s+PLACEMENT", statement) and "SOFT" not in statement and "PARTIAL" not in statement:
            keepouts.extend(boxes)
        elif re.search(r"-\s+LAYER\s+M5\b", statement):
            routes.extend(boxes)
    if len(keepouts) != 1:
        fail(f"{len(keepouts)} hard placement blockages, expected the keep-out alone")
    keepout = keepouts[0]
    routes = [box for box in routes if not (keepout[0] <= box[0] and box[2] <= keepout[2]
                                            and keepout[1] <= box[1] and box[3] <= keepout[3])]
    if len(routes) != 1:
        fail(f"{len(routes)} M5 obstructions outside the keep-out, expected the monitor route alone")
    blocked = [keepout, routes[0]]
    macros = 0
    for master, location in components.values():
        if MACRO_CELL.match(master):
            if location is None:
                fail(f"unplaced macro {master}")
            blocked.append((location[1] - halo_x, location[2] - halo_y, location[3] + halo_x, location[4] + halo_y))
            macros += 1

    # Sample the rows
    points = []
    for x1, y1, x2, y2 in rows:
        xs = numpy.arange(x1 + SAMPLE_STEP / 2, x2, SAMPLE_STEP)
        ys = numpy.full(xs.shape, (y1 + y2) / 2)
        points.append(numpy.stack([xs, ys], axis=1))
    points = numpy.concatenate(points)
    keep = numpy.ones(len(points), dtype=bool)
    for box in blocked:
        keep &= ~((points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
    points = points[keep]
    report(f"{len(points)} row samples every {SAMPLE_STEP} um, outside {macros} macros with their halos, "
           f"the keep-out and the monitor route")

    # Clusters by name
    failures = []
    clusters = collections.defaultdict(dict)
    for name, (master, location) in components.items():
        if not name.startswith(prefix):
            continue
        match = re.match(re.escape(prefix) + r"(\d+)_", name)
        if not match:
            failures.append(f"{name} does not name its cluster")
            continue
        if location is None or location[0] != "FIXED":
            failures.append(f"{name} is not fixed")
            continue
        clusters[int(match.group(1))][name] = (master, location)
    if not clusters:
        fail(f"no spare cells named {prefix}* in {args.def_path}")
    spares = sum(len(cells) for cells in clusters.values())
    placed = sum(1 for master, location in components.values()
                 if not PHYSICAL_CELL.match(master) and not MACRO_CELL.match(master))
    if not used:
        report(f"{spares} spare cells in {len(clusters)} clusters; {placed} placed cells, "
               f"{placed - spares} of the design and {spares} spares ({100.0 * spares / placed:.2f}%)")

    # Check the list against the layout
    # A used spare counts as a cell of the design.
    if used:
        masters = {name: master for name, (master, location) in components.items()}
        failures += spares_used.list_problems(used, masters, prefix)
        left = spares - len([name for name in used if name in masters and name.startswith(prefix)])
        report(f"{spares} spare cells in {len(clusters)} clusters; {placed} placed cells, "
               f"{placed - left} of the design with {spares - left} used spares, and {left} spares left "
               f"({100.0 * left / placed:.2f}%)")

    # Check each cluster's mix and size
    centres = {}
    for index, cells in sorted(clusters.items()):
        boxes = numpy.array([location[1:] for master, location in cells.values()])
        box = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())
        centres[index] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box)
        counts = collections.Counter(master for master, location in cells.values())
        if counts != mix:
            failures.append(f"cluster {index} holds {dict(counts - mix)} more and {dict(mix - counts)} fewer than the mix")
        if box[2] - box[0] > CLUSTER_SPAN or box[3] - box[1] > CLUSTER_SPAN:
            failures.append(f"cluster {index} spans {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")

    # Check that each spare's nets stay inside its cluster
    # Every input is on the cluster's tie net, every output but the clock
    # gate's is open, and no net joins a spare to the design. A used spare
    # may be joined to anything.
    if used:
        pins_of, members_of = spares_used.def_connections(sections["NETS"])
        failures += spares_used.wiring_problems(used, masters, pins_of, members_of, directions, prefix,
                                                settings["SPARE_TIE"])
    else:
        pins_of = collections.defaultdict(dict)
        for statement in sections["NETS"]:
            words = statement.split()
            net = words[1].replace("\\", "")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)", statement.split("+ ROUTED")[0])
            members = [instance.replace("\\", "") for instance, pin in connections]
            spare_members = [member for member in members if member.startswith(prefix)]
            if not spare_members:
                continue
            clusters_on_net = {re.match(re.escape(prefix) + r"(\d+)_", member).group(1) for member in spare_members}
            if len(spare_members) != len(members) or len(clusters_on_net) != 1:
                failures.append(f"net {net} joins spares of {sorted(clusters_on_net)} to "
                                f"{[member for member in members if not member.startswith(prefix)][:3]}")
            for instance, pin in connections:
                instance = instance.replace("\\", "")
                if instance.startswith(prefix):
                    pins_of[instance][pin] = net
        tie = settings["SPARE_TIE"]
        for index, cells in sorted(clusters.items()):
            tie_nets = {pins_of[name].get("L") for name, (master, location) in cells.items() if master == tie}
            tie_nets.discard(None)
            if len(tie_nets) != 1:
                failures.append(f"cluster {index} has {len(tie_nets)} tie nets")
                continue
            tie_net = tie_nets.pop()
            for name, (master, location) in cells.items():
                for pin, direction in directions.get(master, {}).items():
                    net = pins_of[name].get(pin)
                    if direction == "INPUT" and net != tie_net:
                        failures.append(f"{name}/{pin} is on {net}, not on the cluster's tie net")
                    elif direction == "OUTPUT" and master != tie and net is not None and not master.startswith("ICG"):
                        failures.append(f"{name}/{pin} drives {net}")

    # Reach of the clusters and of each kind
    # After a change, only the clusters that keep a spare besides their tie
    # count, and each kind's reach is taken from the spares left.
    live = {index for index, cells in clusters.items()
            if any(name not in used and master != settings["SPARE_TIE"] for name, (master, location) in cells.items())}
    centre_array = numpy.array([(x, y) for index, (x, y, box) in centres.items() if index in live])
    reach_of_point = numpy.full(len(points), numpy.inf)
    for centre in centre_array:
        reach_of_point = numpy.minimum(reach_of_point, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    worst = int(numpy.argmax(reach_of_point))
    cluster_reach = float(reach_of_point[worst])
    worst_point = points[worst]
    if used:
        report(f"{len(live)} of {len(clusters)} clusters keep spares; farthest row point from their centres: "
               f"{cluster_reach:.2f} um at ({worst_point[0]:.2f} {worst_point[1]:.2f}), bound {reach:g} um")
    else:
        report(f"farthest row point from a cluster's centre: {cluster_reach:.2f} um at "
               f"({worst_point[0]:.2f} {worst_point[1]:.2f}), bound {reach:g} um")
    if cluster_reach > reach:
        failures.append(f"row point ({worst_point[0]:.2f} {worst_point[1]:.2f}) lies {cluster_reach:.2f} um "
                        f"from the nearest cluster, more than {reach:g} um")
    kinds = collections.defaultdict(list)
    kinds_left = collections.defaultdict(list)
    for cells in clusters.values():
        for name, (master, location) in cells.items():
            centre = ((location[1] + location[3]) / 2, (location[2] + location[4]) / 2)
            kinds[master].append(centre)
            if name not in used:
                kinds_left[master].append(centre)

    def farthest(centres_of_kind):
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in centres_of_kind:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        return float(nearest.max())

    kind_reach = {}
    reach_left = {}
    for master, centres_of_kind in sorted(kinds.items()):
        kind_reach[master] = farthest(centres_of_kind)
        if not used:
            report(f"{master}: {len(centres_of_kind)} cells, farthest row point {kind_reach[master]:.2f} um")
            continue
        reach_left[master] = farthest(kinds_left[master])
        beyond = ", beyond the bound" if reach_left[master] > reach else ""
        report(f"{master}: {len(centres_of_kind)} cells, {len(centres_of_kind) - len(kinds_left[master])} used, "
               f"farthest row point {kind_reach[master]:.2f} um, {reach_left[master]:.2f} um from those left{beyond}")

    if args.out:
        write_report(args, clusters, centres, mix, kinds, kind_reach, cluster_reach, reach, spares, placed)
        if used:
            write_change(args, used, clusters, kinds, kinds_left, kind_reach, reach_left, live, cluster_reach, reach)
        report(f"wrote {args.out}")
    for failure in failures[:20]:
        print(f"spare cells: FAIL {failure}", flush=True)
    if failures:
        fail(f"{len(failures)} failures")
    if used:
        print(f"spare cells: PASS, {spares} spares in {len(clusters)} clusters, {len(used)} used and "
              f"{spares - len(used)} left, every row point within {cluster_reach:.2f} um of a cluster that "
              f"keeps spares", flush=True)
    else:
        print(f"spare cells: PASS, {spares} spares in {len(clusters)} clusters, every row point within "
              f"{cluster_reach:.2f} um of a cluster", flush=True)
    return 0


def short(master):
    return re.sub(r"_ASAP7_75t_", "_", master)


def write_report(args, clusters, centres, mix, kinds, kind_reach, cluster_reach, reach, spares, placed):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lines = [f".. Generated by scripts/spare_cells.py from {os.path.relpath(os.path.abspath(args.def_path), root)}; "
             f"do not edit.", ""]
    lines += ["Spare cell report", "=================", ""]
    lines += textwrap.wrap(
        f"{spares:,} spare cells in {len(clusters)} clusters, {100.0 * spares / placed:.2f}% of "
        f"{placed:,} placed cells. Every point of the rows lies within {cluster_reach:.2f} um of a "
        f"cluster's centre (bound {reach:g} um). Distances are Euclidean, from points every "
        f"{SAMPLE_STEP} um along the middle of each row, outside the macros with their halos, the "
        f"keep-out and the monitor route, to the centre of a cluster's box or of a cell.", 100) + [""]
    lines += [".. list-table:: Spare cells by kind", "   :header-rows: 1", "",
              "   * - Cell", "     - In a cluster", "     - In all", "     - Farthest row point (um)"]
    for master in sorted(kinds, key=lambda name: (-kind_reach[name], name)):
        lines += [f"   * - {short(master)}", f"     - {mix[master]}", f"     - {len(kinds[master])}",
                  f"     - {kind_reach[master]:.2f}"]
    lines += [""]
    lines += [".. list-table:: Clusters", "   :header-rows: 1", "",
              "   * - Cluster", "     - Centre x (um)", "     - Centre y (um)", "     - Box (um)", "     - Cells"]
    for index, cells in sorted(clusters.items()):
        x, y, box = centres[index]
        counts = collections.Counter(master for master, location in cells.values())
        cells_text = f"{len(cells)}, the mix above" if counts == mix else \
            f"{len(cells)}: " + ", ".join(f"{short(master)} {count}" for master, count in sorted(counts.items()))
        lines += [f"   * - {index}", f"     - {x:.2f}", f"     - {y:.2f}",
                  f"     - {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}", f"     - {cells_text}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")



def write_change(args, used, clusters, kinds, kinds_left, kind_reach, reach_left, live, cluster_reach, reach):
    """Add the spares that a change uses, and the reach of those left, to the report."""
    lines = ["", "Spares after the change", "-----------------------", ""]
    lines += textwrap.wrap(
        f"The change uses {len(used)} spares, listed in {os.path.basename(args.spares_used)}. "
        f"{len(live)} clusters keep a spare besides their tie, and every point of the rows lies within "
        f"{cluster_reach:.2f} um of one of them (bound {reach:g} um). The reach of each kind is taken again "
        f"from the cells left. It is reported, not bounded.", 100) + [""]
    lines += [".. list-table:: Spares by kind after the change", "   :header-rows: 1", "",
              "   * - Cell", "     - Used", "     - Left", "     - Farthest row point (um)",
              "     - After the change (um)"]
    for master in sorted(kinds, key=lambda name: (-reach_left[name], name)):
        after = f"{reach_left[master]:.2f}" if kinds_left[master] else "none left"
        lines += [f"   * - {short(master)}", f"     - {len(kinds[master]) - len(kinds_left[master])}",
                  f"     - {len(kinds_left[master])}", f"     - {kind_reach[master]:.2f}", f"     - {after}"]
    lines += ["", ".. list-table:: Spares used", "   :header-rows: 1", "",
              "   * - Instance", "     - Cluster", "     - Use"]
    for name, (master, note) in sorted(used.items()):
        cluster = [index for index, cells in clusters.items() if name in cells]
        lines += [f"   * - {name}", f"     - {cluster[0] if cluster else ''}", f"     - {note}"]
    with open(args.out, "a") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
