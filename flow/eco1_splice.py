#!/usr/bin/env python3
"""Terceira-ENC change 1 wiring splice"""

import argparse
import re
import sys

NET = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start) + 1
    entries = {}
    order = []
    for match in NET.finditer(text, start, end):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if sum(len(entry) for entry in entries.values()) != end - start:
        sys.exit(f"eco splice: {path}: NETS section not read in full")
    return text, start, end, entries, order


def connections(entry):
    return re.split(r"\+ ROUTED|;", entry, maxsplit=1)[0].split()


def layers(entry):
    routing = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    vias = set(re.findall(r"\) (\S*[Vv][Ii][Aa]\S*)", entry))
    return routing, vias


parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--base", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the three DEFs and the changed nets
text, start, end, edited, order = nets(args.edited)
_, _, _, routed, _ = nets(args.routed)
_, _, _, base, _ = nets(args.base)
names = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
escaped = {name: name.replace("[", "\\[").replace("]", "\\]") for name in names}
print(f"eco splice: {len(names)} changed nets of {len(order)}")

# Check that every other net keeps its release wiring
kept = 0
for name in order:
    if name in escaped.values():
        continue
    if edited[name] != base.get(name):
        sys.exit(f"eco splice: {name} differs from the release database")
    kept += 1
print(f"eco splice: {kept} nets keep their wires")

# Put in the changed nets' new wiring
routing = set()
vias = set()
for name in names:
    key = escaped[name]
    if key not in edited or key not in routed:
        sys.exit(f"eco splice: {name} is missing from a DEF")
    if connections(routed[key]) != connections(edited[key]):
        sys.exit(f"eco splice: {name} has other connections in the routed DEF")
    if "+ ROUTED" not in routed[key]:
        sys.exit(f"eco splice: {name} is not routed")
    edited[key] = routed[key]
    net_routing, net_vias = layers(routed[key])
    routing |= net_routing
    vias |= net_vias
print(f"eco splice: changed nets routed on {' '.join(sorted(routing))}")
print(f"eco splice: changed nets use vias {' '.join(sorted(vias))}")
with open(args.out, "w") as out:
    out.write(text[:start] + "".join(edited[name] for name in order) + text[end:])
print(f"eco splice: wrote {args.out}")
