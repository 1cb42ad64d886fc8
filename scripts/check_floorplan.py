#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout

DIE_MARGIN = 10.0
EDGE_DISTANCE = 40.0
MACRO_SPACING = 60.0
GCELL = 6.9  # global routing cells from the die origin; SRAM tops 0.8 um above a boundary route
TOP_OFFSET = 0.8
MAX_PLACED_UTILIZATION = 60.0  # before the tree and repair, which add 7 to 16 points
TOLERANCE = 0.005

# MACROS
# (instance path, master, row, orientation in DEF)
MACROS = [
    ("u_ch0/u_equalizer/u_bank0/u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", "north", "FS"),
    ("u_ch0/u_equalizer/u_bank1/u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", "north", "FS"),
    ("u_ch1/u_equalizer/u_bank0/u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", "south", "N"),
    ("u_ch1/u_equalizer/u_bank1/u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", "south", "N"),
    ("u_cal/u_capture0/u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", "north", "FS"),
    ("u_cal/u_capture1/u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", "south", "N"),
    ("u_cal/u_replica/u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", "south", "N"),
]

# REGISTER PLACES
# (registers, instance pattern, what they stand beside, pattern of its ports or macro path, at most um)
REGISTER_PLACES = [
    ("strobe registers", r"^u_clkctl\.(rx_window|cal_pulse)\$", "ports", r"^radar_", 100.0),
    ("ancillary stage 1", r"^u_anc\.stage_(data|valid)", "ports", r"^anc_in_", 100.0),
    ("ancillary stage 2", r"^u_anc\.out_(data|valid)", "ports", r"^anc_out_", 100.0),
    ("channel 0 converter pin registers", r"^u_ch0\.u_receiver\.pin_", "ports", r"^adc0_(data|core)", 50.0),
    ("channel 1 converter pin registers", r"^u_ch1\.u_receiver\.pin_", "ports", r"^adc1_(data|core)", 50.0),
    ("channel 0 output registers", r"^u_ch0\.u_stream\.out_(data|valid)", "ports", r"^out0_(data|valid)", 100.0),
    ("channel 1 output registers", r"^u_ch1\.u_stream\.out_(data|valid)", "ports", r"^out1_(data|valid)", 100.0),
    ("channel 0 coefficient registers", r"^u_ch0\.u_equalizer\.u_cmac0\.coef_[iq]", "macro", "u_ch0.u_equalizer.u_bank0.u_macro", 30.0),
    ("channel 1 coefficient registers", r"^u_ch1\.u_equalizer\.u_cmac0\.coef_[iq]", "macro", "u_ch1.u_equalizer.u_bank0.u_macro", 30.0),
    ("channel 0 port 0 read registers", r"^u_ch0\.u_equalizer\.lms_rdata", "macro", "u_ch0.u_equalizer.u_bank0.u_macro", 45.0),
    ("channel 1 port 0 read registers", r"^u_ch1\.u_equalizer\.lms_rdata", "macro", "u_ch1.u_equalizer.u_bank0.u_macro", 45.0),
    ("capture 0 read registers", r"^u_cal\.read_word\[0\]", "macro", "u_cal.u_capture0.u_macro", 45.0),
    ("capture 1 read registers", r"^u_cal\.read_word\[1\]", "macro", "u_cal.u_capture1.u_macro", 45.0),
    ("replica read registers", r"^u_cal\.read_word\[2\]", "macro", "u_cal.u_replica.u_macro", 45.0),
]

# SCAN
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_adc0", "clk_adc1", "clk_reg"]
CHAIN_BALANCE = 0.02


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        self.failures += not passed


def path_pattern(path):
    return re.compile("^" + re.escape(path).replace("/", "[./]") + "$")


