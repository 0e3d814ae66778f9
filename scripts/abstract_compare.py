#!/usr/bin/env python3
"""Terceira-ENC abstract comparison"""

import argparse
import re
import sys


def blocks(path):
    """Read a LEF macro into its header, pin and obstruction blocks"""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"abstract: FAIL: no macro in {path}")
    found = {}
    header = []
    current = None
    for line in macro.group(2).splitlines():
        start = re.match(r"\s*(PIN \S+|OBS)\s*$", line)
        if current is None and start:
            current = start.group(1)
            found[current] = [line.strip()]
            continue
        if current is None:
            header.append(line.strip())
            continue
        found[current].append(line.strip())
        ending = "END " + current.split()[1] if current.startswith("PIN") else "END"
        if line.strip() == ending:
            current = None
    if current is not None:
        sys.exit(f"abstract: FAIL: {path}: {current} does not end")
    found["header"] = header
    return macro.group(1), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    # Compare every block, whatever its order in the file
    name_before, before = blocks(args.before)
    name_after, after = blocks(args.after)
    print(f"abstract: {args.before}: macro {name_before}, {len(before) - 1} blocks")
    print(f"abstract: {args.after}: macro {name_after}, {len(after) - 1} blocks")
    differences = []
    if name_before != name_after:
        differences.append(f"macro {name_before} against {name_after}")
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            differences.append(f"{key} in one abstract only")
        elif before[key] != after[key]:
            differences.append(f"{key} differs")
    for line in differences[:20]:
        print(f"abstract: {line}")
    pins = sum(1 for key in before if key.startswith("PIN"))
    shapes = sum(1 for line in before.get("OBS", []) if line.startswith(("RECT", "POLYGON")))
    if differences:
        sys.exit(f"abstract: FAIL: {len(differences)} blocks differ")
    print(f"abstract: PASS: {pins} pins and {shapes} obstruction shapes unchanged")


if __name__ == "__main__":
    main()
