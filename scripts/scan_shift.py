#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

import spares_used

CHAIN_COUNT = 8
EXTRA_BITS = 16
CLOCK_PORTS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
THROUGH_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def report(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    print(f"scan_shift: FAIL: {text}", flush=True)
    sys.exit(1)


def need_tool(name):
    path = shutil.which(name)
    if not path:
        fail(f"{name} not found")
    return path


def run(command, log_path, timeout, what):
    """Run a tool with its output in a log; a failure or time-out ends the check."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = open(log_path, errors="replace").read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} exited with {result.returncode} (log {log_path})")


def def_masters(def_path):
    masters = set()
    inside = False
    for line in open(def_path, errors="replace"):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters.add(words[2])
    if not masters:
        fail(f"no COMPONENTS section in {def_path}")
    return masters


def write_netlist(def_path, work, lef_dir, timeout):
    """Write a Verilog netlist of the DEF with the open layout tool."""
    openroad = need_tool("openroad")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    for master in sorted(def_masters(def_path)):
        if not STANDARD_CELL.match(master):
            lefs.append(os.path.join(lef_dir, f"{master}.lef"))
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"missing LEF {lef}")
    netlist = os.path.join(work, "layout.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        for lef in lefs:
            out.write(f"read_lef {lef}\n")
        out.write(f"read_def {os.path.abspath(def_path)}\n")
        out.write(f"write_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
        os.path.join(work, "write_netlist.log"), timeout, "netlist writing")
    if not os.path.isfile(netlist):
        fail("no netlist written")
    return netlist


def parse_netlist(path):
    """Ports, instances and pin connections of a flat netlist."""
    text = open(path, errors="replace").read()
    match = re.search(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module in {path}")
    top, body = match.group(1), match.group(2)
    ports = {}
    instances = {}
    statement = ""
    for line in body.splitlines():
        statement = f"{statement} {line.strip()}".strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = 1
            bits = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bits:
                width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
            ports[words[-1].rstrip(";")] = (words[0], width)
        elif words[0] == "wire":
            pass
        else:
            parts = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement)
            if not parts:
                fail(f"unparsed netlist statement: {statement[:120]}")
            master, name, connections = parts.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                pins[pin] = net.strip()
            if connections.strip() and not pins:
                fail(f"unparsed connections of {name}: {connections[:120]}")
            instances[name] = (master, pins)
        statement = ""
    if statement:
        fail(f"unfinished netlist statement: {statement[:120]}")
    return top, ports, instances


def trace_chains(instances, spare_prefix, used=()):
    """Follow each chain from scan_in to scan_out through flops, buffers and inverters."""
    loads = {}
    for name, (master, pins) in instances.items():
        if master.startswith("SDF") and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", name))
        elif THROUGH_CELL.match(master) and "A" in pins:
            loads.setdefault(pins["A"], []).append(("through", name))

    def follow(net, visited):
        reached = []
        for index in range(CHAIN_COUNT):
            if net == f"scan_out[{index}]":
                reached.append(("port", index, 0))
        for kind, name in loads.get(net, []):
            if kind == "flop":
                reached.append(("flop", name, 0))
            elif name not in visited:
                visited.add(name)
                master, pins = instances[name]
                inverts = 1 if master.startswith("INV") else 0
                for end_kind, end, parity in follow(pins.get("Y", ""), visited):
                    reached.append((end_kind, end, parity ^ inverts))
        return reached

    chains = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        length = 0
        parity = 0
        ends = follow(f"scan_in[{index}]", set())
        problem = None
        while True:
            if len(ends) != 1:
                problem = f"reaches {len(ends)} scan inputs or outputs after {length} flops"
                break
            kind, end, inverts = ends[0]
            parity ^= inverts
            if kind == "port":
                if end != index:
                    problem = f"ends at scan_out[{end}] after {length} flops"
                break
            if end in on_chain:
                problem = f"meets {end} a second time after {length} flops"
                break
            on_chain.add(end)
            length += 1
            parity ^= 1
            ends = follow(instances[end][1].get("QN", ""), set())
        chains.append({"length": length, "parity": parity, "problem": problem})
    # A used spare flop is one of the design's
    spare_flops = {name for name, (master, pins) in instances.items()
                   if master.startswith("SDF") and name.startswith(spare_prefix) and name not in used}
    flops = sum(1 for name, (master, pins) in instances.items() if master.startswith("SDF")) - len(spare_flops)
    spares_on_chain = sorted(on_chain & spare_flops)
    used_off_chain = sorted(name for name in used if name in instances
                            and instances[name][0].startswith("SDF") and name not in on_chain)
    return chains, len(on_chain) - len(spares_on_chain), flops, len(spare_flops), spares_on_chain, used_off_chain


def write_cell_models(masters, work, lib_dir, timeout):
    """Cell models from the kit's Liberty, with own clock gate models and empty physical cells."""
    yosys = need_tool("yosys")
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {flavour} Liberty in {lib_dir}")
            libraries.append(found[0])
    cells = sorted(m for m in masters if STANDARD_CELL.match(m) and not m.startswith("ICG"))
    models = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"select {' '.join(cells)}\n")
        out.write(f"write_verilog -selected -noattr {models}\n")
    if os.path.exists(models):
        os.remove(models)
    run([yosys, "-q", "-s", script], os.path.join(work, "cells.log"), timeout, "cell model writing")
    written = set(re.findall(r"^module\s+(\S+)\s*\(", open(models).read(), re.M))
    with open(models, "a") as out:
        for master in sorted(m for m in masters if m.startswith("ICG") and STANDARD_CELL.match(m)):
            out.write(ICG_MODEL.format(name=master))
            written.add(master)
    return models, written


