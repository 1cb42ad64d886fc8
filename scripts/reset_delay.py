#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
RESETS = ("rst_core_n", "rst_adc0_n", "rst_adc1_n", "rst_reg_n")
SRAM_VIEW = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}
SIDES = ("min", "max")

# The timer finds no common period between clk_core and the other clocks when
# it expands the constraints. The reset pins' paths take no clock.
TIMER_NOTE = re.compile(r"(Warning|\[WARNING STA-?)\s*1010\b.*No common period")
RESET_LINE = re.compile(r"^RESET (\w+) (max|min) (\S+) (\w+) (-?\d+\.\d+) (\S+) (\d+)\s*$")


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def group_name(ports):
    """A bus's bits as name[high:low] when they run without a gap, one port as itself."""
    bits = {}
    for port in ports:
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, bit = (bus.group(1), int(bus.group(2))) if bus else (port, None)
        bits.setdefault(name, set()).add(bit)
    (name, found), = bits.items()
    if found == {None}:
        return name
    low, high = min(found), max(found)
    if len(found) == high - low + 1:
        return f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"
    return f"{name}[{','.join(str(bit) for bit in sorted(found, reverse=True))}]"


def measure(args, corner, threads):
    """{(reset, port): {side: ns}} at one corner, or the reason it could not be measured."""
    spef = args.spef_dir / f"{corner}.spef"
    if not spef.is_file():
        return None, f"no SPEF {spef}"
    cells = args.cell_liberty_dir / f"sky130_fd_sc_hd__{corner}.lib"
    if not cells.is_file():
        return None, f"no cell Liberty {cells}"
    srams = sorted(args.sram_lib_dir.glob(f"*_{SRAM_VIEW[corner]}.lib"))
    if len(srams) != 2:
        return None, f"expected the two SRAM views *_{SRAM_VIEW[corner]}.lib in {args.sram_lib_dir}, found {len(srams)}"

    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    log = work / "reset_delay.log"
    environment = dict(os.environ,
                       RESET_LEFS=" ".join(str(path) for path in args.lef),
                       RESET_LIBERTY=" ".join(str(path) for path in [cells] + srams),
                       RESET_NETLIST=str(args.netlist), RESET_TOP=args.top, RESET_SPEF=str(spef),
                       RESET_SDC=str(args.sdc), RESET_PORTS=" ".join(RESETS))
    command = [args.tool, "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(ROOT / "flow/reset_delay.tcl")]
    try:
        result = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True)
    except OSError as error:
        return None, f"cannot run {args.tool}: {error}"
    text = result.stdout + result.stderr
    log.write_text(text)

    complaints = [line.strip() for line in text.splitlines()
                  if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line) and not TIMER_NOTE.search(line)]
    if result.returncode != 0 or complaints:
        return None, (f"the timing session failed (exit {result.returncode}, log {log})"
                      + "".join(f"\n    {line}" for line in complaints[:5]))
    if not re.search(r"^UNANNOTATED \d+$", text, re.M):
        return None, f"the session gave no parasitic annotation count (log {log})"

    ends = {}
    problems = []
    for line in text.splitlines():
        found = RESET_LINE.match(line)
        if not found:
            if line.startswith("RESET "):
                problems.append(f"unread line '{line.strip()}'")
            continue
        reset, side, port, kind, value, _, bare = found.groups()
        if kind != "unconstrained":
            problems.append(f"{reset} to {port} ({side}) is still constrained, so an exception stands")
        if int(bare):
            problems.append(f"{reset} to {port} ({side}) runs through {bare} drivers without parasitics")
        ends.setdefault((reset, port), {})[side] = float(value)
    for reset in RESETS:
        reached = [port for (start, port) in ends if start == reset]
        if not reached:
            problems.append(f"no path from the fall of {reset} to an output")
        for port in reached:
            missing = [side for side in SIDES if side not in ends[(reset, port)]]
            if missing:
                problems.append(f"{reset} to {port} has no {' or '.join(missing)} path")
    if problems:
        return None, (f"the measurement has {len(problems)} fault{'s' * (len(problems) != 1)} (log {log})"
                      + "".join(f"\n    {line}" for line in problems[:8]))
    return ends, None


def rows(ends):
    """[(reset, group, earliest port, min, latest port, max)], one a reset pin and output bus."""
    groups = {}
    for (reset, port), sides in ends.items():
        groups.setdefault((reset, re.sub(r"\[\d+\]$", "", port)), []).append((port, sides))
    table = []
    for (reset, _), members in groups.items():
        earliest = min(members, key=lambda member: member[1]["min"])
        latest = max(members, key=lambda member: member[1]["max"])
        table.append((reset, group_name([port for port, _ in members]),
                      earliest[0], earliest[1]["min"], latest[0], latest[1]["max"]))
    return sorted(table, key=lambda row: (RESETS.index(row[0]), -row[5]))


