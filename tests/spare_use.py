#!/usr/bin/env python3
"""Spare cells wired into a copy of a layout."""

import argparse
import math
import os
import re
import sys

FLAG_CLUSTER = 21
GATE_CLUSTER = 22
PREFIX = "spare_"
OUTPUT_PINS = ("Y", "QN", "GCLK", "H", "L")


def report(text):
    print(f"spare use: {text}", flush=True)


def fail(text):
    print(f"spare use: FAIL {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def section(text, name):
    """Start and end of a DEF section's body."""
    start = text.index(f"\n{name} ")
    start = text.index("\n", start + 1) + 1
    end = text.index(f"\nEND {name}", start)
    return start, end


def read_layout(text):
    """Components with their places, and the connections of every net."""
    start, end = section(text, "COMPONENTS")
    components = {}
    raw_names = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end], re.M):
        components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
        raw_names[plain(match.group(1))] = match.group(1)
    start, end = section(text, "NETS")
    statements = re.findall(r"[^;]*;\n?", text[start:end])
    pins_of = {}
    members_of = {}
    for statement in statements:
        net = plain(statement.split()[1])
        members = [(plain(instance), pin) for instance, pin in
                   re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0])]
        members_of[net] = members
        for instance, pin in members:
            pins_of.setdefault(instance, {})[pin] = net
    return components, raw_names, pins_of, members_of