def write_bench(work, top, ports, patterns, cycles):
    """A bench that shifts one pattern into each chain and prints scan_out every cycle."""
    pattern_file = os.path.join(work, "patterns.mem")
    with open(pattern_file, "w") as out:
        for cycle in range(cycles):
            word = "".join(str(patterns[index][cycle]) if cycle < len(patterns[index]) else "0"
                           for index in reversed(range(CHAIN_COUNT)))
            out.write(word + "\n")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in CLOCK_PORTS:
            value = "clock"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'d0"
        connections.append(f".{name}({value})")
    port_list = ",\n    ".join(connections)
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{CHAIN_COUNT - 1}:0] scan_in;
  wire [{CHAIN_COUNT - 1}:0] scan_out;
  reg [{CHAIN_COUNT - 1}:0] patterns [0:{cycles - 1}];
  integer cycle;

  {top} dut (
    {port_list}
  );

  // Shift one bit a cycle, sample just before each rising edge
  initial begin
    $readmemb("{pattern_file}", patterns);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = patterns[cycle];
      #4;
      $display("OUT %0d %b", cycle, scan_out);
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #1;
    end
    $display("DONE");
    $finish;
  end
endmodule
""")
    return bench


def simulate(work, files, timeout):
    iverilog = need_tool("iverilog")
    vvp = need_tool("vvp")
    program = os.path.join(work, "scan_shift.vvp")
    run([iverilog, "-g2005", "-s", "scan_shift_tb", "-o", program] + files,
        os.path.join(work, "compile.log"), timeout, "compilation")
    log = os.path.join(work, "simulation.log")
    run([vvp, "-n", program], log, timeout, "simulation")
    outputs = {}
    done = False
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        match = re.fullmatch(r"OUT (\d+) ([01xXzZ]{%d})" % CHAIN_COUNT, line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
        elif line == "DONE":
            done = True
        elif line.strip() and not line.startswith("VCD info") and "$finish called" not in line:
            fail(f"unparsed simulation line: {line}")
    if not done:
        fail("simulation ended before its last cycle")
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed or final DEF")
    source.add_argument("--netlist", help="netlist already written from a DEF")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan"), help="folder for the run")
    parser.add_argument("--macro-models", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v"))))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--spares-used", help="list of the spares that a change uses, one instance a line")
    parser.add_argument("--spare-tie", default="TIELOx1_ASAP7_75t_L", help="master of the clusters' tie cells")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Netlist of the layout
    if args.def_path:
        if not os.path.isfile(args.def_path):
            fail(f"no DEF {args.def_path}")
        report(f"writing the netlist of {args.def_path}")
        netlist = write_netlist(args.def_path, work, args.lef_dir, args.timeout)
    else:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")
    top, ports, instances = parse_netlist(netlist)
    report(f"{top}: {len(instances)} instances in {netlist}")
    for name in ("scan_in", "scan_out", "scan_en", "test_mode") + CLOCK_PORTS:
        if name not in ports:
            fail(f"no port {name}")
    if ports["scan_in"][1] != CHAIN_COUNT or ports["scan_out"][1] != CHAIN_COUNT:
        fail(f"scan ports are not {CHAIN_COUNT} bits wide")

    # Check the list of used spares against the netlist
    used = {}
    if args.spares_used:
        used, problems = spares_used.read_list(args.spares_used)
        masters = {spares_used.plain_name(name): master for name, (master, pins) in instances.items()}
        problems += spares_used.list_problems(used, masters, args.spare_prefix)
        port_bits = [name if width == 1 else f"{name}[{bit}]"
                     for name, (direction, width) in ports.items() for bit in range(width)]
        pins_of, members_of = spares_used.netlist_connections(instances, port_bits)
        problems += spares_used.wiring_problems(used, masters, pins_of, members_of,
                                                spares_used.read_directions(args.lef_dir), args.spare_prefix,
                                                args.spare_tie)
        for problem in problems:
            report(problem)
        if problems:
            fail(f"{len(problems)} faults in the list of used spares {args.spares_used}")
        report(f"{len(used)} spares used by the change, from {args.spares_used}")

    # Chain lengths and inversions
    chains, chained, flops, spares, spares_on_chain, used_off_chain = trace_chains(instances, args.spare_prefix, used)
    for index, chain in enumerate(chains):
        state = chain["problem"] or ("inverting" if chain["parity"] else "not inverting")
        report(f"chain {index}: {chain['length']} flops, {state}")
    if used:
        used_flops = sum(1 for name in used if instances.get(name, ("",))[0].startswith("SDF"))
        report(f"{chained} of {flops} scan flops lie on the chains ({used_flops} used spare flops counted with "
               f"them), {spares} spare flops apart")
    else:
        report(f"{chained} of {flops} scan flops lie on the chains, {spares} spare flops apart")
    if spares_on_chain:
        fail(f"spare flops on the chains: {spares_on_chain[:3]}"
             + (" (not in the list of used spares)" if used else ""))
    if used_off_chain:
        fail(f"used spare flops off the chains: {used_off_chain[:3]}")

    # Cell models
    masters = {master for master, pins in instances.values()}
    report(f"writing models of {len(masters)} cell types")
    models, written = write_cell_models(masters, work, args.lib_dir, args.timeout)
    macro_models = []
    for path in args.macro_models:
        if not os.path.isfile(path):
            fail(f"no macro model {path}")
        macro_models.append(os.path.abspath(path))
        written |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    stubs = os.path.join(work, "physical.v")
    with open(stubs, "w") as out:
        for master in sorted(masters - written):
            if any(pins for m, pins in instances.values() if m == master):
                fail(f"no model for {master}")
            out.write(f"module {master} ();\nendmodule\n")

    # Patterns
    # Each chain gets its own random pattern, so that crossed chains show.
    longest = max(chain["length"] for chain in chains)
    bits = longest + EXTRA_BITS
    cycles = bits + longest + 1
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for bit in range(bits)] for index in range(CHAIN_COUNT)]
    bench = write_bench(work, top, ports, patterns, cycles)

    # Shift
    report(f"shifting {bits} bits through {CHAIN_COUNT} chains ({cycles} cycles)")
    outputs = simulate(work, [bench, netlist, models, stubs] + macro_models, args.timeout)
    if len(outputs) != cycles:
        fail(f"{len(outputs)} of {cycles} cycles printed")

    # Compare each chain's output with its pattern
    failed = 0
    for index, chain in enumerate(chains):
        if chain["problem"]:
            report(f"chain {index}: FAIL, {chain['problem']}")
            failed += 1
            continue
        errors = []
        for bit, value in enumerate(patterns[index]):
            cycle = bit + chain["length"]
            expected = str(value ^ chain["parity"])
            seen = outputs[cycle][index]
            if seen != expected:
                errors.append(f"cycle {cycle}: {seen} for {expected}")
        if errors:
            failed += 1
            report(f"chain {index}: FAIL, {len(errors)} of {bits} bits wrong, first at {errors[0]}")
        else:
            report(f"chain {index}: {bits} bits returned after {chain['length']} cycles")

    if failed:
        fail(f"{failed} of {CHAIN_COUNT} chains do not shift")
    print(f"scan_shift: PASS, {CHAIN_COUNT} chains, {chained} flops", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
