#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from scan_shift import CHAINS, Netlist, read_report, trace_chain


def main():
    parser = argparse.ArgumentParser(description="Add the flops that an ECO joins to a chain to the chain report.")
    parser.add_argument("--netlist", required=True, help="the netlist before the ECO")
    parser.add_argument("--report", required=True, help="the chain report before the ECO")
    parser.add_argument("--joins", required=True, help="lines of: anchor flop, count of flops joined after it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chain_of = {}
    for index in range(CHAINS):
        flops, tail, _, problems = trace_chain(netlist, index)
        if problems:
            sys.exit(f"chain {index} of {args.netlist}: {problems[0]}")
        for flop in flops + tail:
            chain_of[flop.replace("\\", "")] = index

    added = {}
    for line in Path(args.joins).read_text().splitlines():
        if not line.strip():
            continue
        anchor, count = line.rsplit(maxsplit=1)
        anchor = anchor.strip("{}").replace("\\", "")
        if anchor not in chain_of:
            sys.exit(f"{anchor} is on no chain of {args.netlist}")
        added[chain_of[anchor]] = added.get(chain_of[anchor], 0) + int(count)

    read_report(args.report)
    lines = []
    for line in Path(args.report).read_text().splitlines():
        fields = line.split()
        index = int(fields[0].split("[")[1].rstrip("]"))
        fields[3] = str(int(fields[3]) + added.pop(index, 0))
        lines.append(" ".join(fields))
    if added:
        sys.exit(f"chains {sorted(added)} are missing from {args.report}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: " + ", ".join(f"chain {fields.split()[0]} {fields.split()[3]}" for fields in lines))


if __name__ == "__main__":
    main()
