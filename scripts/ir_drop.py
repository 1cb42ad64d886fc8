#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from power_sources import STRAP_WIDTH  # the feed square is the crossing of a met5 strap with a met4 pin

CELL_POWER_TOLERANCE = 0.005  # share of the reported standard-cell power


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        self.failures += not passed


def components(def_path):
    """Unescaped instance name: (name as in the DEF, master)."""
    text = Path(def_path).read_text()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    if not start:
        sys.exit(f"FAIL: {def_path} has no COMPONENTS")
    body = text[start.end():text.index("\nEND COMPONENTS", start.end())]
    return {match.group(1).replace("\\", ""): (match.group(1), match.group(2))
            for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}


def supply_volts(corner):
    match = re.search(r"_(\d+)v(\d+)$", corner)
    if not match:
        sys.exit(f"FAIL: corner {corner} does not end in its supply, such as _1v80")
    return float(f"{match.group(1)}.{match.group(2)}")


def tool_results(log):
    """Supply and worst drop of each net, from the analysis reports in the log."""
    results = {}
    for block in re.findall(r"#{5,} IR report #+\n(.*?)\n#{5,}", log, re.S):
        fields = dict(re.findall(r"^(.*?)\s*:\s*(\S+)", block, re.M))
        results[fields["Net"]] = (float(fields["Supply voltage"]), float(fields["Worstcase IR drop"]))
    return results


def worst_pins(path, ground, volts, macros):
    """Worst pin of the whole net and worst standard-cell pin, each (drop in V, name, x, y)."""
    worst = cell = None
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            entry = (drop, f"{row['Instance']}/{row['Terminal']}", float(row["X location"]), float(row["Y location"]))
            if worst is None or drop > worst[0]:
                worst = entry
            if row["Instance"] not in macros and (cell is None or drop > cell[0]):
                cell = entry
    return worst, cell


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail, fed at the met5 crossings")
    parser.add_argument("--tool", required=True, help="program that runs flow/ir_analysis.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sources", required=True, help="power TOML with [power] sources.NET")
    parser.add_argument("--limits", required=True, help="limits TOML with [limits] ir_drop_pct and [power] macro_mw")
    parser.add_argument("--power-report", required=True, help="sign-off report.json with the power figures")
    parser.add_argument("--instances", required=True, help="power of each instance, a TSV with instance and total_w")
    parser.add_argument("--corner", required=True, help="corner of the power figures, such as tt_025C_1v80")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    limits = tomllib.loads(Path(args.limits).read_text())
    percent = limits["limits"]["ir_drop_pct"]
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    volts = supply_volts(args.corner)
    limit = percent / 100 * volts
    report = Report()

    # LOADS
    figures = json.loads(Path(args.power_report).read_text())["figures"]
    cell_mw = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
    instances = components(args.def_path)
    macros = {name for name, (_, master) in instances.items() if master in macro_mw}
    loads = []
    cells = 0.0
    missing = []
    with open(args.instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["instance"] in macros:
                continue
            if row["instance"] not in instances:
                missing.append(row["instance"])
                continue
            watts = float(row["total_w"])
            cells += watts
            if watts > 0:
                loads.append((instances[row["instance"]][0], watts))
    for name in sorted(macros):
        loads.append((instances[name][0], macro_mw[instances[name][1]] / 1000))
    report.check(not missing, f"{len(loads) - len(macros)} powered cells of the power table are placed in the layout"
                 + (f", and {len(missing)} are not, such as {', '.join(missing[:4])}" if missing else ""))
    report.check(abs(cells * 1000 - cell_mw) <= CELL_POWER_TOLERANCE * cell_mw,
                 f"the power table's cells draw {cells * 1000:.3f} mW, against {cell_mw:.3f} mW reported")
    print(f"load on each rail: {cells * 1000:.3f} mW in {len(loads) - len(macros)} cells and "
          f"{sum(macro_mw[instances[name][1]] for name in macros):.1f} mW in {len(macros)} SRAMs")
    (work / "loads.tcl").write_text("".join(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts:.6e}\n"
                                            for name, watts in loads))

    # SOURCES
    feeds = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
    lines = [f"{net} {layer} {x:.3f} {y:.3f} {STRAP_WIDTH:.3f}\n" for net, points in sorted(feeds.items())
             for layer, x, y in points]
    (work / "sources.txt").write_text("".join(lines))

    # ANALYSIS
    environment = dict(os.environ, IR_LEFS=" ".join(str(Path(lef).resolve()) for lef in args.lef),
                       IR_DEF=str(Path(args.def_path).resolve()), IR_SOURCES=str(work / "sources.txt"),
                       IR_LOADS=str(work / "loads.tcl"), IR_VOLTAGE=f"{volts}", IR_WORK=str(work))
    for net in feeds:
        (work / f"{net}.csv").unlink(missing_ok=True)
    command = [args.tool, "-threads", str(args.threads), "-exit", "-no_init", "-no_splash",
               str(ROOT / "flow" / "ir_analysis.tcl")]
    started = time.time()
    try:
        run = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"FAIL: cannot run {args.tool}: {error}")
    log = run.stdout + run.stderr
    (work / "ir.log").write_text(log)
    print(f"analysis of {', '.join(sorted(feeds))} took {time.time() - started:.0f} s, exit {run.returncode}, "
          f"log {work / 'ir.log'}")
    if run.returncode != 0:
        for line in log.splitlines():
            if "ERROR" in line or line.startswith("Error"):
                print("  " + line)

    # RESULTS
    results = tool_results(log)
    print(f"{'rail':<6} {'worst mV':>9} {'limit mV':>9}  worst pin, and worst standard-cell pin")
    for net in sorted(feeds):
        if net not in results or not (work / f"{net}.csv").exists():
            report.check(False, f"{net}: the analysis gave no result")
            continue
        supply, drop = results[net]
        worst, cell = worst_pins(work / f"{net}.csv", supply == 0.0, volts, macros)
        drop = max(drop, worst[0])
        print(f"{net:<6} {drop * 1000:>9.3f} {limit * 1000:>9.2f}  {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f})")
        print(f"{'':<6} {cell[0] * 1000:>9.3f} {'':>9}  {cell[1]} ({cell[2]:.2f}, {cell[3]:.2f})")
        report.check(drop <= limit, f"{net}: worst drop {drop * 1000:.3f} mV is "
                     + ("within" if drop <= limit else "over") + f" the limit of {limit * 1000:.2f} mV "
                     f"({percent}% of {volts:.2f} V)")

    if report.failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
