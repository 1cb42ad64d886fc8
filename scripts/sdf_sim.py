#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from simulate import MAKEFILE, ROOT, bench_lines

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_VIEW = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}

# The timer finds no common period between clk_core and the other clocks when it
# looks for the reset's paths. That has no bearing on the SDF.
TIMER_NOTE = re.compile(r"^Warning 1010: No common period")


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def write_sdf(args, corner, work):
    """The timer's SDF for one corner and the bench's timing at that corner, or the reason there is none."""
    spef = args.spef_dir / f"{corner}.spef"
    if not spef.is_file():
        return None, f"no SPEF {spef}"
    srams = sorted(args.sram_lib_dir.glob(f"*_{SRAM_VIEW[corner]}.lib"))
    if len(srams) != 2:
        return None, f"expected the two SRAM views *_{SRAM_VIEW[corner]}.lib in {args.sram_lib_dir}, found {len(srams)}"

    sdf = work / f"{args.top}.sdf"
    facts = work / "bench_timing.txt"
    for stale in (sdf, facts):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ,
                       SDF_LIBERTY=" ".join(str(path) for path in [CELL_LIBERTY / f"sky130_fd_sc_hd__{corner}.lib"] + srams),
                       SDF_NETLIST=str(args.netlist), SDF_TOP=args.top, SDF_SPEF=str(spef), SDF_SDC=str(args.sdc),
                       SDF_OUTPUT=str(sdf), SDF_FACTS=str(facts))
    log = work / "write_sdf.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.timer, "-no_splash", "-exit", str(ROOT / "flow/write_sdf.tcl")], cwd=ROOT,
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode

    complaints = [line for line in log.read_text(errors="replace").splitlines()
                  if re.match(r"(Warning|Error)", line) and not TIMER_NOTE.match(line)]
    if status != 0 or complaints or not sdf.is_file() or sdf.stat().st_size == 0 or not facts.is_file():
        shown = "\n    ".join(complaints[:5]) + (f"\n    ({len(complaints) - 5} more)" if len(complaints) > 5 else "")
        return None, f"the timer wrote no usable SDF (exit {status}, {len(complaints)} warnings, log {log})\n    {shown}"
    timing = dict(line.split() for line in facts.read_text().splitlines() if line.strip())
    return (sdf, timing), None


def bench_sources(args, work):
    """The bench's files as design.json lists them, from a patched copy when a patch is given."""
    source = args.source_root
    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    base = source
    if args.patch:
        base = work / "patched"
        if base.exists():
            shutil.rmtree(base)
        for folder in bench["inc"]:
            shutil.copytree(source / folder, base / folder)
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(base), "-i", str(args.patch)],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            print(result.stderr.rstrip())
            sys.exit(f"the patch {args.patch} does not apply to the bench")
    sources = [f"+incdir+{base / folder}" for folder in bench["inc"]] + [str(base / path) for path in bench["files"]]
    return bench["top"], sources, f"+period_ns={design['clocks'][0]['period_ns']}"


def run_corner(args, corner, top, sources, period):
    """The SDF and every chosen test at one corner, with the reason when no SDF could be written."""
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    written, failure = write_sdf(args, corner, work)
    if failure:
        return corner, [], failure, time.monotonic() - start
    sdf, timing = written
    timing_plusargs = [f"+{name}={value}" for name, value in timing.items()]

    results = []
    for test in args.test:
        log = work / f"{test}.log"
        simulation_start = time.monotonic()
        command = ["make", "-s", "--no-print-directory", "-f", str(MAKEFILE), "sdf-run",
                   f"SIM_TOP={top}", f"SIM_SEED={args.seed}",
                   "SIM_SOURCES=" + " ".join([str(args.netlist)] + sources
                                             + (["-DNETLIST", str(ROOT / "tests/reset_trace/reset_trace.sv")]
                                                if args.trace else [])),
                   "SIM_MORE_TOPS=" + ("reset_trace" if args.trace else ""),
                   "SIM_PLUSARGS=" + " ".join([f"+test={test}", period] + timing_plusargs),
                   f"SDF_FILE={sdf}", f"SDF_LOG={work / (test + '.sim.log')}",
                   f"SDF_CHECKS={work / (test + '.checks')}"]
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        lines = bench_lines(log)
        passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        results.append((test, passed, time.monotonic() - simulation_start, status, log, lines))
    return corner, results, None, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(
        description="Run bench tests on a routed netlist with the delays of each corner, from SDF that the timer writes.")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the SPEF was extracted from")
    parser.add_argument("--spef-dir", required=True, help="a folder with CORNER.spef for every corner")
    parser.add_argument("--corner", action="append", choices=sorted(SRAM_VIEW), help="default: both")
    parser.add_argument("--test", action="append", help="a run of the bench by its test name (default: reset_core)")
    parser.add_argument("--patch", help="a bench patch, applied to a copy of tb/ with patch -p1")
    parser.add_argument("--source-root", default=".",
                        help="the sources whose design.json and bench run, such as the ECO's patched copy")
    parser.add_argument("--sdc", default="constraints/madang_dfe.sdc")
    parser.add_argument("--sram-lib-dir", default="build/madang_dfe/flow/lib")
    parser.add_argument("--top", default="madang_dfe")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", action="store_true", help="print the core reset's path at every change near a reset")
    parser.add_argument("--work", default="build/checks/sdf_sim")
    args = parser.parse_args()

    args.netlist = resolve(args.netlist)
    args.spef_dir = resolve(args.spef_dir)
    args.sdc = resolve(args.sdc)
    args.sram_lib_dir = resolve(args.sram_lib_dir)
    args.work = resolve(args.work)
    args.patch = resolve(args.patch) if args.patch else None
    args.source_root = resolve(args.source_root)
    args.corner = args.corner or ["ss_100C_1v60", "ff_n40C_1v95"]
    args.test = args.test or ["reset_core"]
    if not args.netlist.is_file():
        sys.exit(f"no netlist {args.netlist}")
    if args.patch and not args.patch.is_file():
        sys.exit(f"no patch {args.patch}")

    # BENCH
    args.work.mkdir(parents=True, exist_ok=True)
    top, sources, period = bench_sources(args, args.work)

    # CORNERS
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=len(args.corner)) as pool:
        outcomes = list(pool.map(lambda corner: run_corner(args, corner, top, sources, period), args.corner))

    passed = failed = 0
    for corner, results, failure, seconds in outcomes:
        print(f"{corner}: {seconds:.0f} s")
        if failure:
            print(f"FAIL  {corner}: {failure}")
            failed += len(args.test)
            continue
        for test, ok, test_seconds, status, log, lines in results:
            print(f"{'pass' if ok else 'FAIL'}  {test} at {corner}: exit {status}, {test_seconds:.1f} s, log {log}")
            if not ok:
                reasons = [line for line in lines if line.startswith(("BENCH FAIL", "SDF ANNOTATION", "no SDF"))]
                reasons = reasons or lines[-5:]
                print("\n".join(reasons[:8] + ([f"({len(reasons) - 8} more in {log})"] if len(reasons) > 8 else [])))
            passed += ok
            failed += not ok
    print(f"whole run {time.monotonic() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