def read_config(path):
    settings = {}
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def interface_sides(path):
    """Expected edge and part of the edge of each port bit, from the port table."""
    section = Path(path).read_text().split("\nPorts\n-----\n", 1)[1]
    rows = []
    for line in section.split(".. list-table::", 1)[1].splitlines()[1:]:
        if line.strip() and not line.startswith("   "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()

    sides = {}
    for edge, ports, *_ in rows[1:]:
        side = edge.split(",")[0].strip()
        if "channel" in edge or "trunk" in edge:
            part = "channel"
        else:
            part = next((word for word in ("upper", "lower") if word in edge), "any")
        for port in re.findall(r"``([^`]+)``", ports):
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", port)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                for bit in range(low, high + 1):
                    sides[f"{bus.group(1)}[{bit}]"] = (side, part)
            else:
                sides[port] = (side, part)
    return sides


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed design")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True, help="interface document with the port table")
    parser.add_argument("--final", action="store_true",
                        help="a routed DEF: soft blockages are gone, and spare cells (spare_*) stay off the chains")
    args = parser.parse_args()

    design = layout.read_def(args.def_path, args.lef)
    settings = read_config(args.config)
    report = Report()
    masters = design.masters

    # OUTLINE
    die = design.die
    core = design.core
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check(abs(die_width - 2 * die_height) < 0.01, f"die {die_width:.2f} x {die_height:.2f} um is 2:1")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    report.check(all(DIE_MARGIN - TOLERANCE <= margin < DIE_MARGIN + 2.72 for margin in margins),
                 "core margins " + ", ".join(f"{margin:.2f}" for margin in margins) + f" um are {DIE_MARGIN:.0f} um on the site grid")

    # Filler cells of a routed layout are left out.
    area = {"cells": 0.0, "macros": 0.0}
    for component in design.components.values():
        kind = masters[component.master].kind
        if kind.startswith("CORE SPACER"):
            continue
        area["macros" if kind.startswith("BLOCK") else "cells"] += design.area(component)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100 * (area["cells"] + area["macros"]) / core_area
    report.check(placed <= MAX_PLACED_UTILIZATION, f"placed utilization {placed:.1f}% (cells, taps and macros) is at most {MAX_PLACED_UTILIZATION:.0f}%")
    report.check(all(component.status != "UNPLACED" for component in design.components.values()), "every instance is placed")

    # MACROS
    found = {}
    for path, master, row, orientation in MACROS:
        pattern = path_pattern(path)
        matches = [component for component in design.components.values() if pattern.match(layout.unescape(component.name))]
        if len(matches) != 1:
            report.check(False, f"{path}: {len(matches)} instances")
            continue
        macro = matches[0]
        found[path] = macro
        box = design.box(macro)
        middle = (core[1] + core[3]) / 2
        in_row = (box[1] > middle) if row == "north" else (box[3] < middle)
        report.check(macro.master == master and macro.status == "FIXED" and in_row and macro.orientation == orientation,
                     f"{path}: {macro.master}, {macro.status}, {row} row, orientation {macro.orientation} (want {orientation})")
        residue = (box[3] - die[1] - TOP_OFFSET) % GCELL
        report.check(min(residue, GCELL - residue) < 0.01, f"{path}: top edge at {box[3]:.2f} um, {TOP_OFFSET} um above a multiple of {GCELL} um")
        distances = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        report.check(min(distances) >= EDGE_DISTANCE - TOLERANCE, f"{path}: {min(distances):.2f} um from the nearest core edge, at least {EDGE_DISTANCE:.0f}")

    boxes = {path: design.box(macro) for path, macro in found.items()}
    closest = None
    for first in boxes:
        for second in boxes:
            if first < second:
                a, b = boxes[first], boxes[second]
                gap = max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])
                if closest is None or gap < closest[0]:
                    closest = (gap, first, second)
    if closest:
        report.check(closest[0] >= MACRO_SPACING - TOLERANCE, f"macros at least {MACRO_SPACING:.0f} um apart: {closest[1]} and {closest[2]} are {closest[0]:.2f} um apart")

    # KEEP-OUTS
    # Every strip between a macro and a core edge, and every channel between
    # macros of one row, lies under a soft placement blockage, or in the
    # region of the registers that take an SRAM's read data.
    soft = [blockage[2:] for blockage in design.blockages if blockage[0] == "PLACEMENT" and blockage[1]]
    soft += [box for boxes in design.regions.values() for box in boxes]

    def covered(region):
        x0, y0, x1, y1 = region
        if x1 - x0 < TOLERANCE or y1 - y0 < TOLERANCE:
            return True
        step_x, step_y = (x1 - x0) / 8, (y1 - y0) / 8
        points = [(x0 + step_x * (i + 0.5), y0 + step_y * (j + 0.5)) for i in range(8) for j in range(8)]
        return all(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in soft) for x, y in points)

    reach = EDGE_DISTANCE + 6.9 + 1.0
    strips = []
    for path, box in boxes.items():
        if box[0] - core[0] < reach:
            strips.append((f"{path} west strip", (core[0], box[1], box[0], box[3])))
        if core[2] - box[2] < reach:
            strips.append((f"{path} east strip", (box[2], box[1], core[2], box[3])))
        if box[1] - core[1] < reach:
            strips.append((f"{path} south strip", (box[0], core[1], box[2], box[1])))
        if core[3] - box[3] < reach:
            strips.append((f"{path} north strip", (box[0], box[3], box[2], core[3])))
    for first in boxes:
        for second in boxes:
            a, b = boxes[first], boxes[second]
            if 0 < b[0] - a[2] <= MACRO_SPACING + 1.0 and min(a[3], b[3]) > max(a[1], b[1]):
                strips.append((f"channel {first} to {second}", (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
    uncovered = [name for name, region in strips if not covered(region)]
    if args.final:
        print(f"skip  {len(strips)} strips and channels under soft blockages: the blockages steer placement and "
              "are not kept in a routed DEF")
    else:
        report.check(not uncovered and bool(strips), f"{len(strips)} strips and channels under soft blockages" + (f"; open: {', '.join(uncovered)}" if uncovered else ""))

    # PINS
    expected = interface_sides(args.pins)
    west_ends = [box[2] for box in boxes.values() if box[0] < (core[0] + core[2]) / 2]
    east_starts = [box[0] for box in boxes.values() if box[0] >= (core[0] + core[2]) / 2]
    channel = (max(west_ends, default=core[0]), min(east_starts, default=core[2]))
    wrong = []
    signal_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        name = layout.unescape(name)
        if name not in expected:
            wrong.append(f"{name} (not in the port table)")
            continue
        side, part = expected[name]
        if not pin.shapes:
            wrong.append(f"{name} (unplaced)")
            continue
        layer, x0, y0, x1, y1 = pin.shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        at = {"west": x0 <= die[0] + TOLERANCE, "east": x1 >= die[2] - TOLERANCE,
              "south": y0 <= die[1] + TOLERANCE, "north": y1 >= die[3] - TOLERANCE}
        middle_y = (die[1] + die[3]) / 2
        places = {"upper": y > middle_y, "lower": y < middle_y, "channel": channel[0] <= x <= channel[1], "any": True}
        layers = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}
        if not at[side] or not places[part] or layer != layers[side]:
            wrong.append(f"{name} ({layer} at {x:.1f}, {y:.1f}; want {side}, {part}, {layers[side]})")
    missing = sorted(set(expected) - {layout.unescape(name) for name in signal_pins})
    report.check(not wrong and not missing, f"{len(signal_pins)} signal pins on the edges of the port table"
                 + (f"; wrong: {', '.join(wrong[:8])}" if wrong else "") + (f"; missing: {', '.join(missing[:8])}" if missing else ""))

    supply_layers = {shape[0] for pin in design.pins.values() if pin.use in ("POWER", "GROUND") for shape in pin.shapes}
    report.check(supply_layers == {"met4"}, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}, want met4")

    # ROUTING LAYERS
    report.check(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"signal routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, want met1 to met4")
    text = Path(args.def_path).read_text()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    wires = re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", special.group(1)) if special else []
    grid_layers = {layer for layer, width, shape in wires if int(width) > 0 and shape in ("STRIPE", "FOLLOWPIN", "RING")}
    report.check(grid_layers == {"met1", "met4"}, f"power grid on {', '.join(sorted(grid_layers)) or 'nothing'}, want met1 and met4")

    # REGISTER PLACES
    # Each group's farthest register from its ports, or from its macro's
    # outline, which holds the read pins. The channels' port 0 registers
    # span the strip of both banks, so their distance is to the nearer one.
    components = {layout.unescape(name): component for name, component in design.components.items()}
    pin_points = {layout.unescape(name): [((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2) for shape in pin.shapes]
                  for name, pin in design.pins.items()}

    def outline_gap(point, box):
        return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])

    for label, pattern, kind, target, limit in REGISTER_PLACES:
        members = [component for name, component in components.items()
                   if re.search(pattern, name) and re.search(r"__s?e?df", component.master)]
        if kind == "ports":
            points = [point for name, shapes in pin_points.items() if re.search(target, name) for point in shapes]
            def gap(point):
                return min(abs(point[0] - x) + abs(point[1] - y) for x, y in points)
        else:
            boxes = [design.box(components[target])]
            if "u_bank0" in target and "lms_rdata" in pattern:
                boxes.append(design.box(components[target.replace("u_bank0", "u_bank1")]))
            def gap(point):
                return min(outline_gap(point, box) for box in boxes)
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in map(design.box, members)]
        farthest = max(map(gap, centres)) if centres and (kind != "ports" or points) else None
        report.check(farthest is not None and farthest <= limit,
                     f"{label}: {len(members)} registers, farthest {farthest if farthest is None else round(farthest, 1)} um, at most {limit:.0f}")

    # SCAN CHAINS
    check_scan(design, report, args.final)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


