#!/usr/bin/env python3
"""Spare cell checks with a list of used spares."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAG = "spare_21_SDFHx1_0"
GATE = "spare_22_OAI21x1_0"
CHECKS = ("scan shift", "floorplan", "spare report", "hold classes", "slvt share")


def report(text):
    print(f"spare use faults: {text}", flush=True)


def command(check, args, layout, spares_list, tag, extra=()):
    """The command of one check on one layout, with or without a list."""
    script = lambda name: [sys.executable, os.path.join(ROOT, "scripts", name)]
    if check == "scan shift":
        source = ["--netlist", layout["netlist"]] if layout.get("netlist") else ["--def", layout["def"]]
        words = script("scan_shift.py") + source + ["--work", os.path.join(args.work, f"scan_{tag}"),
                                                    "--lef-dir", args.lef_dir]
    elif check == "floorplan":
        words = script("check_floorplan.py") + ["--def", layout["def"], "--config", args.config,
                                                "--outline", args.outline, "--netlist", args.synth_netlist,
                                                "--lef-dir", args.lef_dir]
    elif check == "spare report":
        words = script("spare_cells.py") + ["--def", layout["def"], "--config", args.config, "--lef-dir",
                                            args.lef_dir, "--out", os.path.join(args.work, f"spare_cells_{tag}.rst")]
    elif check == "hold classes":
        words = script("hold_classes.py") + ["--netlist", layout["netlist"], "--lef-dir", args.lef_dir]
    else:
        words = script("slvt_share.py") + [layout["def"], "--lef-dir", args.lef_dir]
    return words + list(extra) + (["--spares-used", spares_list] if spares_list else [])


def run(words, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, open(log_path, errors="replace").read(), time.time() - start


def verdict(text, seen):
    """The first failure of a run, or its closing line."""
    lines = text.strip().splitlines() or [""]
    if seen == "fail":
        failures = [line.strip() for line in lines if "FAIL" in line]
        return failures[0] if failures else lines[-1]
    closing = [line.strip() for line in lines if "PASS" in line or "checks pass" in line or "hold buffers on" in line]
    return closing[-1] if closing else lines[-1]


def chain_lines(text):
    return re.findall(r"^scan_shift: chain (\d+): (\d+) flops, (inverting|not inverting)$", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    parser.add_argument("--netlist", required=True, help="routed netlist of the release")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist, for the floorplan check")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--outline", default=os.path.join(ROOT, "flow/outline_wide.mk"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/spare_use"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in (args.def_path, args.netlist, args.synth_netlist, args.config, args.outline, args.lef_dir):
        if not os.path.exists(path):
            report(f"FAIL missing {path}")
            return 1

    # Wire spares into copies of the release, one with the flag register off the chains
    layout_dir = os.path.join(args.work, "layout")
    off_chain_dir = os.path.join(args.work, "off_chain")
    for folder, options in ((layout_dir, []), (off_chain_dir, ["--off-chain"])):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tests/spare_use.py"), "--def", args.def_path,
                                 "--netlist", args.netlist, "--out", folder] + options)
        if result.returncode != 0:
            report(f"FAIL the changed layout in {folder} was not written")
            return 1
    release = {"def": args.def_path, "netlist": args.netlist}
    changed = {"def": os.path.join(layout_dir, "6_final.def"), "netlist": os.path.join(layout_dir, "6_final.v")}
    spares_list = os.path.join(layout_dir, "spares_used.txt")
    lines = open(spares_list).read().splitlines()
    first = open(os.path.join(layout_dir, "pair.txt")).read().split()[0]

    # Write the faulty lists
    def write_list(name, kept, extra=()):
        path = os.path.join(args.work, f"{name}.txt")
        with open(path, "w") as out:
            out.write("\n".join([line for line in lines if kept(line)] + list(extra)) + "\n")
        return path

    faults = [
        ("flop left out", write_list("omit_flop", lambda line: not line.startswith(FLAG + " ")), FLAG),
        ("gate left out", write_list("omit_gate", lambda line: not line.startswith(GATE + " ")), GATE),
        ("no such cell", write_list("missing", lambda line: True,
                                    ["spare_21_NAND2x1_7 NAND2x1_ASAP7_75t_R not in any cluster"]),
         "spare_21_NAND2x1_7"),
        ("a design flop", write_list("design", lambda line: True, [f"{first} SDFHx1_ASAP7_75t_L not a spare"]),
         first),
        ("an unwired spare", write_list("unwired", lambda line: True,
                                        ["spare_21_NAND2x1_0 NAND2x1_ASAP7_75t_R still on its tie"]),
         "spare_21_NAND2x1_0"),
        ("another master", write_list("master", lambda line: not line.startswith(GATE + " "),
                                      [f"{GATE} AOI21x1_ASAP7_75t_R wrong master"]), GATE),
    ]

    # Each check and each case
    # Without a list the release's behaviour holds, so the checks that never
    # read the spares' nets pass the changed layout.
    cases = [("release, no list", release, None, {check: "pass" for check in CHECKS}),
             ("changed, with the list", changed, spares_list, {check: "pass" for check in CHECKS}),
             ("changed, no list", changed, None, {"scan shift": "fail", "floorplan": "fail", "spare report": "fail",
                                                  "hold classes": "pass", "slvt share": "pass"})]
    cases += [(f"changed, list with {name}", changed, path, {check: ("fail", culprit) for check in CHECKS})
              for name, path, culprit in faults]
    off_chain = {"def": os.path.join(off_chain_dir, "6_final.def"), "netlist": os.path.join(off_chain_dir, "6_final.v")}
    cases.append(("flag register off the chains, with its list", off_chain, os.path.join(off_chain_dir, "spares_used.txt"),
                  {"scan shift": ("fail", FLAG), "floorplan": ("fail", "10231 of 10232"), "spare report": "pass",
                   "hold classes": "pass", "slvt share": "pass"}))

    misses = []
    outputs = {}
    for number, (case, layout, case_list, expected) in enumerate(cases):
        for check in CHECKS:
            tag = f"{number}_{check.replace(' ', '_')}"
            if check == "scan shift" and expected[check] == "pass":
                report(f"{case}: {check}: shifting through every chain, some minutes")
            status, text, seconds = run(command(check, args, layout, case_list, tag),
                                        os.path.join(args.work, f"{tag}.log"))
            outputs[(case, check)] = text
            want = expected[check]
            culprit = None
            if isinstance(want, tuple):
                want, culprit = want
            seen = "pass" if status == 0 else "fail"
            shown = verdict(text, seen)
            ok = seen == want and (culprit is None or culprit in text)
            report(f"{case}: {check}: {seen.upper()} ({seconds:.0f} s), {'as expected' if ok else 'MISS'}: {shown}")
            if not ok:
                misses.append(f"{case}: {check} should {want}" + (f" naming {culprit}" if culprit else ""))

    # Compare the changed chain with the release's
    before = chain_lines(outputs[("release, no list", "scan shift")])
    after = chain_lines(outputs[("changed, with the list", "scan shift")])
    differ = [(old, new) for old, new in zip(before, after) if old != new]
    if len(before) == 8 and len(after) == 8 and len(differ) == 1 \
            and int(differ[0][1][1]) == int(differ[0][0][1]) + 1 and differ[0][1][2] != differ[0][0][2]:
        old, new = differ[0]
        report(f"chain {old[0]}: {old[1]} flops {old[2]} before, {new[1]} flops {new[2]} with the spare flop")
    else:
        misses.append(f"changed chain not one flop longer with one more inversion: {differ}")
        report(f"MISS chains before {before}, after {after}")

    # Faults of the release checks, without a list
    faulty = os.path.join(args.work, "release_faults")
    os.makedirs(faulty, exist_ok=True)
    spare_faults = [sys.executable, os.path.join(ROOT, "tests/spare_faults.py")]
    made = [
        spare_faults + ["drop-cluster", "--def", args.def_path, "--out", os.path.join(faulty, "drop.def"),
                        "--cluster", "1"],
        spare_faults + ["chain", "--def", args.def_path, "--out", os.path.join(faulty, "chain.def"),
                        "--spare", "spare_5_SDFHx1_0"],
        spare_faults + ["hold", "--netlist", args.netlist, "--out", os.path.join(faulty, "hold.v"),
                        "--net", "spare_0_low"],
    ]
    for words in made:
        if subprocess.run(words).returncode != 0:
            misses.append(f"faulty copy not written: {' '.join(words[2:4])}")
    # The design's SLVT share is 9.4% and 9.3% with the spares, so a limit
    # between the two fails only if the spares are kept apart.
    old_cases = [
        ("cluster 1 removed", "spare report", {"def": os.path.join(faulty, "drop.def")}, (), "nearest cluster"),
        ("spare flop on chain 7", "floorplan", {"def": os.path.join(faulty, "chain.def")}, (), "spare_5_SDFHx1_0"),
        ("spare flop on chain 7", "spare report", {"def": os.path.join(faulty, "chain.def")}, (), "spliced_spare"),
        ("spare flop on chain 7", "scan shift", {"def": os.path.join(faulty, "chain.def")}, (), "spare_5_SDFHx1_0"),
        ("hold buffer on a tie net", "hold classes", {"netlist": os.path.join(faulty, "hold.v")}, (),
         "spare_0_TIELOx1_0"),
        ("limit 9.35%", "slvt share", release, ("--limit", "9.35"), "above 9.35%"),
    ]
    for number, (case, check, layout, extra, culprit) in enumerate(old_cases):
        tag = f"release_fault_{number}"
        status, text, seconds = run(command(check, args, layout, None, tag, extra), os.path.join(faulty, f"{tag}.log"))
        ok = status != 0 and culprit in text
        report(f"release, {case}: {check}: {'FAIL' if status else 'PASS'} ({seconds:.0f} s), "
               f"{'as expected' if ok else 'MISS'}: {verdict(text, 'fail' if status else 'pass')}")
        if not ok:
            misses.append(f"release, {case}: {check} should fail naming {culprit}")

    for miss in misses:
        report(f"MISS {miss}")
    if misses:
        report(f"FAIL, {len(misses)} misses")
        return 1
    report(f"PASS, {len(cases) * len(CHECKS) + len(old_cases)} runs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