def clock_root(net, pins_of, members_of):
    """The port at the root of a clock net, through buffers and clock gates."""
    for step in range(64):
        ports = [pin for instance, pin in members_of.get(net, []) if instance == "PIN"]
        if ports:
            return ports[0]
        drivers = [instance for instance, pin in members_of.get(net, []) if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None
        pins = pins_of[drivers[0]]
        net = pins.get("A", pins.get("CLK"))
    return None


def choose_pair(components, pins_of, members_of, near):
    """Two consecutive flops on clk near a point, the second's SI on the first's QN."""
    candidates = []
    for name, (master, x, y) in components.items():
        if not master.startswith("SDF") or name.startswith(PREFIX):
            continue
        pins = pins_of.get(name, {})
        link = pins.get("QN")
        following = [instance for instance, pin in members_of.get(link, []) if pin == "SI"
                     and components.get(instance, ("",))[0].startswith("SDF")]
        nets = [pins.get(pin) for pin in ("CLK", "SE", "QN", "D")]
        if len(following) != 1 or not all(net and re.fullmatch(r"\w+", net) for net in nets):
            continue
        candidates.append((math.hypot(x - near[0], y - near[1]), name, following[0]))
    for distance, first, second in sorted(candidates):
        if clock_root(pins_of[first]["CLK"], pins_of, members_of) == "clk":
            return first, second
    fail("no pair of flops on clk")


def design_nets(components, pins_of, members_of, near, count, avoid):
    """Data nets of flops near a point, with a single driver and plain names."""
    found = []
    flops = sorted((math.hypot(x - near[0], y - near[1]), name) for name, (master, x, y) in components.items()
                   if master.startswith("SDF") and not name.startswith(PREFIX))
    for distance, name in flops:
        net = pins_of[name].get("D")
        if not net or net in avoid or net in found or not re.fullmatch(r"\w+", net):
            continue
        drivers = [instance for instance, pin in members_of[net] if pin in OUTPUT_PINS]
        if len(drivers) == 1 and not drivers[0].startswith(PREFIX):
            found.append(net)
        if len(found) == count:
            return found
    fail("too few data nets near the spares")


def change(components, pins_of, members_of, off_chain):
    """The pin moves of the change, and its list of used spares."""
    flag = f"{PREFIX}{FLAG_CLUSTER}_SDFHx1_0"
    merge = f"{PREFIX}{FLAG_CLUSTER}_AO32x1_0"
    invert = f"{PREFIX}{FLAG_CLUSTER}_INVx1_0"
    one = f"{PREFIX}{FLAG_CLUSTER}_TIEHIx1_0"
    keep = f"{PREFIX}{GATE_CLUSTER}_OAI21x1_0"
    for name in (flag, merge, invert, one, keep):
        if name not in components:
            fail(f"no spare {name}")
    near = components[flag][1:]
    first, second = choose_pair(components, pins_of, members_of, near)
    report(f"{flag} goes between {first} and {second} on a leaf of clk ({pins_of[first]['CLK']})")
    avoid = {pins_of[first]["D"], pins_of[second]["D"]}
    saturated, lane, clear_low, clear_high = design_nets(components, pins_of, members_of, near, 4, avoid)
    moves = [
        (flag, "CLK", pins_of[first]["CLK"]),
        (flag, "SE", pins_of[first]["SE"]),
        (flag, "SI", pins_of[first]["QN"]),
        (second, "SI", "change_flag_qn"),
        (flag, "QN", "change_flag_qn"),
        (flag, "D", "change_flag_next"),
        (merge, "Y", "change_flag_next"),
        (merge, "A1", saturated),
        (merge, "A2", "change_one"),
        (merge, "A3", lane),
        (merge, "B1", "change_flag"),
        (merge, "B2", "change_keep"),
        (one, "H", "change_one"),
        (invert, "A", "change_flag_qn"),
        (invert, "Y", "change_flag"),
        (keep, "A1", clear_low),
        (keep, "A2", clear_high),
        (keep, "Y", "change_keep"),
    ]
    if off_chain:
        moves = [move for move in moves if move[1] != "SI"]
    used = [
        (flag, "saturated flag"),
        (merge, "flag next state"),
        (invert, "flag from its QN"),
        (one, "constant 1"),
        (keep, "hold unless cleared, B kept on its tie"),
    ]
    return moves, used, (first, second)


def edit_def(text, moves, raw_names):
    """Move pins between nets in the NETS section and add the new nets."""
    start, end = section(text, "NETS")
    statements = re.findall(r"[^;]*;\n?", text[start:end])
    index_of = {plain(statement.split()[1]): index for index, statement in enumerate(statements)}
    added = []
    for instance, pin, net in moves:
        instance = raw_names[instance]
        pattern = r"\(\s*%s\s+%s\s*\) ?" % (re.escape(instance), re.escape(pin))
        for index, statement in enumerate(statements):
            connections = statement.split("+ ROUTED")[0]
            if re.search(pattern, connections):
                statements[index] = re.sub(pattern, "", connections, count=1) + statement[len(connections):]
                break
        if net not in index_of:
            if not statements[-1].endswith("\n"):
                statements[-1] += "\n"
            index_of[net] = len(statements)
            statements.append(f"    - {net} + USE SIGNAL ;\n")
            added.append(net)
        index = index_of[net]
        words = statements[index].split(None, 2)
        name_end = statements[index].index(words[1]) + len(words[1])
        statements[index] = statements[index][:name_end] + f" ( {instance} {pin} )" + statements[index][name_end:]
    head = re.sub(r"\nNETS \d+ ;", f"\nNETS {len(statements)} ;", text[:start])
    return head + "".join(statements) + text[end:], added


def edit_netlist(text, moves, added):
    """Move the same pins in the Verilog netlist."""
    for instance, pin, net in moves:
        match = re.search(r"^\s*\S+\s+%s\s*\((.*?)\);" % re.escape(verilog_name(instance)), text, re.M | re.S)
        if not match:
            fail(f"no instance {instance} in the netlist")
        body = match.group(1)
        connection = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), body)
        if connection:
            body = body[:connection.start(1)] + net + body[connection.end(1):]
        elif body.strip():
            body = f"{body},\n    .{pin}({net})"
        else:
            body = f".{pin}({net})"
        text = text[:match.start(1)] + body + text[match.end(1):]
    wires = "".join(f" wire {net};\n" for net in added)
    first_wire = re.search(r"^ wire ", text, re.M)
    return text[:first_wire.start()] + wires + text[first_wire.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    parser.add_argument("--netlist", required=True, help="routed netlist of the release")
    parser.add_argument("--out", required=True, help="folder for the changed DEF, netlist and list")
    parser.add_argument("--off-chain", action="store_true", help="leave the flag register's SI on its tie net")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the release
    report(f"reading {args.def_path}")
    text = open(args.def_path).read()
    components, raw_names, pins_of, members_of = read_layout(text)
    report(f"{len(components)} components, {len(members_of)} nets")

    # Wire the spares
    moves, used, pair = change(components, pins_of, members_of, args.off_chain)
    changed_def, added = edit_def(text, moves, raw_names)
    def_path = os.path.join(args.out, "6_final.def")
    open(def_path, "w").write(changed_def)
    report(f"moved {len(moves)} pins, added nets {', '.join(added)}; wrote {def_path}")
    changed_netlist = edit_netlist(open(args.netlist).read(), moves, added)
    netlist_path = os.path.join(args.out, "6_final.v")
    open(netlist_path, "w").write(changed_netlist)
    report(f"wrote {netlist_path}")

    # Write the list
    list_path = os.path.join(args.out, "spares_used.txt")
    with open(list_path, "w") as out:
        out.write("# Spare cells used by the test change\n")
        for name, note in used:
            out.write(f"{name} {components[name][0]} {note}\n")
    with open(os.path.join(args.out, "pair.txt"), "w") as out:
        out.write(f"{pair[0]} {pair[1]}\n")
    report(f"wrote {list_path} with {len(used)} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
