#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or final DEF."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(text):
    print(f"slvt_share: FAIL: {text}", flush=True)
    sys.exit(1)


def read_components(path):
    """Master of each component, checked against the section's count."""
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
            masters.append(words[2])
            statement = ""
        else:
            fail(f"no complete COMPONENTS section in {path}")
    if statement:
        fail(f"unfinished component: {statement[:100]}")
    if len(masters) != declared:
        fail(f"{len(masters)} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or final DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = read_components(args.def_path)
    except OSError as error:
        fail(str(error))
    print(f"slvt_share: {len(masters)} components in {args.def_path}", flush=True)

    # Count logic cells by flavour
    counts = {"L": 0, "R": 0, "SL": 0}
    skipped = 0
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match or PHYSICAL_CELL.match(master):
            skipped += 1
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail("no standard cells")
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} standard cells ({skipped} fill, tap, decap and macros left out): "
          f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}", flush=True)

    if share > args.limit:
        fail(f"SLVT share {share:.1f}% is above {args.limit:g}%")
    print(f"slvt_share: PASS, SLVT share {share:.1f}% (limit {args.limit:g}%)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
