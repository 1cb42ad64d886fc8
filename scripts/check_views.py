#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CHAIN_CLOCKS, MACROS, interface_sides

CORNERS = {"ss_100C_1v60": (100.0, 1.60), "ff_n40C_1v95": (-40.0, 1.95)}  # temperature, volts
MODES = ("func", "shift")
VIEWS = ("netlist", "lef", "gds", "pins", "liberty", "spef", "sdc", "clocks")
CLOCKS = ("clk_core", "clk_adc0", "clk_adc1", "clk_reg")
PIN_LAYERS = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}
SUPPLY_LAYER = "met4"
OBSTRUCTED = ("met1", "met2", "met3", "met4")
OPEN_ABOVE = ("met5",)  # the chip's straps and wires cross the block here
GDS_LAYERS = {"met5": 72}
LABEL_DATATYPES = (5, 16)  # label and pin datatypes of the sky130 metals
TOLERANCE = 0.005  # um
ARRIVAL_TOLERANCE = 0.05  # ns
EXAMPLES = 6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        self.failures += not passed

    def note(self, text):
        print("      " + text)


def listing(items):
    items = sorted(items)
    return ", ".join(items[:EXAMPLES]) + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


def expand(name, first=None, last=None):
    if first is None:
        return [name]
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# NETLIST
def netlist_ports(path, design):
    """{port bit: input or output} of the design's module."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{design}\b", text, re.M)
    if not start:
        return None
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        bits = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
        for name in match.group(4).split(","):
            for bit in expand(name.strip().lstrip("\\"), *bits):
                ports[bit] = match.group(1)
    return ports


def netlist_masters(path):
    counts = {}
    for match in re.finditer(r"^\s*(sky130_sram_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# LEF
def lef_rects(text):
    rects = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        if "RECT" in words:
            x0, y0, x1, y1 = (float(word) for word in words[words.index("RECT") + 1:][-4:])
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rects


def read_macro(path, name):
    """Head fields, pins {name: (direction, use, rects)} and obstructions of one LEF macro."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    head = re.split(r"^\s+PIN\s", body, maxsplit=1, flags=re.M)[0]
    macro = {
        "class": (re.search(r"\bCLASS\s+([^;]*);", head) or [None, ""])[1].strip(),
        "foreign": (re.search(r"\bFOREIGN\s+(\S+)", head) or [None, ""])[1],
        "size": tuple(float(value) for value in re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", head).groups()),
        "pins": {},
        "obstructions": [],
    }
    for pin in re.finditer(r"^\s+PIN\s+(\S+)\s*$(.*?)^\s+END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        macro["pins"][pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                                       lef_rects(pin.group(2)))
    obstruction = re.search(r"^\s+OBS\s*$(.*?)^\s+END\s*$", body, re.S | re.M)
    if obstruction:
        macro["obstructions"] = lef_rects(obstruction.group(1))
    return macro


def lef_macro_names(path):
    return re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M)


# PLAN
def read_plan(path):
    """[(edge, span, [port bits])] in the order of the plan file."""
    segments = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) == 2 and words[0] in PIN_LAYERS:
            segments.append((words[0], words[1], []))
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        segments[-1][2].extend(expand(bus.group(1), int(bus.group(2)), int(bus.group(3))) if bus else [line])
    return segments


def edge_of(rect, size):
    layer, x0, y0, x1, y1 = rect
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2
    if abs(x1 - size[0]) < TOLERANCE:
        return "east", (y0 + y1) / 2
    if abs(y1 - size[1]) < TOLERANCE:
        return "north", (x0 + x1) / 2
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2
    return None, None


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^;]*)\)\s*;)', re.S)
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: cannot read from '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1].attributes.setdefault(match.group(5), []).append(match.group(6))
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def cell_pins(cell):
    pins = {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.name] = pin
    return pins


def table_values(group):
    numbers = []
    for text in group.attributes.get("values", []):
        numbers += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]
    return numbers


def arcs(pin):
    """[(related pin, timing type, [values of every table])]"""
    found = []
    for timing in pin.find("timing"):
        values = [value for table in timing.children for value in table_values(table)]
        found.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"), values))
    return found


def expected_clock(port, sides_clock):
    """Clock of a port's arcs: its own for a clock, the domain's for a reset, its chain's for scan."""
    scan = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if scan:
        return CHAIN_CLOCKS[int(scan.group(1))]
    reset = re.fullmatch(r"rst_(\w+)_n", port)
    if reset:
        return f"clk_{reset.group(1)}"
    return sides_clock.get(port)


