#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path

from simulate import ROOT, bench_lines, simulate


def main():
    parser = argparse.ArgumentParser(description="Run the testbench's runs of design.json in the simulator.")
    parser.add_argument("--swap", action="append", default=[],
                        help="an RTL file that stands in for the file of the same name")
    parser.add_argument("--test", action="append", default=[], help="a run by its test name (default: every run)")
    parser.add_argument("--work", default="build/checks/bench/rtl", help="folder for the logs")
    parser.add_argument("--probes", action="store_true",
                        help="the probe bench of signoff/madang_dfe.toml in place of design.json's bench")
    parser.add_argument("--config", default=str(ROOT / "signoff/madang_dfe.toml"),
                        help="the sign-off configuration whose probe bench --probes takes")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run to make in place of the bench's list, such as +test=NAME")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if args.probes:
        extra = tomllib.loads(Path(args.config).read_text()).get("extra_bench", [])
        if len(extra) != 1:
            print(f"{args.config} has {len(extra)} extra benches, expected the probe bench alone")
            sys.exit(1)
        bench = extra[0]

    # SOURCES
    sources = [ROOT / path for path in design["files"]]
    for swap in (Path(path).resolve() for path in args.swap):
        matches = [index for index, source in enumerate(sources) if source.name == swap.name]
        if not swap.is_file() or len(matches) != 1:
            print(f"{swap} stands in for no design file")
            sys.exit(1)
        sources[matches[0]] = swap
        print(f"{swap} stands in for rtl/{swap.name}")
    sources += [ROOT / path for path in bench["files"]]

    # RUNS
    runs = args.run or bench["plusargs"]
    if args.test:
        chosen = [run for run in runs if any(f"+test={test}" in run.split() for test in args.test)]
        if len(chosen) != len(args.test):
            print(f"the bench has no run for some of {', '.join(args.test)}")
            sys.exit(1)
        runs = chosen
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    work = Path(args.work)
    work = work if work.is_absolute() else ROOT / work
    failed = 0
    for run in runs:
        name = ",".join(word.lstrip("+") for word in run.split())
        log = work / f"{name}.log"
        status, seconds = simulate(bench["top"], sources, run.split() + [period], log, args.seed,
                                   bench.get("defines", []))
        lines = bench_lines(log)
        passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        print(f"{'pass' if passed else 'FAIL'}  {name}: exit {status}, {seconds:.1f} s, log {log}")
        if not passed:
            print("\n".join(line for line in lines if "FAIL" in line or "rror" in line))
        failed += not passed

    print(f"{len(runs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
