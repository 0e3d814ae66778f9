#!/usr/bin/env python3
"""Scan input fault in a netlist copy"""

import argparse
import re
import sys

# One instance statement: master, name and its pin list
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the D and SI nets of one scan flop swapped")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", default=r"SDF[HL]x\d_ASAP7_75t_\w+",
                        help="pattern of the scan flop masters")
    parser.add_argument("--instance",
                        help="flop to break, else the first that drives an output port")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = text.split(";")
    master_pattern = re.compile(args.master + r"$")

    # Read the instances and the driver of each net
    instances = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (index, match.group(1), pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    scan_flops = sorted(name for name, (_, master, _) in instances.items()
                        if master_pattern.match(master))
    print(f"scan input fault: {len(scan_flops)} scan flops in {args.netlist}")
    if not scan_flops:
        sys.exit("scan input fault: no scan flop matches " + args.master)

    # Take a flop that drives an output port through buffers and inverters
    # A fault there shows at the port one cycle later, so the proof finds the
    # difference instead of running out of time on a deep one.
    if args.instance:
        candidates = [args.instance.lstrip("\\")]
    else:
        candidates = []
        ports = re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
        # The proof takes the scan outputs off, so their drivers are skipped
        for high, low, port in ports:
            if port.startswith("scan_"):
                continue
            bits = [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [port]
            for net in bits:
                while net in drivers:
                    index, master, pins = instances[drivers[net]]
                    if master_pattern.match(master):
                        candidates.append(drivers[net])
                        break
                    if not re.match(r"(BUF|INV|HB)", master) or "A" not in pins:
                        break
                    net = pins["A"]
    chosen = None
    for name in candidates:
        if name not in instances or not master_pattern.match(instances[name][1]):
            continue
        pins = instances[name][2]
        if "D" in pins and "SI" in pins and pins["D"] != pins["SI"]:
            chosen = (instances[name][0], name, pins["D"], pins["SI"])
            break

    if chosen is None:
        sys.exit("scan input fault: no flop to break")

    # Swap the two nets on that flop alone
    index, name, d_net, si_net = chosen
    statement = statements[index]
    swapped = PIN.sub(lambda pin: f".{pin.group(1)}({si_net})" if pin.group(1) == "D"
                      else f".{pin.group(1)}({d_net})" if pin.group(1) == "SI"
                      else pin.group(0), statement)
    statements[index] = swapped
    open(args.out, "w").write(";".join(statements))
    print(f"scan input fault: {name} now takes D from {si_net} and SI from {d_net}")


if __name__ == "__main__":
    main()