def main():
    parser = argparse.ArgumentParser(description="Delay from the fall of each reset pin to the outputs that it "
                                     "reaches through the registers' clear and preset arcs, at each corner")
    parser.add_argument("--tool", required=True, help="program that runs the timing sessions")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the SPEF was extracted from")
    parser.add_argument("--spef-dir", required=True, help="a folder with CORNER.spef for every corner")
    parser.add_argument("--corner", action="append", choices=sorted(SRAM_VIEW), help="default: both")
    parser.add_argument("--sdc", default="constraints/madang_dfe.sdc")
    parser.add_argument("--lef", action="append", default=[], help="technology, cells and SRAMs, for a timer that links from LEF")
    parser.add_argument("--cell-liberty-dir", default=str(PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--sram-lib-dir", default="build/madang_dfe/flow/lib")
    parser.add_argument("--top", default="madang_dfe")
    parser.add_argument("--threads", type=int, default=4, help="shared among the corners' sessions")
    parser.add_argument("--work", default="build/checks/reset_delay")
    parser.add_argument("--report", required=True, help="written only when every corner was measured")
    parser.add_argument("--period", action="append", default=[], metavar="PORTS=NS",
                        help="the period of the clock of the outputs that match PORTS (a glob); every output "
                        "must be cleared within it at the slow corner")
    args = parser.parse_args()

    args.netlist = resolve(args.netlist)
    args.spef_dir = resolve(args.spef_dir)
    args.sdc = resolve(args.sdc)
    args.cell_liberty_dir = resolve(args.cell_liberty_dir)
    args.sram_lib_dir = resolve(args.sram_lib_dir)
    args.work = resolve(args.work)
    report = resolve(args.report)
    report.unlink(missing_ok=True)
    corners = args.corner or list(SRAM_VIEW)
    args.lef = [resolve(path) for path in args.lef]
    for path in (args.netlist, args.sdc, *args.lef):
        if not path.is_file():
            sys.exit(f"FAIL  no {path}")

    # One corner a session, side by side
    start = time.monotonic()
    threads = max(1, args.threads // len(corners))
    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        outcomes = dict(zip(corners, pool.map(lambda corner: measure(args, corner, threads), corners)))

    failed = 0
    for corner, (ends, failure) in outcomes.items():
        if failure:
            print(f"FAIL  {corner}: {failure}")
            failed += 1
    if failed:
        print(f"{len(corners) - failed} corners measured, {failed} failed, {time.monotonic() - start:.0f} s")
        sys.exit(1)

    lines = [
        "Delay from the fall of each reset pin to the outputs that it clears, in ns",
        f"netlist {args.netlist}",
        f"parasitics {args.spef_dir}",
        f"constraints {args.sdc}, without the reset pins' exceptions",
        f"timer {args.tool}, preset and clear arcs on, one corner a session",
        "",
        f"{'corner':<14}{'reset':<12}{'outputs':<18}{'min':>8}  {'earliest':<16}{'max':>8}  latest",
    ]
    for corner, (ends, _) in outcomes.items():
        for reset, group, earliest, low, latest, high in rows(ends):
            lines.append(f"{corner:<14}{reset:<12}{group:<18}{low:>8.3f}  {earliest:<16}{high:>8.3f}  {latest}")
    # ONE PERIOD
    # At the slow corner each output is cleared within a period of its clock.
    misses = []
    if args.period:
        periods = [(pattern, float(value)) for pattern, value in (item.split("=", 1) for item in args.period)]
        lines += ["", f"{'corner':<14}{'reset':<12}{'output':<18}{'max':>8}  {'period':>8}"]
        slow = next((corner for corner in outcomes if corner.startswith("ss_")), None)
        for reset, group, earliest, low, latest, high in rows(outcomes[slow][0]) if slow else []:
            period = next((value for pattern, value in periods if fnmatch.fnmatchcase(latest, pattern)), None)
            passed = period is not None and high <= period
            lines.append(f"{slow:<14}{reset:<12}{latest:<18}{high:>8.3f}  "
                         f"{period if period is not None else 'none':>8}  {'ok' if passed else 'FAIL'}")
            if not passed:
                misses.append(f"{reset} to {latest} {high:.3f} ns, period {period}")
        if slow is None:
            misses.append("no slow corner measured")
    text = "\n".join(lines) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    print(f"\n{len(corners)} corners measured, {time.monotonic() - start:.0f} s; report {report}")
    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
