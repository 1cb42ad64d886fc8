#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from power_record import fail, need, read_instances
from simulate import ROOT, simulate

PROBE = ROOT / "tests" / "power" / "load_probe.sv"
LOAD_LINE = re.compile(r"^LOAD \S*?\.dut\.(\S+) (\d+) (\d+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

# The Q toggles of the netlist run may lead the probe's count by this much, since the two
# simulators start the workload's clocks and resets a few cycles apart.
TOGGLE_MARGIN = 0.01


def group_name(source):
    name = re.sub(r"\[\d+\]", "", source)
    return re.sub(r"\.g_\w+\.", ".", name)


def region_clock(group):
    if re.match(r"u_ch\d\.u_receiver\.", group):
        return f"clk_adc{group[4]}"
    if group.startswith("u_ch"):
        return f"clk_ch{group[4]}"
    if group.startswith("u_cal."):
        return "clk_cal"
    if group.startswith("u_regs.u_frontend."):
        return "clk_reg"
    return "clk_core"


def read_registers(path, smallest):
    groups = defaultdict(list)
    for line in need(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: cannot read '{line}'")
        groups[group_name(fields[0])].append(fields[2])
    return {name: flops for name, flops in groups.items() if len(flops) >= smallest}


def read_activity(path):
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk_core" not in activity:
        fail(f"{path} has no activity for clk_core")
    return activity


def run_probe(source, work, seed):
    design = json.loads(need(source / "design.json").read_text())
    bench = design["bench"]
    sources = [source / path for path in design["files"] + bench["files"]] + [PROBE]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    log = work / "test=workload.log"
    status, seconds = simulate(bench["top"], sources, ["+test=workload", period], log, seed, bench.get("defines", []))
    text = log.read_text(errors="replace")
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload with the probe failed (exit {status}), log {log}")
    counts = {}
    for line in text.splitlines():
        match = LOAD_LINE.match(line)
        if match:
            path, loads, edges = match.groups()
            scope, _, counter = path.rpartition(".")
            counts[f"{scope}.{counter.removeprefix('load_')}"] = (int(loads), int(edges))
    if not counts:
        fail(f"the probe printed no count, log {log}")
    print(f"workload with the probe: {seconds:.1f} s, log {log}", file=sys.stderr)
    return counts


def clock_energy(instances, activity):
    """Energy per clock-pin transition of each scan flop cell, fitted with the Q toggles over all its flops."""
    samples = defaultdict(list)
    for name, (cell, internal, _, _) in instances.items():
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.Q")
        if clock and output and clock[0] > 0 and "sdf" in cell:
            samples[cell].append((clock[0], output[0], internal))
    energy = {}
    for cell, points in samples.items():
        # least squares of internal = a * clock + b * output, with no constant
        cc = sum(c * c for c, _, _ in points)
        qq = sum(q * q for _, q, _ in points)
        cq = sum(c * q for c, q, _ in points)
        cp = sum(c * p for c, _, p in points)
        qp = sum(q * p for _, q, p in points)
        determinant = cc * qq - cq * cq
        if len(points) < 8 or determinant <= 0:
            continue
        energy[cell] = ((cp * qq - qp * cq) / determinant, len(points))
    return energy


def main():
    parser = argparse.ArgumentParser(description="Load share of each large register group on the workload.")
    parser.add_argument("--source", default=str(ROOT / "build/madang_dfe_eco2/source"),
                        help="patched copy of the sources whose RTL and bench are run")
    parser.add_argument("--run", default=str(ROOT / "build/signoff/full"), help="sign-off run folder of that release")
    parser.add_argument("--registers", default=str(ROOT / "build/madang_dfe_eco2/synth/registers.tsv"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/power_loads"))
    parser.add_argument("--smallest", type=int, default=16, help="fewest flops in a group that is shown")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    run = Path(args.run)
    groups = read_registers(Path(args.registers), args.smallest)
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    counts = run_probe(Path(args.source), Path(args.work), args.seed)

    core_cycles = counts.get("u_clkctl.clk_core", (0, 0))[1]
    if core_cycles == 0:
        fail("the probe counted no clk_core edge")
    core_rate = activity["clk_core"][0] / 2
    energy = clock_energy(instances, activity)

    # PER GROUP
    rows = []
    failed = []
    for group, flops in sorted(groups.items()):
        clock = region_clock(group)
        clock_edges = counts[f"u_clkctl.{clock}"][1] if clock != "clk_core" else core_cycles
        reference = clock_edges if clock.startswith("clk_adc") else core_cycles
        reference_rate = activity[clock][0] / 2 if clock.startswith("clk_adc") else core_rate
        count = counts.get(group)
        toggles = [activity.get(f"{flop}.Q", (0.0, 0.0))[0] for flop in flops]
        bound = max(toggles) / reference_rate

        pin_power = 0.0
        saving = 0.0
        for flop in flops:
            cell = instances[flop][0]
            if cell not in energy:
                # a rare cell takes the fit of the reset flop of its drive
                alike = cell.replace("sdfstp", "sdfrtp")
                if alike not in energy:
                    fail(f"too few clocked flops of {cell} to fit its clock-pin energy")
                energy[cell] = (energy[alike][0], 0)
            power = energy[cell][0] * activity[f"{flop}.CLK"][0] * 1e3
            pin_power += power
            if count and count[1]:
                saving += power * (1 - count[0] / count[1])
        if count is None:
            rows.append([group, len(flops), clock, None, clock_edges / reference, bound, pin_power, None])
            continue
        share = count[0] / reference
        if bound > share + TOGGLE_MARGIN:
            failed.append(f"{group}: Q toggles in {100 * bound:.1f}% of cycles, loads counted in {100 * share:.1f}%")
        rows.append([group, len(flops), clock, share, clock_edges / reference, bound, pin_power, saving])

    print(".. list-table:: Load share of register groups on the workload, by expected saving")
    print("   :header-rows: 1\n")
    print("   * - group\n     - flops\n     - clock\n     - loads (%)\n     - clock open (%)\n"
          "     - Q toggles (%)\n     - clock pins (mW)\n     - saving (mW)")
    for group, flops, clock, share, open_share, bound, pin_power, saving in sorted(
            rows, key=lambda row: -(row[7] if row[7] is not None else -1)):
        print(f"   * - ``{group}``\n     - {flops}\n     - ``{clock}``\n"
              f"     - {'not probed' if share is None else f'{100 * share:.1f}'}\n     - {100 * open_share:.1f}\n"
              f"     - {100 * bound:.1f}\n     - {pin_power:.3f}\n"
              f"     - {'' if saving is None else f'{saving:.3f}'}")
    print()
    print(f"clk_core edges {core_cycles}; clock-pin energy per transition, fitted: " + ", ".join(
        f"{cell.split('__')[-1]} {value * 1e15:.1f} fJ ({samples})" for cell, (value, samples) in sorted(energy.items())))
    probed = [row for row in rows if row[7] is not None]
    print(f"groups {len(rows)}, probed {len(probed)}, flops {sum(row[1] for row in rows)}, "
          f"clock pins {sum(row[6] for row in rows):.2f} mW, saving {sum(row[7] for row in probed):.2f} mW")
    if failed:
        print("LOAD SHARE BELOW THE TOGGLE BOUND:\n  " + "\n  ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
