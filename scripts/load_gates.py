#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

from simulate import ROOT, bench_lines, simulate

TESTS = ROOT / "tests" / "load_gates"
PROBES = [TESTS / "load_gate_probes.sv", TESTS / "load_gate_table.sv"]
SCAN_TB = TESTS / "load_gate_scan_tb.sv"
RUNS = ["workload", "backpressure", "scan"]
GATE = re.compile(r"^\s*clock_gate\s+(u_load_gate_\w+)\s*\(", re.MULTILINE)

# Survivors of sign-off's mutant check that change only a gate's edges: number, file, line, mutated line.
MUTANTS = [
    ("104", "halfband_decimator.sv", "assign imaginary_load = stage_valid & stage_pass;",
     "assign imaginary_load = 1'b1 & stage_pass;", "u_load_gate_out_imaginary"),
]


def design_files(source, swaps):
    design = json.loads((source / "design.json").read_text())
    files = [source / path for path in design["files"]]
    for swap in swaps:
        matches = [index for index, path in enumerate(files) if path.name == swap.name]
        if len(matches) != 1:
            sys.exit(f"{swap} stands in for no design file")
        files[matches[0]] = swap
    return design, files


def run(source, swaps, work, name, seed):
    """One run of the bench, or of the scan test bench, with the load gate probes bound."""
    design, files = design_files(source, swaps)
    bench = design["bench"]
    log = work / f"{name}.log"
    if name == "scan":
        status, seconds = simulate("load_gate_scan_tb", files + PROBES + [SCAN_TB], [], log, seed)
    else:
        status, seconds = simulate(bench["top"], files + [source / path for path in bench["files"]] + PROBES,
                                   [f"+test={name}", f"+period_ns={design['clocks'][0]['period_ns']}"], log, seed)
    lines = bench_lines(log)
    verdicts = [line for line in lines if line.startswith("LOAD GATES ")]
    passed = status == 0 and len(verdicts) == 1 and verdicts[0].startswith("LOAD GATES PASS")
    if name == "scan":
        bench_verdict = "-"
        passed = passed and any(line.startswith("SHIFT DONE") for line in lines)
    else:
        bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        bench_verdict = "pass" if bench_passed else "FAIL"
        passed = passed and bench_passed
    rows = {}
    for line in lines:
        words = line.split()
        if len(words) == 11 and words[:2] == ["LOAD", "GATE"] and words[2].isdigit():
            rows[(words[10].strip("()"), words[9])] = int(words[8])
    return {"name": name, "passed": passed, "status": status, "seconds": seconds, "log": log, "lines": lines,
            "failures": [line for line in lines if line.startswith("LOAD GATE FAIL")], "rows": rows,
            "verdict": verdicts[-1] if verdicts else "no verdict", "bench": bench_verdict}


# FAULTY COPIES
def gate_instances(source):
    """(file, gate, start, end) of every local gate instance in the copy's RTL."""
    found = []
    for path in sorted((source / "rtl").glob("*.sv")):
        text = path.read_text()
        for match in GATE.finditer(text):
            found.append((path, match.group(1), match.start(1), text.index(");", match.end()) + 2))
    return found


def connection(text, start, end, port, value):
    """The instance between start and end with one port connected to value."""
    body = text[start:end]
    pin = re.search(rf"\.{port}\(([^;]*?)\)\s*(,|\))", body)
    if not pin:
        sys.exit(f"no .{port} connection in {body[:40]}")
    return text[:start + pin.start(1)] + value + text[start + pin.end(1):]


