#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or final DEF."""

import argparse
import os
import re
import sys

import spares_used

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(text):
    print(f"slvt_share: FAIL: {text}", flush=True)
    sys.exit(1)


def read_components(path):
    """Name and master of each component, checked against the section's count."""
    declared = None
    masters = []
    statement = ""
    with open(path, errors="replace") as lines:
        for line in lines:
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {line.strip()}".strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"unparsed component: {statement[:100]}")
            masters.append((words[1], words[2]))
            statement = ""
        else:
            fail(f"no complete COMPONENTS section in {path}")
    if statement:
        fail(f"unfinished component: {statement[:100]}")
    if len(masters) != declared:
        fail(f"{len(masters)} components read, {declared} declared")
    return masters


def read_nets(path):
    """Statements of the NETS section."""
    statements = []
    statement = ""
    inside = False
    with open(path, errors="replace") as lines:
        for line in lines:
            if not inside:
                inside = re.match(r"NETS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            statement = f"{statement} {line.strip()}".strip()
            if statement.endswith(";"):
                statements.append(statement)
                statement = ""
        else:
            fail(f"no complete NETS section in {path}")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or final DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--spares-used", help="list of the spares that a change uses, one instance a line")
    parser.add_argument("--spare-tie", default="TIELOx1_ASAP7_75t_L", help="master of the clusters' tie cells")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        masters = read_components(args.def_path)
    except OSError as error:
        fail(str(error))
    print(f"slvt_share: {len(masters)} components in {args.def_path}", flush=True)

    # Check the list of used spares, which count as the design's cells
    used = {}
    if args.spares_used:
        used, problems = spares_used.read_list(args.spares_used)
        layout = {spares_used.plain_name(name): master for name, master in masters}
        problems += spares_used.list_problems(used, layout, args.spare_prefix)
        if not problems:
            pins_of, members_of = spares_used.def_connections(read_nets(args.def_path))
            problems += spares_used.wiring_problems(used, layout, pins_of, members_of,
                                                    spares_used.read_directions(args.lef_dir), args.spare_prefix,
                                                    args.spare_tie)
        for problem in problems:
            print(f"slvt_share: {problem}", flush=True)
        if problems:
            fail(f"{len(problems)} faults in the list of used spares {args.spares_used}")
        print(f"slvt_share: {len(used)} spares used by the change, counted with the design", flush=True)

    # Count logic cells by flavour, spares apart
    counts = {"L": 0, "R": 0, "SL": 0}
    spares = {"L": 0, "R": 0, "SL": 0}
    skipped = 0
    for name, master in masters:
        match = STANDARD_CELL.match(master)
        if not match or PHYSICAL_CELL.match(master):
            skipped += 1
            continue
        if name.startswith(args.spare_prefix) and spares_used.plain_name(name) not in used:
            spares[match.group(1)] += 1
        else:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    spare_total = sum(spares.values())
    if total == 0:
        fail("no standard cells")
    print(f"slvt_share: {total + spare_total} standard cells ({skipped} fill, tap, decap and macros left out)",
          flush=True)
    print(f"slvt_share: design {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}", flush=True)
    print(f"slvt_share: {'spares left' if used else 'spares'} {spare_total}: LVT {spares['L']}, RVT {spares['R']}, SLVT {spares['SL']}",
          flush=True)

    # Judge the higher of the shares with and without the spares
    share = 100.0 * counts["SL"] / total
    share_with_spares = 100.0 * (counts["SL"] + spares["SL"]) / (total + spare_total)
    worst = max(share, share_with_spares)
    if worst > args.limit:
        fail(f"SLVT share {worst:.1f}% is above {args.limit:g}%")
    print(f"slvt_share: PASS, SLVT share {share:.1f}% of the design's cells, {share_with_spares:.1f}% "
          f"with the spares (limit {args.limit:g}%)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
