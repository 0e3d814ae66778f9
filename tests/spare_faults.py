#!/usr/bin/env python3
"""Faulty copies of a layout, on which the spare cell checks must fail."""

import argparse
import re
import sys


def read_statements(text, section):
    """Start and end of a DEF section's body, and its statements."""
    start = text.index(f"\n{section} ")
    start = text.index("\n", start + 1) + 1
    end = text.index(f"\nEND {section}", start)
    statements = re.findall(r"[^;]*;\n?", text[start:end])
    return start, end, statements


def connections(statement):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0])


def drop_cluster(args):
    """Remove one cluster's cells and nets."""
    text = open(args.def_path).read()
    prefix = f"{args.prefix}{args.cluster}_"
    removed = 0
    for section in ("COMPONENTS", "NETS"):
        start, end, statements = read_statements(text, section)
        kept = [statement for statement in statements if not statement.split()[1].startswith(prefix)]
        removed += len(statements) - len(kept)
        body = "".join(kept)
        head = re.sub(r"\n%s \d+ ;" % section, f"\n{section} {len(kept)} ;", text[:start])
        text = head + body + text[end:]
    if removed == 0:
        sys.exit(f"spare faults: no cell or net named {prefix}*")
    open(args.out, "w").write(text)
    print(f"spare faults: removed {removed} cells and nets named {prefix}*")


def splice_chain(args):
    """Put a spare flop between the first two flops of a scan chain."""
    text = open(args.def_path).read()
    start, end, statements = read_statements(text, "NETS")

    def find(pattern):
        for index, statement in enumerate(statements):
            if re.search(pattern, statement.split("+ ROUTED")[0]):
                return index
        sys.exit(f"spare faults: no net matches {pattern}")

    # Follow the chain's input through its buffers to the first flop
    head = statements[find(r"^\s*- scan_in_buffered_%d\s" % args.chain)]
    for step in range(8):
        if any(pin == "SI" for instance, pin in connections(head)):
            break
        buffers = [instance for instance, pin in connections(head) if pin == "A"]
        if len(buffers) != 1:
            sys.exit(f"spare faults: chain {args.chain} splits before its first flop")
        head = statements[find(r"\(\s*%s\s+Y\s*\)" % re.escape(buffers[0]))]
    first = [instance for instance, pin in connections(head) if pin == "SI"][0]
    link = find(r"\(\s*%s\s+QN\s*\)" % re.escape(first))
    second = [instance for instance, pin in connections(statements[link]) if pin == "SI"][0]
    tie = find(r"\(\s*%s\s+SI\s*\)" % re.escape(args.spare))
    statements[tie] = re.sub(r"\(\s*%s\s+SI\s*\)" % re.escape(args.spare), "", statements[tie])
    statements[link] = statements[link].replace(f"( {second} SI )", f"( {args.spare} SI )", 1)
    statements.insert(link + 1, f"    - spliced_spare ( {args.spare} QN ) ( {second} SI ) + USE SIGNAL ;\n")
    head_text = re.sub(r"\nNETS \d+ ;", f"\nNETS {len(statements)} ;", text[:start])
    open(args.out, "w").write(head_text + "".join(statements) + text[end:])
    print(f"spare faults: {args.spare} put between {first} and {second} on chain {args.chain}")


def hold_on_spare(args):
    """Feed the first hold buffer of a netlist from a spare's tie net."""
    text = open(args.netlist).read()
    match = re.search(r"\w+ (hold\d+) \(\s*\.A\(([^)]*)\)", text)
    if not match:
        sys.exit("spare faults: no hold buffer in the netlist")
    open(args.out, "w").write(text[:match.start(2)] + args.net + text[match.end(2):])
    print(f"spare faults: {match.group(1)} takes {args.net} in place of {match.group(2)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)
    drop = kinds.add_parser("drop-cluster", help="a DEF without one cluster")
    drop.add_argument("--def", dest="def_path", required=True)
    drop.add_argument("--out", required=True)
    drop.add_argument("--cluster", type=int, required=True)
    drop.add_argument("--prefix", default="spare_")
    chain = kinds.add_parser("chain", help="a DEF with a spare flop on a scan chain")
    chain.add_argument("--def", dest="def_path", required=True)
    chain.add_argument("--out", required=True)
    chain.add_argument("--spare", required=True)
    chain.add_argument("--chain", type=int, default=7)
    hold = kinds.add_parser("hold", help="a netlist with a hold buffer on a spare's tie net")
    hold.add_argument("--netlist", required=True)
    hold.add_argument("--out", required=True)
    hold.add_argument("--net", required=True)
    args = parser.parse_args()
    {"drop-cluster": drop_cluster, "chain": splice_chain, "hold": hold_on_spare}[args.kind](args)


if __name__ == "__main__":
    main()
