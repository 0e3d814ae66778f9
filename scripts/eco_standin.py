#!/usr/bin/env python3
"""Stand-in netlist of change 1 from spare cells and taps."""

import argparse
import os
import re
import sys

LANES = 5
FLAG_NET = "eco1_flag_n"


def report(text):
    print(f"eco_standin: {text}", flush=True)


def fail(text):
    print(f"eco_standin: FAIL: {text}", flush=True)
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def read_taps(path):
    taps = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"unparsed tap line: {line.strip()}")
        taps[words[0]] = words[1]
    needed = ["load5", "wd2", "w3", "regwr", "nrst", "startsel", "rdata2"]
    needed += [f"{kind}{lane}" for kind in ("nsign", "sat") for lane in range(LANES)]
    missing = [name for name in needed if taps.get(name, "none") == "none"]
    if missing:
        fail(f"no tap for {', '.join(missing)}; the stand-in has no spare logic for them")
    return taps


def instance_span(text, name):
    """Start and end of one instance statement."""
    found = re.search(r"^ \S+ " + re.escape(escaped(name)) + r"\s*\(.*?\);\n", text, re.S | re.M)
    if not found:
        fail(f"no instance {name}")
    return found.span()


def rewire(text, name, pins):
    """Replace the pin connections of one instance."""
    start, end = instance_span(text, name)
    master = text[start:end].split()[0]
    body = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
    return text[:start] + f" {master} {escaped(name)} ({body});\n" + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not found:
        fail(f"{name} has no pin {pin}")
    return found.group(1).strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--cluster", default="spare_21")
    parser.add_argument("--second", default="spare_22")
    parser.add_argument("--clock-from", default="u_core_regs.framing_error$_DFFE_PP_",
                        help="flop whose clock leaf and scan enable the flag takes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()

    taps = read_taps(args.taps)
    text = open(args.netlist).read()
    first = args.cluster
    second = args.second
    low = f"{first}_low"
    clock = pin_net(text, args.clock_from, "CLK")
    scan_enable = pin_net(text, args.clock_from, "SE")
    rdata_flop = "u_core_regs.hs_rdata[2]$_DFFE_PP_"
    if pin_net(text, rdata_flop, "D") != taps["rdata2"]:
        fail(f"the D pin of {rdata_flop} is not on the rdata2 tap {taps['rdata2']}")

    # Name the new nets
    nets = ["eco1_any01_n", "eco1_any23_n", "eco1_any4_n", "eco1_any", "eco1_clear_n", "eco1_clear",
            "eco1_keep", "eco1_rst_n", "eco1_next", FLAG_NET, "eco1_flag", "eco1_rdata2"]
    declarations = "".join(f" wire {net};\n" for net in nets)

    # Wire the spare cells into the flag logic
    cells = [
        (f"{first}_AOI22x1_0", {"A1": taps["nsign0"], "A2": taps["sat0"], "B1": taps["nsign1"],
                                "B2": taps["sat1"], "Y": "eco1_any01_n"}, "clip of lanes 0 and 1, inverted"),
        (f"{second}_AOI22x1_0", {"A1": taps["nsign2"], "A2": taps["sat2"], "B1": taps["nsign3"],
                                 "B2": taps["sat3"], "Y": "eco1_any23_n"}, "clip of lanes 2 and 3, inverted"),
        (f"{first}_NAND2x1_0", {"A": taps["nsign4"], "B": taps["sat4"], "Y": "eco1_any4_n"},
         "clip of lane 4, inverted"),
        (f"{first}_NAND3x1_0", {"A": "eco1_any01_n", "B": "eco1_any23_n", "C": "eco1_any4_n",
                                "Y": "eco1_any"}, "clip of any lane"),
        (f"{second}_NAND3x1_0", {"A": taps["regwr"], "B": taps["w3"], "C": taps["wd2"],
                                 "Y": "eco1_clear_n"}, "write of 1 to STATUS bit 2, inverted"),
        (f"{first}_INVx1_0", {"A": "eco1_clear_n", "Y": "eco1_clear"}, "write of 1 to STATUS bit 2"),
        (f"{first}_NOR2x1_0", {"A": FLAG_NET, "B": "eco1_clear", "Y": "eco1_keep"}, "flag kept"),
        (f"{first}_INVx1_1", {"A": taps["nrst"], "Y": "eco1_rst_n"}, "core reset released"),
        (f"{first}_AO32x1_0", {"A1": taps["load5"], "A2": "eco1_any", "A3": "eco1_rst_n",
                               "B1": "eco1_keep", "B2": "eco1_rst_n", "Y": "eco1_next"}, "next state"),
        (f"{first}_SDFHx1_0", {"CLK": clock, "D": "eco1_next", "SE": scan_enable, "SI": low,
                               "QN": FLAG_NET}, "saturated flag (u_core_regs.saturated), QN holds its complement"),
        (f"{first}_INVx1_2", {"A": FLAG_NET, "Y": "eco1_flag"}, "flag"),
        (f"{first}_AO32x1_1", {"A1": taps["startsel"], "A2": taps["w3"], "A3": "eco1_flag",
                               "B1": taps["rdata2"], "B2": taps["rdata2"], "Y": "eco1_rdata2"},
         "STATUS bit 2 into the read data"),
    ]
    for name, pins, _ in cells:
        text = rewire(text, name, pins)

    # Move the D pin of hs_rdata[2] to the new load value
    start, end = instance_span(text, rdata_flop)
    statement = text[start:end].replace(f".D({taps['rdata2']})", ".D(eco1_rdata2)")
    text = text[:start] + statement + text[end:]

    # Declare the new nets after the ports
    found = re.search(r"^ wire ", text, re.M)
    text = text[:found.start()] + declarations + text[found.start():]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    masters = {}
    for name, _, _ in cells:
        start, end = instance_span(text, name)
        masters[name] = text[start:end].split()[0]
    with open(args.spares, "w") as out:
        out.write("# Spare cells of the change 1 stand-in, written by scripts/eco_standin.py\n")
        for name, _, role in cells:
            out.write(f"{name} {masters[name]} {role}\n")
    report(f"{args.out}: {len(cells)} spare cells, flag clocked from {clock}, "
           f"hs_rdata[2] D moved from {taps['rdata2']} to eco1_rdata2")


if __name__ == "__main__":
    main()
