#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow"))
from check_views import CLOCKS, CORNERS, MODES, arcs, cell_pins, listing, netlist_ports, read_liberty, read_macro
from power_sources import STRAP_OFFSET, STRAP_PITCH, STRAP_WIDTH

TOP = "madang_dfe_top"
INSTANCE = "u_dfe"
MARGIN = 200.0  # um from the top die's edge to the block, a multiple of the strap pitch
SITE = "unithd"
STAGES = ("physical", "timing", "reset")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_data_check")
TOLERANCE = 0.005  # um
RESET_TOLERANCE = 0.05  # ns between a measured reset-to-output delay and the interface's table


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        self.failures += not passed

    def note(self, text):
        print("      " + text)


def run(tool, script, work, environment, name, threads):
    log = work / f"{name}.log"
    command = [tool, "-threads", str(threads), "-exit", "-no_init", "-no_splash", str(ROOT / "flow" / script)]
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), cwd=work, capture_output=True, text=True)
    except OSError as error:
        log.write_text(str(error))
        return 127, str(error)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def errors(text):
    return [line.strip() for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error)", line)]


# TOP NETLIST
def write_top(ports, design, path):
    names = {}
    for port, direction in ports.items():
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, bit = (bus.group(1), int(bus.group(2))) if bus else (port, None)
        entry = names.setdefault(name, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    lines = [f"module {TOP} ({', '.join(names)});"]
    for name, (direction, bits) in names.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{name};")
    lines.append(f"  {design} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))


# PORT BUDGETS
def glob_regex(pattern):
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def sdc_delays(path, ports):
    """{(port, input or output): (clock, against, {max, min})} from the port delays of a mode's SDC.

    The SDC names its clocks by at_mean_arrival (against the mean arrival)
    or by -clock (against the clock at the pin), and its ports by get_ports
    or by a variable that holds one."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    collections = {}
    references = {}
    delays = {}
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        found = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", line)
        if found:
            collections[found.group(1)] = found.group(2).strip("{}").split()
            continue
        found = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
        if found:
            references[found.group(1)] = (found.group(2), "mean")
            continue
        found = re.fullmatch(r"set_(input|output)_delay\s+(.*)", line)
        if not found:
            continue
        words = found.group(2)
        reference = re.search(r"\{\*\}\$(\w+)", words)
        clock = re.search(r"-clock\s+(\w+)", words)
        side = re.search(r"-(max|min)\s+(-?[\d.]+)", words)
        target = re.search(r"(\[get_ports\s+(\{[^}]*\}|\S+)\]|\$(\w+))\s*$", words)
        if not side or not target or not (reference or clock):
            raise ValueError(f"{path}: cannot read '{line}'")
        source = references[reference.group(1)] if reference else (clock.group(1), "pin")
        patterns = target.group(2).strip("{}").split() if target.group(2) is not None else collections[target.group(3)]
        for pattern in patterns:
            regex = glob_regex(pattern)
            for port in ports:
                if regex.match(port):
                    entry = delays.setdefault((port, found.group(1)), [source[0], source[1], {}])
                    entry[2][side.group(1)] = float(side.group(2))
    return delays


def limit_budget(limits, mode, port, direction):
    """(min, max, against) of the first [[timing.port]] entry with a budget for the port, or None."""
    key = f"{direction}_ns"
    for entry in limits["timing"]["port"]:
        if key in entry and mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            return entry[key][0], entry[key][1], entry.get("against", "mean")
    return None


def port_figure(limits, port, key):
    for entry in limits["timing"]["port"]:
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            return entry[key]
    raise KeyError(f"no {key} for {port} in the limits")


def clock_entry(limits, mode, clock, key):
    for entry in limits["timing"]["clock"]:
        if key in entry and (clock in entry["name"] or "*" in entry["name"]) and mode in entry.get("modes", [mode]):
            return entry[key]
    raise KeyError(f"no {key} for {clock} in mode {mode}")


def budgets(limits, sdc, mode, ports):
    """[(port, direction, clock, against, min, max, origin)] for every port but the clocks.

    The limits give the figures where they name the port, the mode's SDC the
    clock and the rest. A reset pin that neither names is released within half
    its own clock's period, as the scan ports take in functional use. A port
    that the SDC leaves free (scan_en and test_mode in shift) takes its budget
    against the first clock, clk_core: in shift one test clock drives all four
    clock pins, and clk_core's registers see it last."""
    delays = sdc_delays(sdc, ports)
    rows = []
    for port, direction in sorted(ports.items()):
        if port in CLOCKS:
            continue
        found = delays.get((port, direction))
        limit = limit_budget(limits, mode, port, direction)
        reset = re.fullmatch(r"rst_(\w+)_n", port)
        if found and limit:
            rows.append((port, direction, found[0], limit[2], limit[0], limit[1], "limits"))
        elif found:
            rows.append((port, direction, found[0], found[1], found[2].get("min", 0.0), found[2]["max"], "sdc"))
        elif limit:
            rows.append((port, direction, CLOCKS[0], limit[2], limit[0], limit[1], "limits, first clock"))
        elif reset and direction == "input":
            clock = f"clk_{reset.group(1)}"
            rows.append((port, direction, clock, "mean", 0.0, clock_entry(limits, mode, clock, "period_ns") / 2, "reset"))
    return rows


def arrivals(path):
    """{(clock, corner): (early, late)} in ns at the reference register, from the clock report of the hand-off."""
    return {(clock, corner): (float(early), float(late)) for clock, corner, early, late in
            re.findall(r"^(clk_\w+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\S+\s*$", Path(path).read_text(), re.M)}


def write_sdc(path, rows, limits, mode, corner, mean):
    """Clocks, port delays, drivers and loads; nothing else."""
    lines = ["# CLOCKS"]
    for clock in CLOCKS:
        period = clock_entry(limits, mode, clock, "period_ns")
        hold, setup = clock_entry(limits, mode, clock, "uncertainty_ns")
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
        lines.append(f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")

    # A budget against the mean arrival counts from the clock at the block's
    # pin plus the arrival at the block's reference register behind it, which
    # the hand-off clock report gives: late where the chip launches into the
    # block or checks hold on its outputs, early otherwise, as in the block's
    # own timing.
    lines += ["", "# PORT DELAYS"]
    added = set()
    for port, direction, clock, against, low, high, origin in rows:
        add = " -add_delay" if (port, direction) in added else ""
        added.add((port, direction))
        if against == "pin":
            reference = f"-clock {clock}"
            values = {"max": f"{high}", "min": f"{low}"}
        else:
            reference = f"-clock {clock} -reference_pin [get_pins {INSTANCE}/{clock}]"
            early, late = mean[(clock, corner)]
            if direction == "input":
                values = {"max": f"[expr {{{high} + {late:.3f}}}]", "min": f"[expr {{{low} + {early:.3f}}}]"}
            else:
                values = {"max": f"[expr {{{high} - {early:.3f}}}]", "min": f"[expr {{{low} - {late:.3f}}}]"}
        lines.append(f"set_{direction}_delay {reference} -max {values['max']}{add} [get_ports {{{port}}}]")
        lines.append(f"set_{direction}_delay {reference} -min {values['min']} -add_delay [get_ports {{{port}}}]")

    lines += ["", "# DRIVERS AND LOADS"]
    for port, direction in sorted({(row[0], row[1]) for row in rows} | {(clock, "input") for clock in CLOCKS}):
        if direction == "input":
            lines.append(f"set_driving_cell -lib_cell {port_figure(limits, port, 'driver')} [get_ports {{{port}}}]")
        else:
            lines.append(f"set_load {port_figure(limits, port, 'load_ff') / 1000:.3f} [get_ports {{{port}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


# TOP LAYOUT
def special_nets(path):
    """{net: ([(layer, width, x0, y0, x1, y1)], [(via, x, y)])} in um, from the DEF's SPECIALNETS."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    nets = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        wires, vias = nets.setdefault(words[1], ([], []))
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            head = segment.split()
            layer, width = head[0], int(head[1]) / units
            points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", segment)]
            via = re.search(r"\)\s+(\w+)\s*$", segment.strip())
            if via and len(points) == 1:
                vias.append((via.group(1), *points[0]))
            elif len(points) == 2:
                (x0, y0), (x1, y1) = points
                wires.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return nets


def physical(args, report, work, ports, views):
    lef = views / f"{args.design}.lef"
    macro = read_macro(lef, args.design) if lef.is_file() else None
    if not macro:
        report.check(False, f"{lef} holds the macro {args.design}")
        return
    width, height = macro["size"]
    top_def = work / "top.def"
    top_def.unlink(missing_ok=True)
    environment = {
        "INTEGRATION_LEFS": " ".join([args.tech_lef, args.cell_lef, str(lef)]),
        "INTEGRATION_LIBS": " ".join(str(path) for path in sorted(views.glob(f"{args.design}_func_*.lib"))[:1]),
        "INTEGRATION_NETLIST": str(work / "top.v"), "INTEGRATION_TOP": TOP, "INTEGRATION_INSTANCE": INSTANCE,
        "INTEGRATION_MARGIN": f"{MARGIN}", "INTEGRATION_BLOCK_WIDTH": f"{width}", "INTEGRATION_BLOCK_HEIGHT": f"{height}",
        "INTEGRATION_SITE": SITE, "INTEGRATION_STRAP_WIDTH": f"{STRAP_WIDTH}", "INTEGRATION_STRAP_PITCH": f"{STRAP_PITCH}",
        "INTEGRATION_POWER_OFFSET": f"{STRAP_OFFSET['POWER']}", "INTEGRATION_GROUND_OFFSET": f"{STRAP_OFFSET['GROUND']}",
        "INTEGRATION_DEF": str(top_def),
    }
    status, log = run(args.tool, "integration.tcl", work, environment, "physical", args.threads)
    skipped = [line.strip() for line in log.splitlines() if "PDN-0110" in line]
    faults = errors(log) + [line.strip() for line in log.splitlines() if "WARNING" in line and line.strip() not in skipped]
    report.check(status == 0 and not faults and top_def.is_file(),
                 f"the block is placed at ({MARGIN:.0f}, {MARGIN:.0f}) um in a top die of "
                 f"{width + 2 * MARGIN:.0f} x {height + 2 * MARGIN:.0f} um, exit {status}"
                 + (f"; {'; '.join(faults[:4])}" if faults else ""))
    if not top_def.is_file():
        return

    # PORTS
    # Each port of the top must reach the pin of the same name on the block.
    text = top_def.read_text()
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    joined = set()
    for statement in (body.group(1).split(";") if body else []):
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        ends = {(owner, pin.replace("\\", "")) for owner, pin in pairs}
        joined |= {pin for owner, pin in ends if owner == "PIN" and (INSTANCE, pin) in ends}
    unjoined = set(ports) - joined
    report.check(not unjoined, f"{len(joined)} ports of the top reach their pin on the block"
                 + (f"; ports without a pin of the block in the top: {listing(unjoined)}" if unjoined else ""))

    # STRAPS
    # A strap that would join nothing is trimmed, so a strap must stand at
    # every place of the pattern that crosses a supply pin of its net, and
    # nowhere off the pattern. A strap crosses a pin where it lies wholly
    # over the pin's length, as flow/power_sources.py counts feed points.
    uses = {"POWER": "VPWR", "GROUND": "VGND"}
    offsets = {net: STRAP_OFFSET[use] for use, net in uses.items()}
    pins = {net: [rect for _, use, rects in macro["pins"].values() if uses.get(use) == net for rect in rects] for net in offsets}
    nets = special_nets(top_def)
    straps = {net: [wire for wire in nets.get(net, ([], []))[0] if wire[0] == "met5"] for net in offsets}
    crossings = {}
    misplaced = []
    for net, wires in straps.items():
        pattern = [offsets[net] + STRAP_PITCH * step - MARGIN for step in range(int((height + 2 * MARGIN) // STRAP_PITCH) + 1)]
        crossings[net] = [(rect, centre) for centre in pattern for rect in pins[net]
                          if rect[2] + STRAP_WIDTH / 2 - TOLERANCE <= centre <= rect[4] - STRAP_WIDTH / 2 + TOLERANCE]
        centres = {round((y0 + y1) / 2 - MARGIN, 3) for _, _, _, y0, _, y1 in wires}
        off = sorted(centre for centre in centres if all(abs(centre - place) > TOLERANCE for place in pattern))
        absent = sorted({round(centre, 3) for _, centre in crossings[net]} - centres)
        wrong_width = [wire for wire in wires if abs(wire[1] - STRAP_WIDTH) > TOLERANCE]
        short = [wire for wire in wires if wire[2] > MARGIN + TOLERANCE or wire[4] < MARGIN + width - TOLERANCE]
        if off or absent or wrong_width or short:
            misplaced.append(f"{net}: " + ", ".join(text for text in (
                f"off the pattern at {listing(f'{centre:.2f}' for centre in off)}" if off else "",
                f"none at {listing(f'{centre:.2f}' for centre in absent)}" if absent else "",
                f"{len(wrong_width)} not {STRAP_WIDTH} um wide" if wrong_width else "",
                f"{len(short)} short of the block's width" if short else "") if text))
    report.check(not misplaced and all(straps.values()),
                 f"met5 straps {STRAP_WIDTH} um wide every {STRAP_PITCH:.0f} um across the block, VPWR at "
                 f"{offsets['VPWR']:.0f} um and VGND at {offsets['VGND']:.0f} um from the die's base: "
                 + ", ".join(f"{len(wires)} of {net}" for net, wires in straps.items())
                 + (f"; {'; '.join(misplaced)}" if misplaced else ""))
    other = sorted({wire[0] for net, (wires, _) in nets.items() for wire in wires} - {"met5"})
    report.check(not other, "the chip's grid uses met5 and vias only" + (f", not {', '.join(other)}" if other else ""))

    # JOINS
    feeds = {}
    missed = []
    for net, places in crossings.items():
        vias = [(x - MARGIN, y - MARGIN) for _, x, y in nets.get(net, ([], []))[1]]
        for (layer, x0, y0, x1, y1), centre in places:
            if any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and abs(y - centre) <= TOLERANCE for x, y in vias):
                feeds.setdefault(net, set()).add((layer, round((x0 + x1) / 2, 3), round(centre, 3)))
            else:
                missed.append(f"{net} pin at ({x0:.2f}, {y0:.2f}) under the strap at {centre:.2f}")
    report.check(bool(feeds) and not missed,
                 "every crossing of a strap with a supply pin of the block has a via: "
                 + ", ".join(f"{len(points)} on {net}" for net, points in sorted(feeds.items()))
                 + (f"; none on {listing(missed)}" if missed else ""))
    if skipped:
        report.note(f"{len(skipped)} straps clip the end of a pin and get no via there, as the plan expects")
    pinned = {net for net, rects in pins.items() if rects}
    report.check(pinned == {"VPWR", "VGND"} and set(feeds) == pinned,
                 f"both rails of the block are fed from the straps ({', '.join(sorted(feeds)) or 'none'})")

    # FEED POINTS
    lines = ["# Written by scripts/integration.py from the top-level grid; do not edit.", "[power]"]
    for net in sorted(feeds):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in sorted(feeds[net], key=lambda point: (point[1], point[2]))]
        lines.append("]")
    (work / "power.toml").write_text("\n".join(lines) + "\n")
    if args.plan_sources:
        plan = tomllib.loads(Path(args.plan_sources).read_text())["power"]["sources"]
        same = all({(layer, round(x, 3), round(y, 3)) for layer, x, y in plan.get(net, [])} == feeds.get(net, set())
                   for net in ("VPWR", "VGND"))
        report.check(same, f"the feed points equal the plan's in {Path(args.plan_sources).name}"
                     + ("" if same else f" ({', '.join(f'{net}: {len(plan.get(net, []))} planned, {len(feeds.get(net, ()))} here' for net in ('VPWR', 'VGND'))})"))
    report.note(f"feed points for the IR analysis: {work / 'power.toml'}")


def timing(args, report, work, ports, views):
    limits = tomllib.loads(Path(args.limits).read_text())
    clock_report = views / "clock_report.txt"
    mean = arrivals(clock_report) if clock_report.is_file() else {}
    sdcs = dict(entry.split("=", 1) for entry in args.sdc)
    summary = {}  # port group: {(view, check): worst slack}
    for mode in MODES:
        rows = budgets(limits, sdcs[mode], mode, ports)
        covered = {row[0] for row in rows}
        free = sorted(set(ports) - covered - set(CLOCKS))
        if free:
            report.note(f"{mode}: no budget for {', '.join(free)}, which the mode holds constant")
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            library = views / f"{args.design}_{mode}_{corner}.lib"
            missing = [f"{clock} at {corner}" for clock in CLOCKS if (clock, corner) not in mean]
            if missing or not library.is_file():
                report.check(False, f"{name}: the views give no " + (f"reference arrival of {', '.join(missing)}" if missing else f"{library.name}"))
                continue
            sdc = work / f"top_{name}.sdc"
            write_sdc(sdc, rows, limits, mode, corner, mean)
            used = sorted({word for word in re.findall(r"^\s*(\w+)", sdc.read_text(), re.M)} & set(EXCEPTIONS))
            report.check(not used, f"{name}: the top SDC holds clocks, port delays, drivers and loads only"
                         + (f", but {', '.join(used)}" if used else ""))
            environment = {
                "INTEGRATION_LEFS": " ".join([args.tech_lef, args.cell_lef, str(views / f"{args.design}.lef")]),
                "INTEGRATION_LIBS": f"{Path(args.cell_liberty_dir) / f'sky130_fd_sc_hd__{corner}.lib'} {library}",
                "INTEGRATION_NETLIST": str(work / "top.v"), "INTEGRATION_TOP": TOP, "INTEGRATION_SDC": str(sdc),
            }
            status, log = run(args.tool, "integration_timing.tcl", work, environment, f"timing_{name}", args.threads)
            slack = dict((kind, float(value)) for kind, value in re.findall(r"^SLACK (\w+) (\S+)", log, re.M))
            warnings = [line.strip() for line in log.splitlines() if re.match(r"\s*(\[WARNING|Warning)", line)]
            # Ports that the mode holds constant have no arcs and need no delay.
            undelayed = re.search(r"^Warning: There are \d+ input ports missing set_input_delay\.\n((?:  \S+\n)+)", log, re.M)
            if undelayed:
                names = set(undelayed.group(1).split())
                pins = cell_pins(read_liberty(library).find("library")[0].find("cell")[0])
                if names <= set(free) and not any(arcs(pins[name]) for name in names if name in pins):
                    warnings = [line for line in warnings if "missing set_input_delay" not in line]
                    report.note(f"{name}: no delay on {', '.join(sorted(names))}, which have no arcs in {library.name}")
            report.check(status == 0 and not errors(log) and len(slack) == 2,
                         f"{name}: the timing session ran, exit {status}" + (f"; {'; '.join(errors(log)[:4])}" if errors(log) else ""))
            report.check(not warnings, f"{name}: no unconstrained endpoint, port without a delay or other constraint warning"
                         + (f"; {'; '.join(warnings[:6])}" if warnings else ""))
            violations = {}
            for kind in ("setup", "hold"):
                section = re.search(rf"^ENDS {kind}\n(.*?)(?=^ENDS |\Z)", log, re.S | re.M)
                ends = re.findall(r"^(\S+)(?:\s+\([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$",
                                  section.group(1), re.M) if section else []
                violations[kind] = [end for end, value in ends if float(value) < 0]
                for end, value in ends:
                    group = re.sub(r"\[\d+\]$", "", end.split("/")[-1])
                    column = (name, kind)
                    summary.setdefault(group, {})[column] = min(float(value), summary.get(group, {}).get(column, float("inf")))
            report.check(len(slack) == 2 and min(slack.values()) >= 0 and not any(violations.values()),
                         f"{name}: worst setup {slack.get('setup', float('nan')):+.3f} ns, worst hold {slack.get('hold', float('nan')):+.3f} ns"
                         + "".join(f"; {len(ends)} {kind} violations, such as {listing(ends)}" for kind, ends in violations.items() if ends))
    # WORST SLACK BY PORT
    columns = [(f"{mode}_{corner}", kind) for mode in MODES for corner in CORNERS for kind in ("setup", "hold")
               if any((f"{mode}_{corner}", kind) in values for values in summary.values())]
    if columns:
        print("\nworst slack (ns) at the top, by port")
        print(f"  {'port':<20}" + "".join(f"{view.split('_')[0] + ' ' + view.split('_')[1][:2] + ' ' + kind:>15}" for view, kind in columns))
        for group in sorted(summary):
            print(f"  {group:<20}" + "".join(f"{summary[group][column]:>15.3f}" if column in summary[group] else f"{'':>15}"
                                         for column in columns))


# RESET TO OUTPUTS
# The timing views have no arc from a reset pin to an output, because the
# timer writes them with clear and preset arcs off. The delays are measured on
# the sign-off extraction instead (scripts/reset_delay.py) and held to the
# table that the chip is given.
def interface_resets(path):
    """{(reset, outputs): {(corner, side): ns}} from the table under Resets in the interface."""
    section = re.split(r"^Resets\n~+\n", Path(path).read_text(), maxsplit=1, flags=re.M)
    if len(section) < 2 or ".. list-table::" not in section[1]:
        return None
    body = section[1].split(".. list-table::", 1)[1]
    body = re.split(r"^\S", body, maxsplit=1, flags=re.M)[0]
    rows = [[cell.strip() for cell in re.split(r"^     - ", row, flags=re.M)]
            for row in re.split(r"^   \* - ", body, flags=re.M)[1:]]
    if not rows:
        return None
    columns = [re.search(r"\b(min|max) at (\w+)", cell) for cell in rows[0][2:]]
    if not columns or not all(columns):
        return None
    table = {}
    for row in rows[1:]:
        names = tuple(cell.replace("``", "") for cell in row[:2])
        if len(row) != len(columns) + 2 or not all(re.fullmatch(r"\d+\.\d+", cell) for cell in row[2:]):
            raise ValueError(f"cannot read the row of {' to '.join(names)}")
        table[names] = {(column.group(2), column.group(1)): float(value) for column, value in zip(columns, row[2:])}
    return table


def measured_resets(path):
    """{corner: {(reset, outputs): {side: ns}}} from the report of scripts/reset_delay.py."""
    figures = {}
    for corner, reset, outputs, low, high in re.findall(
            r"^(\w+_\w+_\w+)\s+(rst_\w+)\s+(\S+)\s+(-?\d+\.\d+)\s+\S+\s+(-?\d+\.\d+)\s+\S+\s*$",
            Path(path).read_text(), re.M):
        figures.setdefault(corner, {})[(reset, outputs)] = {"min": float(low), "max": float(high)}
    return figures


def reset_outputs(args, report):
    if not args.reset_delay or not args.interface:
        report.check(False, "reset to outputs: no measured report (--reset-delay) or interface (--interface) given")
        return
    if not Path(args.reset_delay).is_file():
        report.check(False, f"reset to outputs: no report {args.reset_delay}")
        return
    try:
        table = interface_resets(args.interface)
    except ValueError as error:
        report.check(False, f"reset to outputs: {Path(args.interface).name}, {error}")
        return
    if not table:
        report.check(False, f"reset to outputs: {Path(args.interface).name} has no table of reset delays under Resets")
        return
    measured = measured_resets(args.reset_delay)
    source = re.search(r"^parasitics (\S+)", Path(args.reset_delay).read_text(), re.M)
    report.note(f"reset delays of {args.reset_delay}, measured on {source.group(1) if source else 'an unnamed extraction'}")
    corners = list(dict.fromkeys(corner for figures in table.values() for corner, _ in figures))
    for corner in corners:
        found = measured.get(corner, {})
        documented = {key: {side: value for (place, side), value in figures.items() if place == corner}
                      for key, figures in table.items()}
        faults = [f"{reset} to {outputs} not measured" for reset, outputs in sorted(set(documented) - set(found))]
        faults += [f"{reset} to {outputs} (max {found[(reset, outputs)]['max']:.3f} ns) missing from the table"
                   for reset, outputs in sorted(set(found) - set(documented))]
        for key in sorted(set(documented) & set(found)):
            for side, value in documented[key].items():
                if abs(found[key][side] - value) > RESET_TOLERANCE:
                    faults.append(f"{key[0]} to {key[1]} {side} {found[key][side]:.3f} ns, table {value:.3f}")
        report.check(bool(found) and not faults,
                     f"reset to outputs at {corner}: {len(found)} measured on the sign-off extraction, each within "
                     f"{RESET_TOLERANCE} ns of the interface's table" + (f"; {'; '.join(faults[:6])}" if faults else ""))
        for (reset, outputs), figures in sorted(found.items()):
            table_figures = ", ".join(f"{side} {value:.3f}" for side, value in documented.get((reset, outputs), {}).items())
            report.note(f"{reset:<12}{outputs:<18}min {figures['min']:7.3f}  max {figures['max']:7.3f} ns"
                        + (f"   (table: {table_figures})" if table_figures else ""))


def main():
    parser = argparse.ArgumentParser(description="Place the block's abstract in a top die under the chip's met5 straps, "
                                     "and time a top of the block alone with its Liberty")
    parser.add_argument("--tool", required=True, help="program that runs the layout and timing sessions")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard cells' LEF, for the top's rows")
    parser.add_argument("--cell-liberty-dir", required=True, help="folder of the cells' Liberty, for the drivers")
    parser.add_argument("--limits", required=True, help="limits TOML with the clocks and the port budgets")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH of each mode's constraints")
    parser.add_argument("--plan-sources", help="the block's planned feed points, to compare")
    parser.add_argument("--reset-delay", help="report of scripts/reset_delay.py on the sign-off extraction")
    parser.add_argument("--interface", help="interface document with the reset delays under Resets")
    parser.add_argument("--stages", nargs="+", choices=STAGES, default=list(STAGES))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    views = Path(args.views).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    left_out = [stage for stage in STAGES if stage not in args.stages]
    if left_out:
        report.note(f"not run, left out by --stages: {', '.join(left_out)}")

    if {"physical", "timing"} & set(args.stages):
        netlist = views / f"{args.design}.v"
        ports = netlist_ports(netlist, args.design) if netlist.is_file() else None
        report.check(bool(ports), f"{netlist.name} gives the block's ports" + (f": {len(ports)}" if ports else ""))
        if not ports:
            sys.exit(1)
        write_top(ports, args.design, work / "top.v")

    if "physical" in args.stages:
        physical(args, report, work, ports, views)
    if "timing" in args.stages:
        timing(args, report, work, ports, views)
    if "reset" in args.stages:
        reset_outputs(args, report)

    print(f"\n{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