def interface_clocks(path):
    """Clock column of the port table, for each port bit that names one."""
    section = Path(path).read_text().split("\nPorts\n-----\n", 1)[1].split(".. list-table::", 1)[1]
    section = re.split(r"^\S", section, maxsplit=1, flags=re.M)[0]
    clocks = {}
    rows = re.split(r"^   \* - ", section, flags=re.M)[2:]
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"^     - ", row, flags=re.M)]
        if len(cells) < 4:
            continue
        clock = re.search(r"``(clk_\w+)``|\b(clk_\w+)\b", cells[3])
        for port in re.findall(r"``([^`]+)``", cells[1]):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            for bit in expand(bus.group(1), int(bus.group(2)), int(bus.group(3))) if bus else [port]:
                if clock:
                    clocks[bit] = clock.group(1) or clock.group(2)
    return clocks


def case_held(sdc_path):
    return {match.group(2): match.group(1) for match in
            re.finditer(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*(\w+)", Path(sdc_path).read_text(), re.M)}


# SPEF
def read_spef(path):
    header = {}
    ports = set()
    names = {}
    nets = 0
    total = 0.0
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                words = line.split()
                nets += 1
                total += float(words[2])
                section = None
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and section and not words[0][1:].isdigit() and len(words) == 1:
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
            elif words[0] in ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
                header[words[0]] = " ".join(words[1:]).strip('"')
    return header, ports, nets, total


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of the block against the plan")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--plan", required=True, help="planned pin order (flow/madang_dfe.pins)")
    parser.add_argument("--interface", required=True, help="interface document with the port table")
    parser.add_argument("--limits", required=True, help="limits TOML with the clocks and the outline goal")
    parser.add_argument("--sram-lef", action="append", required=True)
    parser.add_argument("--only", nargs="+", choices=VIEWS, default=list(VIEWS), help="views to read back")
    args = parser.parse_args()

    views = Path(args.views)
    design = args.design
    report = Report()
    left_out = [view for view in VIEWS if view not in args.only]
    if left_out:
        report.note(f"not read back, left out by --only: {', '.join(left_out)}")
    limits = tomllib.loads(Path(args.limits).read_text())
    area = next(goal for goal in limits["goal"] if goal["figure"] == "die_area_um2")
    sides = interface_sides(args.interface)
    clocks_of = {port: expected_clock(port, interface_clocks(args.interface)) for port in sides}
    plan = read_plan(args.plan)
    planned = [port for _, _, ports in plan for port in ports]

    def path(suffix):
        file = views / f"{design}{suffix}"
        report.check(file.is_file() and file.stat().st_size > 0, f"{file.name} is written")
        return file if file.is_file() and file.stat().st_size > 0 else None

    # NETLIST
    # Its module's ports are the reference for every other view.
    ports = None
    netlist = path(".v")
    if netlist:
        ports = netlist_ports(netlist, design)
    if not ports:
        # Without the netlist the port table stands in, and directions go unchecked.
        report.check(False, f"the netlist has a module {design} with ports" + ("" if netlist else " (no netlist)"))
        ports = {port: None for port in sides}
    elif "netlist" in args.only:
        report.check(set(ports) == set(sides), f"{len(ports)} ports in the netlist, as in the port table"
                     + (f"; not in the table: {listing(set(ports) - set(sides))}" if set(ports) - set(sides) else "")
                     + (f"; missing: {listing(set(sides) - set(ports))}" if set(sides) - set(ports) else ""))
        report.check(sorted(planned) == sorted(ports), f"the plan {Path(args.plan).name} places every port once")
        masters = netlist_masters(netlist)
        wanted = {}
        for _, master, _, _ in MACROS:
            wanted[master] = wanted.get(master, 0) + 1
        report.check(masters == wanted, "SRAMs in the netlist: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    # GDS
    # SRAM placements, for the supply bars that the abstract must carry
    srams = []
    if "gds" in args.only and path(".gds"):
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(views / f"{design}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        report.check(tops == [design], f"GDS top cell {', '.join(tops)}")
        top = layout.cell(design) if design in tops else layout.top_cells()[0]
        box = top.dbbox()
        report.check(abs(box.left) < TOLERANCE and abs(box.bottom) < TOLERANCE and abs(box.width() * box.height() - area["max"]) < 1.0,
                     f"GDS outline {box.width():.2f} x {box.height():.2f} um at the origin, {area['max']} um2 planned")
        lef_masters = {name for lef in args.sram_lef for name in lef_macro_names(lef)}
        counts = {}
        for instance in top.each_inst():
            if instance.cell.name in lef_masters:
                counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
                srams.append((instance.cell.name, instance.dcplx_trans))
        empty = sorted({name for name in lef_masters if layout.has_cell(name) and layout.cell(name).is_empty()})
        wanted = {}
        for _, master, _, _ in MACROS:
            wanted[master] = wanted.get(master, 0) + 1
        report.check(counts == wanted and not empty, "SRAMs merged into the GDS: "
                     + ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
                     + (f"; empty: {', '.join(empty)}" if empty else ""))
        above = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in [GDS_LAYERS[layer] for layer in OPEN_ABOVE]:
                above += sum(cell.shapes(index).size() for cell in layout.each_cell())
        report.check(above == 0, f"{above} GDS shapes on {', '.join(OPEN_ABOVE)}, which the chip owns over the block")
        labels = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype in LABEL_DATATYPES:
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    labels.add(shape.text_string)
        unlabelled = set(ports) - labels
        report.check(not unlabelled, f"every port has a label in the GDS" + (f"; not {listing(unlabelled)}" if unlabelled else ""))

    # ABSTRACT
    lef_pins = {}
    size = None
    if "lef" in args.only and path(".lef"):
        macro = read_macro(views / f"{design}.lef", design)
        if not macro:
            report.check(False, f"the LEF has no macro {design}")
        else:
            size = macro["size"]
            report.check(macro["class"] == "BLOCK" and macro["foreign"] == design,
                         f"LEF macro of class {macro['class']}, foreign {macro['foreign']}")
            report.check(abs(size[0] * size[1] - area["max"]) < 1.0 and abs(size[0] - 2 * size[1]) < TOLERANCE,
                         f"LEF size {size[0]:.2f} x {size[1]:.2f} um, 2:1 and {area['max']} um2 planned")
            lef_pins = macro["pins"]
            signal = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
            missing = set(ports) - set(signal)
            extra = set(signal) - set(ports)
            wrong_direction = [name for name in set(ports) & set(signal) if ports[name] and signal[name][0].lower() != ports[name]]
            report.check(not missing and not extra and not wrong_direction,
                         f"{len(signal)} signal pins in the LEF for {len(ports)} ports"
                         + (f"; missing: {listing(missing)}" if missing else "")
                         + (f"; not ports: {listing(extra)}" if extra else "")
                         + (f"; wrong direction: {listing(wrong_direction)}" if wrong_direction else ""))

            # EDGES AND LAYERS
            middle = size[1] / 2
            channel = None
            if srams:
                west = [trans.disp.x + layout.cell(name).dbbox().width() for name, trans in srams if trans.disp.x < size[0] / 2]
                east = [trans.disp.x for name, trans in srams if trans.disp.x >= size[0] / 2]
                channel = (max(west), min(east))
            misplaced = []
            along = {}
            for name, (direction, use, rects) in sorted(signal.items()):
                if name not in sides:
                    continue
                if len(rects) != 1:
                    misplaced.append(f"{name} ({len(rects)} shapes)")
                    continue
                side, part = sides[name]
                edge, position = edge_of(rects[0], size)
                layer = rects[0][0]
                centre_y = (rects[0][2] + rects[0][4]) / 2
                centre_x = (rects[0][1] + rects[0][3]) / 2
                in_part = {"upper": centre_y > middle, "lower": centre_y < middle, "any": True,
                           "channel": channel is None or channel[0] <= centre_x <= channel[1]}[part]
                if edge != side or layer != PIN_LAYERS[side] or not in_part:
                    misplaced.append(f"{name} ({layer} on the {edge or 'inside'} edge at {centre_x:.1f}, {centre_y:.1f}; "
                                     f"want {PIN_LAYERS[side]}, {side}, {part})")
                along[name] = (edge, position)
            report.check(not misplaced, "every signal pin lies on its planned edge, half and layer"
                         + ("" if channel else " (channel not known without the GDS)")
                         + (f"; not {'; '.join(misplaced[:EXAMPLES])}" if misplaced else ""))
            out_of_order = []
            for side in PIN_LAYERS:
                wanted = [port for edge, _, names in plan if edge == side for port in names if port in along]
                placed = sorted((port for port in along if along[port][0] == side), key=lambda port: along[port][1])
                if [port for port in placed if port in wanted] != wanted:
                    first = next(index for index, (a, b) in enumerate(zip(wanted, placed)) if a != b)
                    out_of_order.append(f"{side} edge from {wanted[first]}")
            report.check(not out_of_order, "pins follow the planned order on every edge"
                         + (f"; out of order: {', '.join(out_of_order)}" if out_of_order else ""))

            # SUPPLY
            supply = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
            layers = {rect[0] for _, _, rects in supply.values() for rect in rects}
            report.check(sorted(pin[1] for pin in supply.values()) == ["GROUND", "POWER"] and layers == {SUPPLY_LAYER},
                         f"supply pins {', '.join(f'{name} ({pin[1]}, {len(pin[2])} shapes)' for name, pin in sorted(supply.items()))} "
                         f"on {', '.join(sorted(layers)) or 'nothing'}")
            if srams:
                bars = []
                for lef in args.sram_lef:
                    for master in lef_macro_names(lef):
                        sram = read_macro(lef, master)
                        for name, trans in srams:
                            if name != master:
                                continue
                            for pin, (direction, use, rects) in sram["pins"].items():
                                if use not in ("POWER", "GROUND"):
                                    continue
                                for layer, x0, y0, x1, y1 in rects:
                                    if layer == SUPPLY_LAYER:
                                        placed = trans * db.DBox(x0, y0, x1, y1)
                                        bars.append((use, f"{master}/{pin} at ({placed.left:.2f}, {placed.bottom:.2f})", placed))
                uncovered = []
                for use, label, bar in bars:
                    rects = [rect for pin in supply.values() if pin[1] == use for rect in pin[2]]
                    if not any(x0 <= bar.left + TOLERANCE and y0 <= bar.bottom + TOLERANCE and x1 >= bar.right - TOLERANCE
                               and y1 >= bar.top - TOLERANCE for _, x0, y0, x1, y1 in rects):
                        uncovered.append(label)
                report.check(bars and not uncovered, f"{len(bars)} SRAM supply bars on {SUPPLY_LAYER} are each a pin of the block"
                             + (f"; not {listing(uncovered)}" if uncovered else ""))
            obstructed = {rect[0] for rect in macro["obstructions"]}
            report.check(all(layer in obstructed for layer in OBSTRUCTED) and not obstructed & set(OPEN_ABOVE),
                         f"obstructions on {', '.join(layer for layer in sorted(obstructed))}; "
                         f"{', '.join(OBSTRUCTED)} wanted and {', '.join(OPEN_ABOVE)} left open")

    # PIN ORDER
    if "pins" in args.only and path(".pins"):
        edges = {}
        edge = None
        die = None
        unread = []
        for line in (views / f"{design}.pins").read_text().splitlines():
            if line.startswith("# Die"):
                die = tuple(float(value) for value in line.split()[2:6])
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) == 1 and words[0] in PIN_LAYERS:
                edge = words[0]
                edges[edge] = []
            elif len(words) == 4 and edge:
                edges[edge].append((words[0], words[1], float(words[2]), float(words[3])))
            else:
                unread.append(line)
        report.check(not unread, "every pin order line is an edge or a port with its layer, x and y"
                     + (f"; not {len(unread)} lines, such as '{unread[0]}'" if unread else ""))
        report.check(die is not None and (size is None or (abs(die[2] - size[0]) < TOLERANCE and abs(die[3] - size[1]) < TOLERANCE)),
                     f"pin order gives the die {die}" + ("" if size else " (no LEF to compare)"))
        listed = [entry[0] for entries in edges.values() for entry in entries]
        report.check(sorted(listed) == sorted(ports), f"pin order lists {len(listed)} pins for {len(ports)} ports"
                     + (f"; missing: {listing(set(ports) - set(listed))}" if set(ports) - set(listed) else "")
                     + (f"; twice or unknown: {listing({p for p in listed if listed.count(p) > 1 or p not in ports})}"
                        if len(listed) != len(set(listed)) or set(listed) - set(ports) else ""))
        wrong = []
        for side, entries in edges.items():
            wanted = [port for plan_edge, _, names in plan if plan_edge == side for port in names]
            if [entry[0] for entry in entries] != wanted:
                wrong.append(f"{side} edge order differs from the plan")
            for name, layer, x, y in entries:
                if layer != PIN_LAYERS[side]:
                    wrong.append(f"{name} on {layer}")
                if name in lef_pins and lef_pins[name][2]:
                    _, x0, y0, x1, y1 = lef_pins[name][2][0]
                    if abs((x0 + x1) / 2 - x) > TOLERANCE or abs((y0 + y1) / 2 - y) > TOLERANCE or lef_pins[name][2][0][0] != layer:
                        wrong.append(f"{name} at ({x}, {y}) on {layer}, but in the LEF at ({(x0 + x1) / 2}, {(y0 + y1) / 2}) on {lef_pins[name][2][0][0]}")
        report.check(set(edges) == set(PIN_LAYERS) and not wrong,
                     "pin order follows the plan edge by edge, with the LEF's layers and positions"
                     + ("" if lef_pins else " (no LEF to compare)") + (f"; {'; '.join(wrong[:EXAMPLES])}" if wrong else ""))

    # SDC
    if "sdc" in args.only:
        for mode in MODES:
            file = path(f"_{mode}.sdc")
            if not file:
                continue
            found = {name: float(period) for name, period in re.findall(
                r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", file.read_text(), re.M)}
            wanted = {}
            for clock in CLOCKS:
                entry = next(entry for entry in limits["timing"]["clock"]
                             if (clock in entry["name"] or "*" in entry["name"]) and mode in entry.get("modes", [mode]) and "period_ns" in entry)
                wanted[clock] = entry["period_ns"]
            report.check(found == wanted, f"{file.name} clocks " + ", ".join(f"{name} {period}" for name, period in sorted(found.items()))
                         + ("" if found == wanted else f"; the limits want {wanted}"))

    # TIMING VIEWS
    insertions = {}
    timed = {}  # corner: ports with arcs in some mode
    if "liberty" in args.only:
        for mode in MODES:
            held = case_held(views / f"{design}_{mode}.sdc") if (views / f"{design}_{mode}.sdc").is_file() else None
            for corner, (temperature, volts) in CORNERS.items():
                file = path(f"_{mode}_{corner}.lib")
                if not file:
                    continue
                try:
                    library = read_liberty(file).find("library")[0]
                except (ValueError, IndexError) as error:
                    report.check(False, f"{file.name} cannot be read: {error}")
                    continue
                name = f"{file.name}:"
                cells = library.find("cell")
                head = library.attributes
                report.check(library.name == f"{design}_{mode}_{corner}" and len(cells) == 1 and cells[0].name == design
                             and head.get("time_unit") == "1ns" and abs(float(head.get("nom_voltage", 0)) - volts) < 0.001
                             and abs(float(head.get("nom_temperature", 999)) - temperature) < 0.001,
                             f"{name} library {library.name}, cell {', '.join(cell.name for cell in cells)}, "
                             f"{head.get('time_unit')}, {head.get('nom_voltage')} V, {head.get('nom_temperature')} C")
                if len(cells) != 1:
                    continue
                pins = cell_pins(cells[0])
                missing = set(ports) - set(pins)
                wrong_direction = [port for port in set(ports) & set(pins) if ports[port] and pins[port].attributes.get("direction") != ports[port]]
                report.check(not missing and not wrong_direction and len(cells[0].find("pg_pin")) == 2,
                             f"{name} {len(pins)} pins and {len(cells[0].find('pg_pin'))} supply pins for {len(ports)} ports"
                             + (f"; missing: {listing(missing)}" if missing else "")
                             + (f"; wrong direction: {listing(wrong_direction)}" if wrong_direction else ""))
                faults = []
                constants = []
                insertion = {}
                for port in sorted(set(ports) & set(pins)):
                    found = arcs(pins[port])
                    if any(not values for _, _, values in found):
                        faults.append(f"{port} has an arc without values")
                    if port in CLOCKS:
                        tree = {kind: values for related, kind, values in found if kind.endswith("_clock_tree_path")}
                        if pins[port].attributes.get("clock") != "true" or set(tree) != {"min_clock_tree_path", "max_clock_tree_path"} \
                                or min(tree.get("min_clock_tree_path", [0])) <= 0:
                            faults.append(f"{port} lacks its insertion ({', '.join(sorted(tree)) or 'no clock tree path'})")
                        else:
                            insertion[port] = (min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"]))
                        continue
                    if held and port in held and not found:
                        constants.append(f"{port} at {held[port]}")
                        continue
                    timed.setdefault(corner, set()).add(port)
                    wanted = CLOCKS if port in ("scan_en", "test_mode") else (clocks_of.get(port),)
                    if pins[port].attributes.get("direction") == "input":
                        for clock in wanted:
                            kinds = {kind for related, kind, _ in found if related == clock}
                            if not any(kind.startswith(("setup", "recovery")) for kind in kinds) \
                                    or not any(kind.startswith(("hold", "removal")) for kind in kinds):
                                faults.append(f"{port} lacks setup and hold against {clock}")
                    else:
                        if not any(related == wanted[0] and kind in ("rising_edge", "falling_edge") for related, kind, _ in found):
                            faults.append(f"{port} lacks its clock-to-output arc from {wanted[0]}")
                report.check(not faults, f"{name} every port has its arcs against the right clock" + (f"; {'; '.join(faults[:EXAMPLES])}" if faults else ""))
                if constants:
                    report.note(f"{name} no arcs on {', '.join(constants)}, held so by the mode's case analysis")
                if insertion:
                    report.note(f"{name} insertion " + ", ".join(f"{clock} {low:.3f} to {high:.3f} ns" for clock, (low, high) in sorted(insertion.items())))
                    insertions[(mode, corner)] = insertion

        # A port that one mode holds constant must have its arcs in another.
        for corner, names in timed.items():
            untimed = set(ports) - names - set(CLOCKS)
            report.check(not untimed, f"every port has arcs at {corner} in some mode" + (f"; not {listing(untimed)}" if untimed else ""))

    # PARASITICS
    if "spef" in args.only:
        totals = {}
        for extraction in ("rcmax", "rcmin"):
            file = path(f"_{extraction}.spef")
            if not file:
                continue
            header, spef_ports, nets, total = read_spef(file)
            missing = set(ports) - spef_ports
            report.check(header.get("*DESIGN") == design and "*SPEF" in header and nets > 1000 and not missing,
                         f"{file.name}: design {header.get('*DESIGN')}, {nets} nets, {total:.1f} {header.get('*C_UNIT', '')} in all"
                         + (f"; ports missing: {listing(missing)}" if missing else ""))
            totals[extraction] = total
        if len(totals) == 2:
            report.check(totals["rcmax"] > totals["rcmin"], "the maximum extraction carries more capacitance than the minimum")

    # CLOCK REPORT
    if "clocks" in args.only:
        file = views / "clock_report.txt"
        report.check(file.is_file() and file.stat().st_size > 0, f"{file.name} is written")
        if file.is_file():
            text = file.read_text()
            for corner in CORNERS:
                section = text.split(f"Clock report at {corner}", 1)
                figures = re.search(r"insertion, all clk_core sinks \(ns\)\s+(\S+).*?skew, all clk_core sinks \(ns\)\s+(\S+)",
                                    section[1], re.S) if len(section) == 2 else None
                report.check(bool(figures), f"clock report at {corner}" + (f": clk_core insertion {figures.group(1)} ns, skew {figures.group(2)} ns"
                                                                           if figures else " is missing or has no insertion and skew"))
            arrival = {(clock, corner): (float(early) + float(late)) / 2 for clock, corner, early, late in
                       re.findall(r"^(clk_\w+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\S+\s*$", text, re.M)}
            missing = [f"{clock} at {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in arrival]
            report.check(not missing, "arrival at the reference register of every clock at both corners" + (f"; missing: {', '.join(missing)}" if missing else ""))
            outside = []
            for (mode, corner), insertion in insertions.items():
                for clock, (low, high) in insertion.items():
                    value = arrival.get((clock, corner))
                    if value is not None and not low - ARRIVAL_TOLERANCE <= value <= high + ARRIVAL_TOLERANCE:
                        outside.append(f"{clock} {value:.3f} ns at {corner} outside {low:.3f} to {high:.3f} ns in {mode}")
            if arrival and insertions:
                report.check(not outside, "each reference arrival lies within the insertion of the timing views"
                             + (f"; {'; '.join(outside)}" if outside else ""))

    print(f"\n{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
