#!/usr/bin/env python3
"""Release stages of gatesyn with the changed registers of an ECO."""

import argparse
import os
import re
import shutil
import sys

SIGNAL = re.compile(r"(\\\S+)(?:\s*\[(\d+)\])?|([A-Za-z_][\w$]*)(?:\[(\d+)\])?")
CELL = re.compile(r"^\s*(\\\$\w+|[A-Za-z]\w*)\s+(?:#\(.*?\)\s+)?(\\\S+|\S+)\s*\((.*)\);\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CELL_OUTPUTS = {"Y", "X", "CO", "Q", "GCLK"}
STAGES = ("cells", "adders", "mapped")
PREFIX = "eco$"


def report(text):
    print(f"eco_stages: {text}", flush=True)


def fail(text):
    print(f"eco_stages: FAIL: {text}", flush=True)
    sys.exit(1)


def bits_of(text):
    """Bit references of an expression, as (name, index or None)."""
    found = []
    text = re.sub(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", " ", text)
    for match in SIGNAL.finditer(text):
        name = match.group(1) or match.group(3)
        index = match.group(2) or match.group(4)
        if name in ("assign", "wire"):
            continue
        found.append((name.strip(), int(index) if index is not None else None))
    return found


def read_stage(path):
    """Statements of a stage, indexed by the bits that they drive."""
    lines = open(path).read().splitlines()
    drivers = {}
    widths = {}
    registers = {}
    ports = set()
    for number, line in enumerate(lines):
        stripped = line.strip()
        declared = re.match(r"^(wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;$", stripped)
        if declared:
            high = int(declared.group(2)) if declared.group(2) else 0
            widths[declared.group(4).strip()] = high + 1
            if declared.group(1) != "wire":
                ports.add(declared.group(4).strip())
            continue
        if stripped.startswith("assign "):
            found = re.match(r"^assign\s+(.*?)\s*=\s*(.*);$", stripped)
            if not found:
                fail(f"{path}:{number + 1}: unparsed assign")
            left = bits_of(found.group(1))
            if len(left) != 1:
                continue
            drivers[left[0]] = number
            if left[0][1] is None:
                drivers[(left[0][0], 0)] = number
            continue
        cell = CELL.match(line)
        if cell and not stripped.startswith(("module", "endmodule")):
            for pin, net in PIN.findall(cell.group(3)):
                if pin in CELL_OUTPUTS:
                    for bit in bits_of(net):
                        drivers[bit] = number
                        if cell.group(1).startswith("\\$dff"):
                            registers[bit] = number
    return lines, drivers, widths, registers, ports


def cone(lines, drivers, registers, ports, start):
    """Statements that drive a register's inputs, back to registers and ports."""
    stops = set(registers.values())
    taken = set()
    work = [start]
    while work:
        number = work.pop()
        if number in taken:
            continue
        taken.add(number)
        line = lines[number].strip()
        if line.startswith("assign "):
            sources = bits_of(line.split("=", 1)[1])
        else:
            cell = CELL.match(lines[number])
            sources = []
            for pin, net in PIN.findall(cell.group(3)):
                if pin not in CELL_OUTPUTS and pin != "CLK":
                    sources += bits_of(net)
        for bit in sources:
            driver = drivers.get(bit, drivers.get((bit[0], None)))
            if driver is None and bit[0] not in ports:
                fail(f"{bit[0]} [{bit[1]}] has no driver that can move: {line[:100]}")
            if driver is None or driver in stops:
                continue
            if driver not in taken:
                work.append(driver)
    return sorted(taken)


def rename_signals(text, keep):
    def swap(match):
        name = (match.group(1) or match.group(3)).strip()
        index = match.group(2) if match.group(1) else match.group(4)
        if name in keep:
            return match.group(0)
        suffix = f" [{index}]" if index is not None else " "
        return f"\\{PREFIX}{name.lstrip(chr(92))}{suffix}"
    parts = re.split(r"(\d+'[bhd][0-9a-fA-FxXzZ_]+)", text)
    for position in range(0, len(parts), 2):
        parts[position] = SIGNAL.sub(swap, parts[position])
    return "".join(parts)


def rename(line, keep):
    """Give every net of a moved statement a name of its own, but registers and ports."""
    stripped = line.strip()
    if stripped.startswith("assign "):
        left, right = stripped[len("assign "):].split("=", 1)
        return f"assign {rename_signals(left, keep)}={rename_signals(right, keep)}"
    cell = CELL.match(line)
    kind = cell.group(1)
    parameters = re.match(r"^\s*\S+\s+(#\(.*?\)\s+)?", line).group(1) or ""
    name = cell.group(2).strip().lstrip("\\")
    pins = ",".join(f".{pin}({rename_signals(net, keep)})" for pin, net in PIN.findall(cell.group(3)))
    return f"  {kind} {parameters}\\{PREFIX}{name} ({pins});"


def transplant(release_path, change_path, register_names, out_path):
    release, release_drivers, release_widths, release_registers, _ = read_stage(release_path)
    change, change_drivers, change_widths, change_registers, ports = read_stage(change_path)

    # Keep the names of registers and ports, which both stages share
    keep = set(name for name, _ in change_registers) | ports
    moved = []
    dropped = set()
    for register in register_names:
        base, _, index = register.partition("[")
        bit = (f"\\{base}", int(index.rstrip("]")) if index else None)
        number = change_registers.get(bit) or change_registers.get((bit[0], 0))
        if number is None:
            fail(f"no register {register} in {change_path}")
        moved += cone(change, change_drivers, change_registers, ports, number)
        old = release_registers.get(bit) or release_registers.get((bit[0], 0))
        if old is not None:
            dropped.add(old)
    moved = sorted(set(moved))
    nets = set()
    for number in moved:
        line = change[number].strip()
        if line.startswith("assign "):
            bits = bits_of(line[len("assign "):])
        else:
            bits = [bit for _, net in PIN.findall(CELL.match(change[number]).group(3)) for bit in bits_of(net)]
        nets.update(name for name, _ in bits if name not in keep)
    declarations = []
    for name in sorted(nets):
        width = change_widths.get(name, 1)
        plain = name.lstrip("\\")
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  wire {range_text}\\{PREFIX}{plain} ;")
    statements = [rename(change[number], keep) for number in moved]

    # Put them before endmodule, and drop the release's own registers
    out_lines = [line for number, line in enumerate(release) if number not in dropped]
    closing = max(number for number, line in enumerate(out_lines) if line.strip() == "endmodule")
    out_lines[closing:closing] = declarations + statements
    for register in register_names:
        base = "\\" + register.split("[")[0]
        if base not in release_widths:
            width = change_widths.get(base, 1)
            range_text = f"[{width - 1}:0] " if width > 1 else ""
            out_lines.insert(closing, f"  wire {range_text}{base} ;")
    with open(out_path, "w") as out:
        out.write("\n".join(out_lines) + "\n")
    return len(moved), len(dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="hints folder of the release netlist")
    parser.add_argument("--change", required=True, help="hints folder of the changed RTL")
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.release, args.out)
    for stage in STAGES:
        moved, dropped = transplant(os.path.join(args.release, f"{stage}.v"),
                                    os.path.join(args.change, f"{stage}.v"), args.register,
                                    os.path.join(args.out, f"{stage}.v"))
        report(f"{stage}: {moved} statements of the change, {dropped} release registers replaced")


if __name__ == "__main__":
    main()
