#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]

GROUPS = ["flip-flops with scan", "other flip-flops and latches", "clock tree",
          "buffers and inverters outside the tree", "other logic", "SRAM macros", "taps, fill, decap and diodes"]

UNITS = []
for channel in ("u_ch0", "u_ch1"):
    UNITS += [f"{channel}.u_receiver", f"{channel}.u_downconverter", f"{channel}.u_downconverter.u_hb1",
              f"{channel}.u_downconverter.u_hb2", f"{channel}.u_equalizer", f"{channel}.u_stream", channel]
UNITS += ["u_cal", "u_regs", "u_anc", "u_clkctl"]

# Cells that the layout flow and the ECOs add carry no unit prefix.
FLOW_NAMES = [
    ("top level, clock tree", r"clkbuf_|clock_|eco\d+_clock_"),
    ("top level, scan", r"scan_|eco\d+_scan_"),
    ("top level, hold buffers", r"hold\d"),
    ("top level, port buffers", r"(input|output)\d"),
    ("top level, repair buffers", r"(rebuffer|load_slew|max_length|max_cap|wire|split)\d"),
    ("top level, antenna", r"ANTENNA|ant(buf|load)\d"),
    ("top level, spare cells", r"spare_"),
    ("top level, taps and fill", r"FILLER|TAP_|PHY_|DECAP"),
]
UNATTRIBUTED = "top level, unattributed logic"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
SEQUENTIAL = re.compile(r"^(sdf|df|edf|sedf|dlx|dlrt|dlrb|dlclkp|sdlclkp)")
CLOCK_GATE = re.compile(r"^s?dlclkp")
BUFFER = re.compile(r"^(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf|dlygate|dlymetal|bufbuf|bufinv)")
PHYSICAL = re.compile(r"^(fill|tap|decap|diode)")


def fail(message):
    print(f"power_record: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def kind(cell):
    return cell.split("__")[-1]


# INPUTS
def read_instances(path):
    instances = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total differs from the sum of its parts")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Cells and their pin nets from a flat Verilog netlist."""
    text = need(path).read_text()
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            fail(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells, aliases


def read_clocks(run):
    sdc = need(run / "power" / "mode.sdc").read_text()
    ports = set()
    for line in sdc.splitlines():
        if line.startswith("create_clock"):
            ports.update(re.findall(r"get_ports\s+\{?\s*([\w\[\]]+)", line))
    if not ports:
        fail(f"{run}/power/mode.sdc creates no clock on a port")
    return ports


# CONNECTIVITY
class Netlist:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                net = aliases.get(net, net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def output(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS]

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS]

    def clock_tree(self, ports):
        """Every cell between the clock ports and the register and macro clock pins."""
        reached = set()
        queue = deque(ports)
        seen = set(ports)
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                cell = kind(self.cells[name][0])
                if self.cells[name][0].startswith("sky130_sram") or PHYSICAL.match(cell):
                    continue
                if SEQUENTIAL.match(cell) and not (CLOCK_GATE.match(cell) and pin == "CLK"):
                    continue
                if name not in reached:
                    reached.add(name)
                    for out in self.output(name):
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)

        # drop cells that reach no clock pin (a clock read as data)
        tree = set()
        changed = True
        while changed:
            changed = False
            for name in reached - tree:
                for out in self.output(name):
                    for load, pin in self.loads.get(out, []):
                        cell = self.cells[load][0]
                        ends = pin in CLOCK_PINS and (cell.startswith("sky130_sram") or SEQUENTIAL.match(kind(cell)))
                        if ends or load in tree:
                            tree.add(name)
                            changed = True
                            break
                    if name in tree:
                        break
        return tree


def unit_of_name(name):
    best = None
    for unit in UNITS:
        if (name == unit or name.startswith(unit + ".")) and (best is None or len(unit) > len(best)):
            best = unit
    return best


def flow_kind(name):
    for label, pattern in FLOW_NAMES:
        if re.match(pattern, name):
            return label
    return None


def attribute(netlist):
    """Unit of every cell: by name, else by the nearest named cell that it feeds or is fed by."""
    units = {}
    open_cells = set()
    for name in netlist.cells:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
        elif flow_kind(name) is None:
            open_cells.add(name)

    # synthesis and ECO gates take the unit of the logic they feed, through any flow buffer
    queue = deque((name, unit) for name, unit in units.items())
    passed = set()
    while queue:
        name, unit = queue.popleft()
        for net in netlist.inputs(name):
            source = netlist.driver.get(net)
            if source is None or source in units or (source, unit) in passed:
                continue
            if source in open_cells:
                units[source] = unit
                queue.append((source, unit))
            elif unit_of_name(source) is None:
                passed.add((source, unit))
                queue.append((source, unit))

    # what feeds only ports or nothing named takes the unit of its drivers
    queue = deque(name for name in units)
    while queue:
        name = queue.popleft()
        for net in netlist.output(name):
            for load, _ in netlist.loads.get(net, []):
                if load in open_cells and load not in units:
                    units[load] = units[name]
                    queue.append(load)

    for name in netlist.cells:
        if name not in units:
            units[name] = flow_kind(name) or UNATTRIBUTED
    return units


def cell_group(name, cell, tree):
    short = kind(cell)
    if cell.startswith("sky130_sram"):
        return "SRAM macros"
    if PHYSICAL.match(short):
        return "taps, fill, decap and diodes"
    if name in tree:
        return "clock tree"
    if short.startswith("sdf"):
        return "flip-flops with scan"
    if SEQUENTIAL.match(short):
        return "other flip-flops and latches"
    if BUFFER.match(short):
        return "buffers and inverters outside the tree"
    return "other logic"


# ONE RUN
class Run:
    def __init__(self, folder, limits=None):
        self.folder = folder
        self.report = json.loads(need(folder / "report.json").read_text())
        self.figures = self.report.get("figures", {})
        for figure in FIGURES:
            if figure not in self.figures:
                fail(f"{folder}/report.json has no figure {figure}")
        limits = Path(limits) if limits else ROOT / "signoff" / f"{self.report['name']}.limits.toml"
        self.macro_mw = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw", {})
        self.instances = read_instances(folder / "power" / "instances.tsv")
        cells, aliases = read_netlist(folder / "layout" / "final.v")
        missing = [name for name in cells if name not in self.instances]
        if missing:
            fail(f"{len(missing)} cells of layout/final.v have no power, first {missing[0]}")
        self.netlist = Netlist(cells, aliases)
        self.tree = self.netlist.clock_tree(read_clocks(folder))
        self.units = attribute(self.netlist)

        # sums in mW, cells counted
        self.by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.crossed = defaultdict(float)
        total = 0.0
        for name, (cell, internal, switching, leakage) in self.instances.items():
            added = self.macro_mw.get(cell, 0.0)
            power = [1e3 * internal + added, 1e3 * switching, 1e3 * leakage]
            group = cell_group(name, cell, self.tree)
            unit = self.units.get(name) or unit_of_name(name) or flow_kind(name) or UNATTRIBUTED
            for table, key in ((self.by_group, group), (self.by_unit, unit)):
                row = table[key]
                row[0] += 1
                for index, value in enumerate(power):
                    row[index + 1] += value
                row[4] += sum(power)
            self.crossed[unit, group] += sum(power)
            total += sum(power)
        self.total = total
        if abs(total - self.figures["power_mw"]) > 0.1:
            fail(f"{folder}: instances and macro power sum to {total:.3f} mW, report.json has "
                 f"{self.figures['power_mw']:.3f} mW")


# TABLES
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.2f}"