def faults(source, work):
    """Copies of one RTL file each, with the run that must fail, the message it must fail with and the gate
    whose every instance must fail."""
    made = []

    def copy(name, path, text, run_name, expected, every=None):
        folder = work / "faults" / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / path.name).write_text(text)
        made.append((name, folder / path.name, run_name, expected, every))

    instances = gate_instances(source)
    for path, gate, start, end in instances:
        text = path.read_text()
        copy(f"held_on.{gate}.{path.stem}", path, connection(text, start, end, "enable", "1'b1"), "workload",
             f".{gate} passed an edge where its group does not load", gate)

    if instances:
        path, gate, start, end = instances[0]
        text = path.read_text()
        copy(f"missing.{gate}", path, text[:start] + "u_renamed" + text[start + len(gate):], "workload",
             f".{gate} is missing")
        copy(f"unlisted.{gate}", path, text[:start] + gate + "_spare" + text[start + len(gate):], "workload",
             f".{gate}_spare has no row in the table")
        copy(f"held_off.{gate}", path, connection(text, start, end, "enable", "1'b0"), "workload",
             f".{gate} never opened")
        copy(f"no_test_enable.{gate}", path, connection(text, start, end, "test_enable", "1'b0"), "scan",
             f".{gate} held back an edge in scan shift")

    for number, name, line, mutated, gate in MUTANTS:
        path = source / "rtl" / name
        text = path.read_text()
        if text.count(line) != 1:
            sys.exit(f"mutant {number}: '{line}' is not once in {path}")
        copy(f"mutant_{number}", path, text.replace(line, mutated), "workload",
             f".{gate} passed an edge where its group does not load")
    return made


def main():
    parser = argparse.ArgumentParser(
        description="Count the local clock gates' edges in the cycles where their register groups do not load.")
    parser.add_argument("--source", default="build/madang_dfe_v2/source", help="a patched copy of the sources")
    parser.add_argument("--work", default="build/checks/load_gates", help="folder for the logs and copies")
    parser.add_argument("--swap", action="append", default=[],
                        help="an RTL file that stands in for the copy's file of the same name")
    parser.add_argument("--faults", action="store_true",
                        help="run copies with each gate's enable held on, and a few other faults, each of which must fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    source = Path(args.source)
    source = (source if source.is_absolute() else ROOT / source).resolve()
    work = Path(args.work)
    work = work if work.is_absolute() else ROOT / work
    if not (source / "design.json").is_file():
        print(f"no copy of the sources at {source} (make v2-source)")
        sys.exit(1)
    start = time.monotonic()

    if args.faults:
        made = faults(source, work)
        if not made:
            print(f"no local gate in {source / 'rtl'}")
            sys.exit(1)
        missed = 0
        for name, copy, run_name, expected, every in made:
            result = run(source, [copy], copy.parent, run_name, args.seed)
            seen = [line for line in result["failures"] if expected in line]
            instances = ""
            if every:
                failed = [count for (host, path), count in result["rows"].items()
                          if host == copy.stem and path.endswith(f".{every}")]
                instances = f", {sum(count > 0 for count in failed)} of {len(failed)} instances failed"
                seen = seen if failed and all(count > 0 for count in failed) else []
            missed += not seen
            shown = (seen or result["failures"] or [result["verdict"]])[0]
            print(f"{'caught' if seen else 'MISSED'}  {name} ({run_name}, bench {result['bench']}{instances}): {shown}")
        print(f"{len(made) - missed} of {len(made)} faulty copies fail as expected, {time.monotonic() - start:.1f} s")
        sys.exit(1 if missed else 0)

    swaps = [Path(path).resolve() for path in args.swap]
    results = [run(source, swaps, work, name, args.seed) for name in RUNS]
    for result in results:
        print(f"{'pass' if result['passed'] else 'FAIL'}  {result['name']}: exit {result['status']}, "
              f"{result['seconds']:.1f} s, bench {result['bench']}, {result['verdict']}, log {result['log']}")
        if not result["passed"]:
            print("\n".join(result["failures"][:10] or
                            [line for line in result["lines"] if "FAIL" in line or "rror" in line][:10]))
    print("\n".join(line for line in results[0]["lines"] if line.startswith("LOAD GATE ")))
    failed = sum(not result["passed"] for result in results)
    print(f"load gates {'PASS' if not failed else 'FAIL'}: {len(results) - failed} of {len(results)} runs, "
          f"{time.monotonic() - start:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
