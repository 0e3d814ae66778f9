#!/usr/bin/env python3
"""Hold buffers of a routed netlist by class of endpoint."""

import argparse
import collections
import glob
import os
import re
import sys

import spares_used

PORT_CLASSES = ("scan_in", "scan_en", "test_mode")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram", "fakeregfile")
MAX_DEPTH = 40


def sequential(cell):
    return cell.startswith(SEQUENTIAL)
CLASS_ORDER = ("scan input", "SRAM input", "scan and test ports", "other")


def fail(message):
    print(f"hold classes: FAIL {message}")
    sys.exit(1)


# Read pin directions from the LEF files
def read_directions(lef_files):
    directions = {}
    macro = None
    pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Read the instances and port directions of a flat netlist
def read_netlist(path):
    text = open(path).read()
    body = re.search(r"module\s+\S+\s*\(.*?\);(.*)endmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    ports = {}
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
            if bus:
                high, low = sorted(int(bound) for bound in bus.groups())[::-1]
                for index in range(low, high + 1):
                    ports[f"{words[-1]}[{index}]"] = words[0]
            else:
                ports[words[-1]] = words[0]
            continue
        if words[0] == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name.strip()] = (cell, pins)
    return ports, instances


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names of hold buffers")
    parser.add_argument("--out", help="table in reStructuredText")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--spares-used", help="list of the spares that a change uses, one instance a line")
    parser.add_argument("--spare-tie", default="TIELOx1_ASAP7_75t_L", help="master of the clusters' tie cells")
    args = parser.parse_args()

    for path in (args.netlist, args.lef_dir):
        if not os.path.exists(path):
            fail(f"missing {path}")
    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    directions = read_directions(lef_files)
    print(f"hold classes: read {len(lef_files)} LEF files, {len(directions)} masters")
    ports, instances = read_netlist(args.netlist)

    # Check the list of used spares, which count as the design's cells
    used = {}
    if args.spares_used:
        used, problems = spares_used.read_list(args.spares_used)
        masters = {spares_used.plain_name(name): cell for name, (cell, pins) in instances.items()}
        problems += spares_used.list_problems(used, masters, args.spare_prefix)
        pins_of, members_of = spares_used.netlist_connections(instances, ports)
        problems += spares_used.wiring_problems(used, masters, pins_of, members_of,
                                                spares_used.read_directions(args.lef_dir), args.spare_prefix,
                                                args.spare_tie)
        for problem in problems:
            print(f"hold classes: {problem}")
        if problems:
            fail(f"{len(problems)} faults in the list of used spares {args.spares_used}")
    spares = {name for name in instances if name.startswith(args.spare_prefix) and name not in used}
    if used:
        print(f"hold classes: read {len(instances)} instances ({len(instances) - len(spares)} of the design with "
              f"{len(used)} used spares, {len(spares)} spares left) and {len(ports)} ports")
    else:
        print(f"hold classes: read {len(instances)} instances ({len(instances) - len(spares)} of the design, "
              f"{len(spares)} spares) and {len(ports)} ports")

    # Connect drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            fail(f"no LEF master for {cell} ({name})")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"no pin {pin} on {cell}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)

    hold = re.compile(args.pattern)
    buffers = [name for name in instances if hold.match(name)]
    if not buffers:
        fail("no hold buffer matched the pattern")

    # Walk each hold chain back to its source and on to its endpoints
    def source_of(name):
        seen = 0
        while hold.match(name):
            net = instances[name][1]["A"]
            name, pin = driver.get(net, (None, None))
            if name is None:
                fail(f"undriven net {net}")
            seen += 1
            if seen > 1000:
                fail("hold chain does not end")
        return name, pin

    # Follow combinational cells to the register, macro or port pins
    def endpoints_of(name):
        found = set()
        seen = set()
        stack = [(name, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if depth > MAX_DEPTH:
                fail(f"no endpoint within {MAX_DEPTH} cells of {name}")
            cell, pins = instances[current]
            for pin, net in pins.items():
                if directions[cell].get(pin) != "OUTPUT":
                    continue
                for load, load_pin in loads[net]:
                    if hold.match(load) or not sequential(instances[load][0]):
                        stack.append((load, depth + 1))
                    else:
                        found.add((load, load_pin))
                if net in ports:
                    found.add(("port", net))
        return found

    def classify(source, endpoint):
        load, pin = endpoint
        source_name, source_pin = source
        if source_name == "port" and base_name(source_pin) in PORT_CLASSES:
            return "scan and test ports"
        if load != "port" and instances[load][0].startswith(("fakeram", "fakeregfile")):
            return "SRAM input"
        if pin == "SI":
            return "scan input"
        return "other"

    buffer_class = collections.Counter()
    endpoint_class = collections.defaultdict(set)
    same_leaf = collections.Counter()
    chains = collections.Counter()
    for name in buffers:
        source = source_of(name)
        ends = endpoints_of(name)
        if not ends:
            fail(f"{name} drives nothing")
        touched = sorted({source[0]} & spares | {end[0] for end in ends} & spares)
        if touched:
            fail(f"{name} lies on a path of the spare {touched[0]}")
        classes = sorted({classify(source, end) for end in ends}, key=CLASS_ORDER.index)
        buffer_class[classes[0]] += 1
        for end in ends:
            endpoint_class[classify(source, end)].add(end)

    # Tell scan inputs fed from a flop on the same clock leaf
    for load, pin in endpoint_class["scan input"]:
        net = instances[load][1]["SI"]
        upstream = net
        while True:
            name, _ = driver[upstream]
            if name == "port" or not hold.match(name):
                break
            upstream = instances[name][1]["A"]
        name, _ = driver[upstream]
        if name != "port" and "CLK" in instances[name][1]:
            key = "same leaf" if instances[name][1]["CLK"] == instances[load][1]["CLK"] else "other leaf"
            same_leaf[key] += 1
            chains[load] = 1

    total = sum(buffer_class.values())
    rows = []
    for label in CLASS_ORDER:
        rows.append((label, len(endpoint_class[label]), buffer_class[label]))
    spare_path = "the path of a spare left" if used else "a spare's path"
    print(f"hold classes: {total} hold buffers on {sum(r[1] for r in rows)} endpoints, none on {spare_path}")
    for label, endpoints, count in rows:
        print(f"  {label:22s} {endpoints:6d} endpoints {count:6d} buffers")
    print(f"  scan inputs fed from a flop on the same clock leaf: {same_leaf['same leaf']}, "
          f"another leaf: {same_leaf['other leaf']}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(".. Generated by scripts/hold_classes.py from the routed netlist\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            handle.write("   * - Class\n     - Endpoints\n     - Hold buffers\n")
            for label, endpoints, count in rows:
                handle.write(f"   * - {label}\n     - {endpoints:,}\n     - {count:,}\n")
            handle.write(f"   * - total\n     - {sum(r[1] for r in rows):,}\n     - {total:,}\n")


if __name__ == "__main__":
    main()
