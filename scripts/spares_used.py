"""Spare cells put to use by a change."""

import glob
import os
import re


def plain_name(name):
    """Instance or net name without the escapes of DEF and Verilog."""
    return name.replace("\\", "").strip()


def cluster_of(name, prefix):
    match = re.match(re.escape(prefix) + r"(\d+)_", name)
    return int(match.group(1)) if match else None


def read_list(path):
    """Instance, master and note of each used spare, and the problems of the file."""
    used = {}
    problems = []
    if not os.path.isfile(path):
        return used, [f"no list of used spares {path}"]
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 2:
            problems.append(f"{path}:{number}: no master after {words[0]}")
            continue
        name = plain_name(words[0])
        if name in used:
            problems.append(f"{path}:{number}: {name} listed twice")
            continue
        used[name] = (words[1], words[2] if len(words) > 2 else "")
    if not used and not problems:
        problems.append(f"{path} lists no spare")
    return used, problems


def list_problems(used, masters, prefix):
    """Listed cells that are missing, not spares, or of another master."""
    problems = []
    for name, (master, note) in sorted(used.items()):
        if name not in masters:
            problems.append(f"{name} is listed as used but is not in the layout")
        elif not name.startswith(prefix) or cluster_of(name, prefix) is None:
            problems.append(f"{name} is listed as used but is not a spare")
        elif masters[name] != master:
            problems.append(f"{name} is listed as {master} but is a {masters[name]}")
    return problems


def read_directions(lef_dir):
    """Signal pin directions of every master in a folder of LEF files."""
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
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def isolation(name, masters, pins_of, members_of, directions, prefix, tie):
    """Why a spare is joined to anything but its cluster's tie net, or None if it is not."""
    master = masters[name]
    cluster = cluster_of(name, prefix)
    if master not in directions:
        return f"{name}: no LEF pins for {master}"

    def is_driver(member, pin):
        return member == "PIN" or directions.get(masters.get(member), {}).get(pin) == "OUTPUT"

    for pin, direction in sorted(directions[master].items()):
        net = pins_of.get(name, {}).get(pin)
        others = [(member, other) for member, other in members_of.get(net, []) if (member, other) != (name, pin)]
        if direction == "INPUT":
            drivers = [(member, other) for member, other in others if is_driver(member, other)]
            tied = (len(drivers) == 1 and drivers[0][0] != "PIN" and masters.get(drivers[0][0]) == tie
                    and cluster_of(drivers[0][0], prefix) == cluster)
            if not tied:
                return f"{name}/{pin} is on {net}, not on its cluster's tie net"
        elif direction == "OUTPUT" and net is not None and others:
            if master != tie:
                return f"{name}/{pin} drives {net}"
            strangers = [member for member, other in others if cluster_of(member, prefix) != cluster]
            if strangers:
                return f"{name}/{pin} drives {net}, which reaches {strangers[0]}"
    return None


def wiring_problems(used, masters, pins_of, members_of, directions, prefix, tie):
    """Spares joined to the design but not listed, and listed spares still left alone.

    masters maps each instance to its master, pins_of each instance to its
    pins' nets, and members_of each net to its (instance, pin) pairs, with
    ("PIN", port) for a port.
    """
    problems = []
    listed_loads = set()
    for name in used:
        listed_loads.update(net for net in pins_of.get(name, {}).values())
    for name in sorted(masters):
        if not name.startswith(prefix) or cluster_of(name, prefix) is None:
            continue
        reason = isolation(name, masters, pins_of, members_of, directions, prefix, tie)
        if name in used:
            feeds_used = masters[name] == tie and any(net in listed_loads for net in pins_of.get(name, {}).values())
            if reason is None and not feeds_used:
                problems.append(f"{name} is listed as used but is still alone on its cluster's tie net")
        elif reason is not None:
            problems.append(f"spare not in the list of used spares: {reason}")
    return problems


def def_connections(statements):
    """Pins of each instance and members of each net, from a DEF's NETS statements."""
    pins_of = {}
    members_of = {}
    for statement in statements:
        net = plain_name(statement.split()[1])
        members = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)",
                                        statement.split("+ ROUTED")[0]):
            instance = plain_name(instance)
            members.append((instance, pin))
            if instance != "PIN":
                pins_of.setdefault(instance, {})[pin] = net
        members_of[net] = members
    return pins_of, members_of


def netlist_connections(instances, ports):
    """Pins of each instance and members of each net, from a parsed netlist."""
    pins_of = {}
    members_of = {}
    for name, (master, pins) in instances.items():
        name = plain_name(name)
        pins_of[name] = {}
        for pin, net in pins.items():
            net = plain_name(net)
            pins_of[name][pin] = net
            members_of.setdefault(net, []).append((name, pin))
    for port in ports:
        members_of.setdefault(plain_name(port), []).append(("PIN", plain_name(port)))
    return pins_of, members_of
