#!/usr/bin/env python3
# Sign-off configurations against the block's

import argparse
import json
import sys
import tomllib

PERIOD_VAR = "CORE_PERIOD_PS"


def read(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def core_period_ns(config):
    """The func mode's clk period of a configuration's limits, and of its design file."""
    limits = read(config["include"])
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock["name"] == "clk" and "func" in clock.get("modes", [])]
    with open(config["design"]) as handle:
        design = json.load(handle)
    first = design["clocks"][0]
    if first["port"] != "clk":
        raise ValueError(f"{config['design']}: the first clock is {first['port']}, not clk")
    return periods, first["period_ns"]


def strip_period(config):
    """The configuration with the core period left out of its modes, and the periods found."""
    periods = []
    modes = []
    for mode in config.get("mode", []):
        variables = dict(mode.get("vars", {}))
        periods.append(variables.pop(PERIOD_VAR, None))
        modes.append(dict(mode, vars=variables))
    return dict(config, mode=modes), periods


def check_period(path, config):
    """Every mode's core period equals the limits' and the design file's."""
    stripped, mode_periods = strip_period(config)
    limit_periods, design_period = core_period_ns(config)
    if None in mode_periods:
        return stripped, f"a mode of {path} sets no {PERIOD_VAR}"
    if len(set(mode_periods)) != 1 or len(limit_periods) != 1:
        return stripped, f"{path} has modes at {sorted(set(mode_periods))} ps and limits at {limit_periods} ns"
    period_ps = float(mode_periods[0])
    if abs(period_ps - limit_periods[0] * 1000) > 0.01 or abs(period_ps - design_period * 1000) > 0.01:
        return stripped, (f"{path}: modes at {period_ps:g} ps, limits at {limit_periods[0]:g} ns, "
                          f"design file at {design_period:g} ns")
    print(f"check-config: {path} times clk at {period_ps:g} ps in its modes, limits and design file")
    return stripped, None


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="the block's configuration")
    parser.add_argument("other", help="a configuration that must judge the same layout")
    parser.add_argument("--own", default="", help="tables only the other sets, comma separated")
    parser.add_argument("--own-vars", default="", help="entries of [vars] that only the other sets, or sets to its own values")
    parser.add_argument("--own-bench", action="store_true", help="the other's design file names a bench of its own")
    args = parser.parse_args(argv)
    own = [name for name in args.own.split(",") if name]
    own_vars = [name for name in args.own_vars.split(",") if name]

    block = read(args.block)
    other = read(args.other)
    for config in (block, other):
        config["vars"] = {name: value for name, value in config.get("vars", {}).items() if name not in own_vars}
    failures = []
    block, problem = check_period(args.block, block)
    if problem:
        failures.append(problem)
    other, problem = check_period(args.other, other)
    if problem:
        failures.append(problem)

    # Hold the design files equal apart from the core clock's period
    designs = []
    for config in (block, other):
        with open(config["design"]) as handle:
            design = json.load(handle)
        design["clocks"][0] = {key: value for key, value in design["clocks"][0].items()
                               if key not in ("period_ns", "target_ns")}
        if args.own_bench:
            design.pop("bench", None)
        designs.append(design)
    if designs[0] != designs[1]:
        failures.append(f"{other['design']} differs from {block['design']} beyond the core period")

    # Compare every other entry, tables and arrays of tables whole
    differ = [key for key in sorted(set(block) | set(other)) if key not in own and block.get(key) != other.get(key)]
    if differ:
        failures.append(f"{args.other} differs from {args.block} in {', '.join(differ)}")
    if failures:
        for failure in failures:
            print(f"check-config: FAIL, {failure}")
        return 1
    kept = " and ".join(own + [f"vars.{name}" for name in own_vars] + [f"the modes' {PERIOD_VAR}"])
    print(f"check-config: PASS, {args.other} holds the entries of {args.block}, apart from {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