def unit_rows(runs):
    keys = [unit for unit in UNITS] + [label for label, _ in FLOW_NAMES] + [UNATTRIBUTED]
    return [key for key in keys if any(key in run.by_unit for run in runs)]


def print_tables(runs):
    before, after = runs[0], runs[-1]
    pair = len(runs) == 2

    # sign-off figures
    header = ["figure", "before", "after", "difference"] if pair else ["figure", "value"]
    rows = []
    for figure in FIGURES:
        values = [run.figures[figure] for run in runs]
        unit = "ns" if figure.endswith("_ns") else "mW"
        row = [f"``{figure}`` ({unit})"] + [mw(value) for value in values]
        if pair:
            row.append(f"{values[1] - values[0]:+.2f}")
        rows.append(row)
    print(list_table("Sign-off power figures", header, rows))

    # cell groups and units
    for title, attribute_name, keys in (("Power by cell group (mW)", "by_group", GROUPS),
                                        ("Power by unit (mW)", "by_unit", unit_rows(runs))):
        if pair:
            header = ["", "cells before", "cells after", "total before", "total after", "difference"]
        else:
            header = ["", "cells", "internal", "switching", "leakage", "total"]
        rows = []
        sums = [[0, 0.0, 0.0, 0.0, 0.0] for _ in runs]
        for key in keys:
            values = [getattr(run, attribute_name).get(key, [0, 0.0, 0.0, 0.0, 0.0]) for run in runs]
            for total, value in zip(sums, values):
                for index in range(5):
                    total[index] += value[index]
            if pair:
                rows.append([key, f"{values[0][0]:,}", f"{values[1][0]:,}", mw(values[0][4]), mw(values[1][4]),
                             f"{values[1][4] - values[0][4]:+.2f}"])
            else:
                rows.append([key, f"{values[0][0]:,}"] + [mw(value) for value in values[0][1:]])
        if pair:
            rows.append(["all", f"{sums[0][0]:,}", f"{sums[1][0]:,}", mw(sums[0][4]), mw(sums[1][4]),
                         f"{sums[1][4] - sums[0][4]:+.2f}"])
        else:
            rows.append(["all", f"{sums[0][0]:,}"] + [mw(value) for value in sums[0][1:]])
        print(list_table(title, header, rows))

    # unit by cell group
    short = ["scan flops", "other flops", "clock tree", "buffers", "logic", "SRAMs", "physical"]
    for title, value in ((f"Power by unit and cell group (mW){', after' if pair else ''}",
                          lambda unit, group: after.crossed.get((unit, group), 0.0)),
                         ("Difference by unit and cell group (mW)",
                          lambda unit, group: after.crossed.get((unit, group), 0.0)
                          - before.crossed.get((unit, group), 0.0))):
        if title.startswith("Difference") and not pair:
            continue
        rows = []
        for unit in unit_rows(runs):
            rows.append([unit] + [f"{value(unit, group):.2f}" for group in GROUPS])
        print(list_table(title, [""] + short, rows))


def main():
    parser = argparse.ArgumentParser(description="Where a sign-off run's power goes, as reStructuredText tables.")
    parser.add_argument("run", help="sign-off run folder (report.json, power/, layout/)")
    parser.add_argument("after", nargs="?", help="a second run folder, shown against the first")
    parser.add_argument("--limits", help="limits file with [power] macro_mw (default: signoff/NAME.limits.toml)")
    parser.add_argument("--after-limits", help="the same for the second run")
    args = parser.parse_args()

    runs = [Run(Path(args.run), args.limits)]
    if args.after:
        runs.append(Run(Path(args.after), args.after_limits))
    print_tables(runs)


if __name__ == "__main__":
    main()