def check_scan(design, report, final=False):
    masters = design.masters
    pins_on = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pins_on[(layout.unescape(component), pin)] = net
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                port = design.pins.get(pin) or design.pins.get(pin.replace("[", "\\[").replace("]", "\\]"))
                direction = "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
            else:
                direction = masters[design.components[component].master].pins[pin][0]
            if direction == "OUTPUT":
                drivers[net] = (layout.unescape(component), pin)
            else:
                loads.setdefault(net, []).append((layout.unescape(component), pin))
    components = {layout.unescape(name): component for name, component in design.components.items()}

    def master_of(name):
        return components[name].master

    def is_buffer(name):
        return re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)\w*_\d+$", master_of(name)) is not None

    def is_inverter(name):
        return re.search(r"__(inv|clkinv|bufinv)_\d+$", master_of(name)) is not None

    def single_input(name):
        return [pin for pin, (direction, use) in masters[master_of(name)].pins.items() if direction == "INPUT" and use == "SIGNAL"]

    def clock_of(net):
        gate = None
        for _ in range(100):
            if net not in drivers:
                return None, gate
            component, pin = drivers[net]
            if component == "PIN":
                return layout.unescape(pin), gate
            if "dlclkp" in master_of(component):
                net = pins_on[(component, "CLK")]
                gate = gate or component
                continue
            inputs = single_input(component)
            if len(inputs) != 1:
                return None, gate
            net = pins_on[(component, inputs[0])]
        return None, gate

    # Nets that scan_en holds at a level while it is high, through buffers,
    # inverters and gates that one input forces. A metal fix may widen a scan
    # enable to scan_en OR something, or put a multiplexer with such a select
    # in a chain.
    forcing = {"nor2": (1, 0), "or2": (1, 1), "nand2": (0, 1), "and2": (0, 0)}
    enable = pins_on.get(("PIN", "scan_en"))
    levels = {enable: 1} if enable else {}
    stack = [enable] if enable else []
    while stack:
        net = stack.pop()
        for component, pin in loads.get(net, []):
            if component == "PIN":
                continue
            function = re.search(r"__([a-z]+\d?)_\d+$", master_of(component))
            function = function.group(1) if function else ""
            if is_buffer(component):
                output, level = pins_on.get((component, "X")), levels[net]
            elif is_inverter(component):
                output, level = pins_on.get((component, "Y")), levels[net] ^ 1
            elif function in forcing and levels[net] == forcing[function][0]:
                output = pins_on.get((component, "Y"), pins_on.get((component, "X")))
                level = forcing[function][1]
            else:
                continue
            if output is not None and output not in levels:
                levels[output] = level
                stack.append(output)

    def through_buffers(net, inverted=False):
        """Loads of a net, looking through buffers, the pairs of inverters
        that repair puts in and multiplexers that scan_en holds on this input;
        a load behind an odd number of inverters is left out."""
        found = []
        for component, pin in loads.get(net, []):
            if component != "PIN" and is_inverter(component):
                found.extend(through_buffers(pins_on.get((component, "Y")), not inverted))
            elif component != "PIN" and is_buffer(component):
                found.extend(through_buffers(pins_on.get((component, "X")), inverted))
            elif component != "PIN" and pin in ("A0", "A1") and (component, "S") in pins_on \
                    and levels.get(pins_on[(component, "S")]) == (pin == "A1"):
                found.extend(through_buffers(pins_on.get((component, "X")), inverted))
            elif not inverted:
                found.append((component, pin))
        return found

    scan_flops = {name for name, component in components.items() if "SCD" in masters[component.master].pins}
    plain_flops = {name for name, component in components.items()
                   if re.search(r"__e?df\w+_\d+$", component.master) and "SCD" not in masters[component.master].pins}
    spares = sorted(name for name in plain_flops if name.startswith("spare_"))
    plain_flops -= set(spares)
    if spares:
        print(f"note  {len(spares)} spare flops stay off the chains until a fix uses them")
    unscanned = sorted(name for name in plain_flops if "meta" not in name)
    scanned_meta = sorted(name for name in scan_flops if "meta" in name)
    report.check(not unscanned and not scanned_meta,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} synchroniser first stages left plain"
                 + (f"; plain: {', '.join(unscanned[:5])}" if unscanned else "") + (f"; scanned first stages: {', '.join(scanned_meta[:5])}" if scanned_meta else ""))

    in_chain = set()
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pins_on.get(("PIN", f"scan_in[{index}]"))
        chain = []
        clocks = set()
        fault = None
        while net is not None:
            targets = through_buffers(net)
            if any(target == ("PIN", f"scan_out[{index}]") for target in targets):
                break
            shifts = [target for target in targets if target[1] == "SCD"]
            if len(shifts) != 1:
                fault = f"net {net} feeds {len(shifts)} scan inputs"
                break
            flop = shifts[0][0]
            if flop in in_chain:
                fault = f"{flop} is in two chains"
                break
            chain.append(flop)
            in_chain.add(flop)
            clock_pin = "CLK" if (flop, "CLK") in pins_on else "CLK_N"
            clocks.add(clock_of(pins_on.get((flop, clock_pin)))[0])
            net = pins_on.get((flop, "Q"))
        else:
            fault = "the chain ends in no scan_out"
        lengths.append(len(chain))
        report.check(fault is None and clocks == {clock},
                     f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(chain)} flops on {', '.join(sorted(map(str, clocks))) or 'no clock'} (want {clock})"
                     + (f"; {fault}" if fault else ""))

    core_lengths = lengths[:CHAIN_CLOCKS.count("clk_core")]
    if core_lengths and min(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / min(core_lengths)
        report.check(spread <= CHAIN_BALANCE, f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops differ by {100 * spread:.1f}%, at most {100 * CHAIN_BALANCE:.0f}%")
    report.check(in_chain == scan_flops, f"{len(in_chain)} of {len(scan_flops)} scan flops are in a chain")

    enabled = {name for name in scan_flops if levels.get(pins_on.get((name, "SCE"))) == 1}
    report.check(scan_flops <= enabled, f"scan_en holds the scan enable of {len(enabled & scan_flops)} of {len(scan_flops)} scan flops high")


if __name__ == "__main__":
    main()
