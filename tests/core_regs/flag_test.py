#!/usr/bin/env python3
"""Saturation flag benches and their mutants."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "core_regs")
CHANGE = "a38decf"
LANES = 5
TIME_LIMIT = 60

# The kit's clock-gate model relies on timing checks, so a plain latch stands in for it
CLOCK_GATE_CELL = """`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

REGS = "rtl/enc_core_regs.v"
REQUANT = "rtl/enc_requant.v"
TOP = "rtl/terceira_enc.v"


def core_period_ns():
    """Core period from CORE_PERIOD_PS (ps), 769 as the Makefile exports."""
    text = os.environ.get("CORE_PERIOD_PS", "") or "769"
    if not text.isdigit() or not 200 <= int(text) <= 100000:
        raise SystemExit(f"flag_test: FAIL: CORE_PERIOD_PS '{text}' is not a period in ps")
    return int(text) / 1000


def report(text):
    print(f"flag_test: {text}", flush=True)


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def benches():
    """Each bench with the RTL files it reads."""
    every = design_files()
    macros = [os.path.join("tb", "macros", name) for name in
              ("fakeram_256x64.v", "fakeram_256x128.v", "fakeregfile_128x64.v")]
    return {
        "core_regs": (["rtl/enc_sync.v", REGS], []),
        "requant_clip": (["rtl/enc_clock_gate.v", REQUANT], []),
        "flag_top": (every, macros),
    }


def run_bench(name, work, replace=None):
    """Build and run one bench; replace maps an RTL file to its mutated copy."""
    replace = replace or {}
    rtl, extra = benches()[name]
    os.makedirs(work, exist_ok=True)
    sources = [replace.get(path, os.path.join(ROOT, path)) for path in rtl]
    sources += [os.path.join(ROOT, path) for path in extra]
    if name in ("requant_clip", "flag_top"):
        cell = os.path.join(work, "clock_gate_cell.v")
        with open(cell, "w") as handle:
            handle.write(CLOCK_GATE_CELL)
        sources.insert(0, cell)
    image = os.path.join(work, f"{name}.vvp")
    log = os.path.join(work, f"{name}.log")
    start = time.time()
    # Run the top-level bench at the core period
    period = [f"-P{name}_tb.CLK_NS={core_period_ns():.3f}"] if name == "flag_top" else []
    build = subprocess.run(["iverilog", "-g2012", "-I", os.path.join(ROOT, "rtl"), "-s", f"{name}_tb",
                            "-o", image] + period + sources + [os.path.join(HERE, f"{name}_tb.sv")],
                           capture_output=True, text=True)
    if build.returncode != 0:
        with open(log, "w") as handle:
            handle.write(build.stdout + build.stderr)
        return "ERROR", f"build failed, see {log}", time.time() - start
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIME_LIMIT, cwd=work)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = "timeout"
    with open(log, "w") as handle:
        handle.write(output)
    seconds = time.time() - start
    lines = [line for line in output.splitlines() if line.strip() and "$finish called" not in line]
    first_error = next((line for line in lines if "ERROR" in line), "")
    summary = next((line for line in reversed(lines) if re.search(r"\d+ checks", line)), "")
    if status == 0 and lines and lines[-1] == "BENCH PASS" and not first_error:
        return "PASS", summary.split(": ", 1)[-1], seconds
    detail = first_error or (lines[-1] if lines else "no output")
    return "FAIL", f"{detail} (exit {status})", seconds


def run_design(args):
    """The benches on the RTL, or on the RTL with one drawn mutant in place."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        report("FAIL: the simulator is not installed")
        return 1
    work = os.path.join(args.build, "design")
    replace = {}
    if args.mode == "run" and args.mutant:
        mutant = next((mutant for mutant in draw() if mutant["name"] == args.mutant), None)
        if mutant is None:
            report(f"FAIL: no mutant {args.mutant}")
            return 1
        work = os.path.join(args.build, "run_" + mutant["name"])
        replace = {mutant["file"]: make_copy(mutant, work)}
        report(f"with {mutant['name']} in place: {mutant['file']}, {mutant['item']} {mutant['change']}")
    failed = 0
    report(f"flag_top at a clk period of {core_period_ns():.3f} ns")
    for name in benches():
        result, detail, seconds = run_bench(name, work, replace)
        report(f"{name}: {result}: {detail} ({seconds:.1f} s)")
        failed += result != "PASS"
    report("PASS" if failed == 0 else f"FAIL ({failed} of {len(benches())} benches)")
    return 1 if failed else 0


# Mutants of the lines that change 1 added

FLAG_BLOCK = """    if (!rst_n)
      saturated <= 1'b0;
    else if (clip)
      saturated <= 1'b1;
    else if (register_write && word == 2'd3 && write_word[2])
      saturated <= 1'b0;
  end"""

STATUS_WORD = "{23'd0, busy, 5'd0, saturated, start_error, framing_error}"
LANE_CLIP = "assign clip[lane] = load5 & !shifted[41] & saturate;"
CLIP_OR = "assign r5_clip = |clip;"
CLIP_PORT = ".clip          (r5_clip),"


def flag_block(reset="!rst_n", reset_value="1'b0", set_term="clip", set_value="1'b1",
               clear="register_write && word == 2'd3 && write_word[2]", clear_value="1'b0",
               hold=None, order="reset set clear"):
    """The flag's always block with its parts replaced."""
    arms = {
        "reset": (reset, reset_value),
        "set": (set_term, set_value),
        "clear": (clear, clear_value),
    }
    text = ""
    for index, part in enumerate(order.split()):
        condition, value = arms[part]
        text += f"    {'if' if index == 0 else 'else if'} ({condition})\n      saturated <= {value};\n"
    if hold is not None:
        text += f"    else\n      saturated <= {hold};\n"
    return text + "  end"


def stuck(term):
    return [("inverted", f"!({term})"), ("stuck 0", "1'b0"), ("stuck 1", "1'b1")]


def draw():
    """Every operator, condition, constant and register bit of the flag's lines, inverted or stuck."""
    mutants = []

    def add(path, line, item, change, before, after):
        mutants.append({"file": path, "line": line, "item": item, "change": change,
                        "before": before, "after": after})

    # Flag register: reset, set, clear and hold
    for change, text in [("inverted", "rst_n"), ("stuck 0, reset lost", "1'b0"), ("stuck 1", "1'b1")]:
        add(REGS, "if (!rst_n)", "reset condition", change, FLAG_BLOCK, flag_block(reset=text))
    add(REGS, "saturated <= 1'b0;", "reset value", "inverted", FLAG_BLOCK, flag_block(reset_value="1'b1"))
    for change, text in stuck("clip"):
        add(REGS, "else if (clip)", "set condition", change, FLAG_BLOCK, flag_block(set_term=text))
    add(REGS, "saturated <= 1'b1;", "set value", "inverted", FLAG_BLOCK, flag_block(set_value="1'b0"))

    clear_items = [
        ("clear condition", "register_write && word == 2'd3 && write_word[2]", "{}"),
        ("first && of the clear", "register_write && word == 2'd3", "{} && write_word[2]"),
        ("== of the clear", "word == 2'd3", "register_write && {} && write_word[2]"),
        ("register_write", "register_write", "{} && word == 2'd3 && write_word[2]"),
        ("word[0]", "word[0]", "register_write && {{word[1], {}}} == 2'd3 && write_word[2]"),
        ("word[1]", "word[1]", "register_write && {{{}, word[0]}} == 2'd3 && write_word[2]"),
        ("write_word[2]", "write_word[2]", "register_write && word == 2'd3 && {}"),
    ]
    for item, term, frame in clear_items:
        for change, text in stuck(term):
            add(REGS, "else if (register_write && word == 2'd3 && write_word[2])", item, change,
                FLAG_BLOCK, flag_block(clear=frame.format(text)))
    for bit in range(2):
        value = 3 ^ (1 << bit)
        add(REGS, "else if (register_write && word == 2'd3 && write_word[2])", f"constant 2'd3 bit {bit}",
            "inverted", FLAG_BLOCK, flag_block(clear=f"register_write && word == 2'd{value} && write_word[2]"))
    add(REGS, "saturated <= 1'b0;", "clear value", "inverted", FLAG_BLOCK, flag_block(clear_value="1'b1"))
    for change, text in [("inverted", "!saturated"), ("stuck 0", "1'b0"), ("stuck 1", "1'b1")]:
        add(REGS, "always @(posedge clk) begin", "saturated, held", change, FLAG_BLOCK, flag_block(hold=text))

    # Read multiplexer's STATUS term
    for name in ("busy", "saturated", "start_error", "framing_error"):
        for change, text in stuck(name):
            add(REGS, STATUS_WORD, f"{name} in STATUS", change, STATUS_WORD,
                re.sub(rf"\b{name}\b", text, STATUS_WORD))
    for width in (5, 23):
        for bit in range(width):
            add(REGS, STATUS_WORD, f"constant {width}'d0 bit {bit}", "stuck 1", STATUS_WORD,
                STATUS_WORD.replace(f"{width}'d0", f"{width}'d{1 << bit}"))

    # Clip of each lane
    lane_items = [
        ("clip", "load5 & !shifted[41] & saturate", "{}"),
        ("first & of the clip", "load5 & !shifted[41]", "{} & saturate"),
        ("! of the clip", "!shifted[41]", "load5 & {} & saturate"),
        ("load5 in the clip", "load5", "{} & !shifted[41] & saturate"),
        ("saturate in the clip", "saturate", "load5 & !shifted[41] & {}"),
    ]
    for lane in range(LANES):
        for item, term, frame in lane_items:
            for change, text in stuck(term):
                if item == "! of the clip" and change == "inverted":
                    text = "shifted[41]"
                mutated = frame.format(text)
                add(REQUANT, LANE_CLIP, f"lane {lane}: {item}", change, LANE_CLIP,
                    f"assign clip[lane] = (lane == {lane}) ? ({mutated}) : (load5 & !shifted[41] & saturate);")

    # OR over the lanes
    for change, text in stuck("|clip"):
        add(REQUANT, CLIP_OR, "r5_clip", change, CLIP_OR, f"assign r5_clip = {text};")
    for lane in range(LANES):
        mask = f"{LANES}'d{1 << lane}"
        for change, text in [("inverted", f"|(clip ^ {mask})"), ("stuck 0", f"|(clip & ~{mask})"),
                             ("stuck 1", f"|(clip | {mask})")]:
            add(REQUANT, CLIP_OR, f"lane {lane} bit of the OR", change, CLIP_OR, f"assign r5_clip = {text};")

    # Top-level connection of the clip
    for change, text in [("inverted", "!r5_clip"), ("stuck 0", "1'b0"), ("stuck 1", "1'b1")]:
        add(TOP, CLIP_PORT, "clip connection", change, CLIP_PORT, f".clip          ({text}),")

    # Kinds of the earlier survivors beyond single bits: priorities and a lane taken twice
    add(REGS, "else if (clip)", "set and clear", "clear ahead of set", FLAG_BLOCK,
        flag_block(order="reset clear set"))
    add(REGS, "if (!rst_n)", "reset and set", "set ahead of reset", FLAG_BLOCK,
        flag_block(order="set reset clear"))
    for lane in range(LANES):
        bits = [f"clip[{index if index != lane else (lane + 1) % LANES}]" for index in reversed(range(LANES))]
        add(REQUANT, CLIP_OR, f"lane {lane} bit of the OR", f"lane {(lane + 1) % LANES} taken instead",
            CLIP_OR, f"assign r5_clip = |{{{', '.join(bits)}}};")

    for number, mutant in enumerate(mutants, 1):
        mutant["name"] = f"M{number:03d}"
    return mutants


def added_lines():
    """Lines of the RTL that change 1 added, stripped."""
    diff = subprocess.run(["git", "-C", ROOT, "diff", f"{CHANGE}~1", CHANGE, "--", "rtl"],
                          capture_output=True, text=True)
    if diff.returncode != 0:
        raise SystemExit(f"flag_test: FAIL: no diff of {CHANGE}: {diff.stderr.strip()}")
    lines = {}
    path = None
    for line in diff.stdout.splitlines():
        if line.startswith("+++ b/"):
            path = line[6:]
        elif line.startswith("+") and not line.startswith("+++"):
            lines.setdefault(path, []).append(line[1:].strip())
    return lines


def make_copy(mutant, work):
    """Write the mutated copy of one RTL file; each edit must match exactly once."""
    with open(os.path.join(ROOT, mutant["file"])) as handle:
        text = handle.read()
    count = text.count(mutant["before"])
    if count != 1:
        raise SystemExit(f"flag_test: FAIL: {mutant['name']}: text found {count} times in {mutant['file']}")
    mutated = text.replace(mutant["before"], mutant["after"])
    if mutated == text:
        raise SystemExit(f"flag_test: FAIL: {mutant['name']}: the copy equals {mutant['file']}")
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, os.path.basename(mutant["file"]))
    with open(path, "w") as handle:
        handle.write(mutated)
    return path


def run_mutant(mutant, build):
    work = os.path.join(build, mutant["name"])
    shutil.rmtree(work, ignore_errors=True)
    copy = make_copy(mutant, work)
    results = {}
    for name, (rtl, _) in benches().items():
        if mutant["file"] in rtl:
            results[name] = run_bench(name, work, {mutant["file"]: copy})
    return mutant, results


def run_mutants(args):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        report("FAIL: the simulator is not installed")
        return 1
    build = os.path.join(args.build, "mutants")
    mutants = draw()
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only.split(",")]

    # Every mutated line must be one that change 1 added, and still in the RTL
    added = added_lines()
    for mutant in mutants:
        if mutant["line"] not in added.get(mutant["file"], []) and not any(
                mutant["line"] in line for line in added.get(mutant["file"], [])):
            report(f"FAIL: {mutant['name']} mutates '{mutant['line']}', which change 1 did not add to {mutant['file']}")
            return 1
    for path, lines in sorted(added.items()):
        for line in lines:
            if not line or line.startswith("//") or line == "end":
                continue
            count = sum(1 for mutant in mutants if mutant["file"] == path and mutant["line"] in line)
            report(f"line {path}: {line}: " + (f"{count} mutants" if count else
                   "0 mutants, since it only declares or connects a signal, which is mutated where it is read"))

    # The benches must pass on the RTL first
    if run_design(args) != 0:
        report("FAIL: the benches fail on the RTL, so no mutant can be judged")
        return 1

    report(f"{len(mutants)} mutants drawn, running with {args.jobs} jobs")
    rows = []
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mutant, results in pool.map(lambda mutant: run_mutant(mutant, build), mutants):
            caught = [name for name, (result, _, _) in results.items() if result == "FAIL"]
            if any(result[0] == "ERROR" for result in results.values()):
                verdict = "error"
            elif caught:
                verdict = "caught"
            else:
                verdict = "survived"
            seconds = sum(result[2] for result in results.values())
            benches_text = ", ".join(f"{name} {result[0]}" for name, result in results.items())
            report(f"{mutant['name']} {os.path.basename(mutant['file'])}: {mutant['item']} {mutant['change']}: "
                   f"{verdict} ({benches_text}; {seconds:.1f} s)")
            for name in caught:
                report(f"{mutant['name']}   {name}: {results[name][1]}")
            rows.append((mutant, verdict, results))

    table = os.path.join(build, "mutants.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "file", "item", "change", "verdict"] + list(benches()))
        for mutant, verdict, results in rows:
            writer.writerow([mutant["name"], mutant["file"], mutant["item"], mutant["change"], verdict]
                            + [results[name][0] if name in results else "" for name in benches()])
    counts = {verdict: sum(1 for row in rows if row[1] == verdict)
              for verdict in ("caught", "survived", "error")}
    report(f"table in {table}")
    report(f"{len(rows)} drawn, {counts['caught']} caught, {counts['survived']} survived, {counts['error']} not built ({time.time() - start:.0f} s)")
    failed = counts["survived"] + counts["error"]
    report("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("run", "mutants"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flag_test"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="comma-separated mutant names, for mode mutants")
    parser.add_argument("--mutant", help="a mutant name, for mode run")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    return run_design(args) if args.mode == "run" else run_mutants(args)


if __name__ == "__main__":
    sys.exit(main())
