#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from simulate import ROOT, bench_lines, simulate


def main():
    parser = argparse.ArgumentParser(
        description="Reset the design from an unknown state and check that no control output stays unknown.")
    parser.add_argument("--netlist", help="a layout netlist; without it the RTL of design.json runs")
    parser.add_argument("--swap", action="append", default=[],
                        help="an RTL file that stands in for the file of the same name")
    parser.add_argument("--work", help="folder for the run (default build/checks/xcheck/rtl or NETLIST)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # SOURCES
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            print(f"no netlist {netlist}")
            sys.exit(1)
        sources = [netlist]
        name = netlist.stem
    else:
        sources = [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
        name = "rtl"
    for swap in (Path(path).resolve() for path in args.swap):
        matches = [index for index, source in enumerate(sources) if source.name == swap.name]
        if not swap.is_file() or len(matches) != 1:
            print(f"{swap} stands in for no design file")
            sys.exit(1)
        sources[matches[0]] = swap
        print(f"{swap} stands in for rtl/{swap.name}")

    work = Path(args.work) if args.work else Path("build/checks/xcheck") / name
    work = work if work.is_absolute() else ROOT / work

    # SIMULATION
    log = work / "simulation.log"
    status, seconds = simulate("xcheck_tb", sources + [ROOT / "tests/xcheck/xcheck_tb.sv"], [], log, args.seed)
    lines = bench_lines(log)
    print("\n".join(lines))
    print(f"simulation: exit {status}, {seconds:.1f} s, log {log}")

    passed = status == 0 and any(line.startswith("XCHECK PASS") for line in lines)
    print(f"x check {'PASS' if passed else 'FAIL'}: {name}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
