#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

BIN = 5.0  # um, side of the index cells in which shapes are compared
TABLE_ROWS = 12
EXAMPLES = 4
ROUTING_STATES = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
TURNS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}
FLIPPED_ROWS = ("S", "FS")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        self.failures += not passed


@dataclass
class Macro:
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)  # name: (use, [(layer, x0, y0, x1, y1)])


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)  # name: [(layer, x0, y0, x1, y1)] in um
    sites: dict = field(default_factory=dict)  # name: (width, height)


@dataclass
class Layout:
    units: int
    rows: list = field(default_factory=list)  # (name, site, x, y, orientation, count, step)
    blocks: dict = field(default_factory=dict)  # instance: (master, x, y, orientation)
    supply: dict = field(default_factory=dict)  # net: POWER or GROUND
    pins: dict = field(default_factory=lambda: defaultdict(list))  # net: [(layer, x0, y0, x1, y1)]
    wires: dict = field(default_factory=lambda: defaultdict(list))  # net: [(layer, x0, y0, x1, y1)]
    vias: dict = field(default_factory=lambda: defaultdict(list))  # net: [[shape, shape]]
    explicit: dict = field(default_factory=dict)  # (component, pin): net
    wildcard: dict = field(default_factory=dict)  # pin: net
    unknown: list = field(default_factory=list)  # masters without a LEF
    unplaced: list = field(default_factory=list)  # macros without a place


def unescape(name):
    return name.replace("\\", "")


def box(x0, y0, x1, y1):
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# LEF
def lef_shapes(text):
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif "RECT" in words:
            numbers = [float(word) for word in words[words.index("RECT") + 1:] if word != "MASK"][-4:]
            shapes.append((layer, *box(*numbers)))
    return shapes


def read_lef(paths):
    library = Library()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            library.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\b", text, re.S | re.M):
            library.vias[match.group(1)] = lef_shapes(match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            head = re.split(r"^\s+PIN\s", body, maxsplit=1, flags=re.M)[0]
            kind = re.search(r"\bCLASS\s+([^;]*);", head)
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", head)
            macro = Macro(kind.group(1).strip() if kind else "", float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s+PIN\s+(\S+)\s*$(.*?)^\s+END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                macro.pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", lef_shapes(pin.group(2)))
            library.macros[match.group(1)] = macro
    return library


# DEF
def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def rectangle(words, index):
    """The rectangle ( x0 y0 ) ( x1 y1 ) that follows words[index], and the index after it."""
    start = words.index("(", index)
    numbers = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
    return box(*numbers), start + 8


def points_and_vias(words, index):
    """Route points and via names from words[index] up to the next NEW or option."""
    items = []
    x = y = None
    while index < len(words) and words[index] not in ("NEW", "+", "-"):
        if words[index] == "(":
            x = x if words[index + 1] == "*" else int(words[index + 1])
            y = y if words[index + 2] == "*" else int(words[index + 2])
            items.append(("point", x, y))
            index = words.index(")", index) + 1
        elif words[index] == "DO":
            index += 7
        elif words[index] == "MASK":
            index += 2
        else:
            items.append(("via", words[index], x, y))
            index += 1
    return items, index


def via_shapes(definition):
    """Shapes of a DEF via, from its rule parameters or its rectangles, in DEF units."""
    words = definition.split()
    options = {}
    shapes = []
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "RECT":
                numbers, end = rectangle(words, index)
                shapes.append((words[index + 2], *numbers))
                index = end
                continue
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            options[key] = values
            continue
        index += 1
    if "VIARULE" not in options:
        return shapes

    cut_width, cut_height = (int(value) for value in options["CUTSIZE"])
    bottom, _, top = options["LAYERS"]
    space_x, space_y = (int(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        center_x, center_y = origin_x + offset_x, origin_y + offset_y
        shapes.append((layer, round(center_x - half_width - enclosure_x), round(center_y - half_height - enclosure_y),
                       round(center_x + half_width + enclosure_x), round(center_y + half_height + enclosure_y)))
    return shapes


def read_def(path, library):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    design = Layout(units)

    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        name, site, x, y, orientation, count, step = match.groups()
        design.rows.append((name, site, int(x), int(y), orientation, int(count), int(step)))

    # DEF vias override the technology's of the same name
    vias = {name: [(layer, *(round(value * units) for value in rect)) for layer, *rect in shapes]
            for name, shapes in library.vias.items()}
    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if words:
            vias[words[1]] = via_shapes(" ".join(words[2:]))

    components = section(text, "COMPONENTS")
    design.unknown = sorted(set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)) - set(library.macros))
    blocks = [name for name, macro in library.macros.items() if macro.kind.startswith("BLOCK")]
    if blocks:
        pattern = "|".join(re.escape(name) for name in blocks)
        placed = rf"^\s*-\s+(\S+)\s+({pattern})\s[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        for match in re.finditer(placed, components, re.M):
            instance, master, x, y, orientation = match.groups()
            design.blocks[instance] = (master, int(x), int(y), orientation)
        instances = re.findall(rf"^\s*-\s+(\S+)\s+(?:{pattern})\s", components, re.M)
        design.unplaced = sorted(set(instances) - set(design.blocks))

    for statement in section(text, "SPECIALNETS").split(";"):
        read_special_net(statement.split(), design, vias)

    for statement in section(text, "PINS").split(";"):
        read_pin(statement.split(), design)
    return design


def read_special_net(words, design, vias):
    if len(words) < 2:
        return
    net = words[1]
    index = 2
    while index < len(words) and words[index] == "(":
        component, pin = words[index + 1], words[index + 2]
        if component == "*":
            design.wildcard[pin] = net
        elif component != "PIN":
            design.explicit[(component, pin)] = net
        index = words.index(")", index) + 1

    layer = None
    width = 0
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] == "USE":
            design.supply[net] = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] in ROUTING_STATES or word == "NEW":
            index += 2 if word == "+" else 1
            layer, width = words[index], int(words[index + 1])
            index += 2
            while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            items, index = points_and_vias(words, index)
            add_path(design, net, layer, width, items, vias)
        elif word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            numbers, index = rectangle(words, index)
            design.wires[net].append((layer, *numbers))
        elif word == "+" and words[index + 1] == "VIA":
            name = words[index + 2]
            items, index = points_and_vias(words, index + 3)
            add_path(design, net, None, 0, [("via", name, x, y) for _, x, y in items], vias)
        else:
            index += 1


def add_path(design, net, layer, width, items, vias):
    previous = None
    for item in items:
        if item[0] == "point":
            point = item[1:]
            if previous and width > 0 and point != previous:
                (x0, y0), (x1, y1) = previous, point
                half = width // 2
                if y0 == y1:
                    design.wires[net].append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                else:
                    design.wires[net].append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            previous = point
        else:
            _, name, x, y = item
            if name not in vias:
                sys.exit(f"FAIL: via {name} of {net} is defined in no LEF or DEF")
            shapes = [(shape_layer, x + x0, y + y0, x + x1, y + y1) for shape_layer, x0, y0, x1, y1 in vias[name]]
            design.vias[net].append(shapes)
            others = [shape[0] for shape in shapes if shape[0] != layer]
            layer = others[-1] if others else layer


def read_pin(words, design):
    if "NET" not in words:
        return
    net = words[words.index("NET") + 1]
    ports = [[]]
    placements = [None]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif word == "LAYER":
            numbers, _ = rectangle(words, index)
            ports[-1].append((words[index + 1], *numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            placements[-1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    for shapes, placement in zip(ports, placements):
        if placement is None:
            continue
        x, y, orientation = placement
        for layer, x0, y0, x1, y1 in shapes:
            turn = TURNS[orientation]
            ax, ay = turn(x0, y0, 0, 0)
            bx, by = turn(x1, y1, 0, 0)
            design.pins[net].append((layer, *box(x + ax, y + ay, x + bx, y + by)))


# CONNECTIVITY
class Pieces:
    """Shapes of one net joined where they touch on a layer, and within one via or one macro pin."""

    def __init__(self, units):
        self.parent = []
        self.shapes = []  # (layer, x0, y0, x1, y1, node)
        self.kinds = []
        self.cell = round(BIN * units)
        self.index = defaultdict(list)

    def add(self, kind, shapes):
        node = len(self.parent)
        self.parent.append(node)
        for shape in shapes:
            self.shapes.append((*shape, node))
            self.kinds.append(kind)
        return node

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self):
        for number, (layer, x0, y0, x1, y1, _) in enumerate(self.shapes):
            for column in range(x0 // self.cell, x1 // self.cell + 1):
                for row in range(y0 // self.cell, y1 // self.cell + 1):
                    self.index[(layer, column, row)].append(number)
        for members in self.index.values():
            for position, first in enumerate(members):
                _, ax0, ay0, ax1, ay1, a = self.shapes[first]
                for second in members[position + 1:]:
                    _, bx0, by0, bx1, by1, b = self.shapes[second]
                    if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                        root_a, root_b = self.find(a), self.find(b)
                        if root_a != root_b:
                            self.parent[root_b] = root_a

    def at(self, kind, layer, x, y):
        """Shapes of one kind on a layer that hold the point."""
        numbers = self.index.get((layer, x // self.cell, y // self.cell), [])
        return [number for number in numbers if self.kinds[number] == kind
                and self.shapes[number][1] <= x <= self.shapes[number][3]
                and self.shapes[number][2] <= y <= self.shapes[number][4]]


def placed_shapes(macro, shapes, x, y, orientation, units):
    turn = TURNS[orientation]
    result = []
    for layer, x0, y0, x1, y1 in shapes:
        ax, ay = turn(x0, y0, macro.width, macro.height)
        bx, by = turn(x1, y1, macro.width, macro.height)
        result.append((layer, *box(x + round(ax * units), y + round(ay * units),
                                   x + round(bx * units), y + round(by * units))))
    return result


def rail_pins(library):
    """Cell supply pin at the bottom of an unflipped row and the one at its top."""
    for macro in library.macros.values():
        if not macro.kind.startswith("CORE"):
            continue
        ends = {name: min(shape[2] for shape in shapes if shape[0] == "met1")
                for name, (use, shapes) in macro.pins.items()
                if use in ("POWER", "GROUND") and any(shape[0] == "met1" for shape in shapes)}
        if len(ends) == 2:
            return sorted(ends, key=ends.get)
    sys.exit("FAIL: no core cell in the LEFs has a met1 power and ground pin")


def covered(start, end, spans):
    reach = start
    for low, high in sorted(spans):
        if low > reach:
            break
        reach = max(reach, high)
    return reach >= end


def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def microns(units, x, y):
    return f"({x / units:.2f}, {y / units:.2f})"


def main():
    parser = argparse.ArgumentParser(description="Supply pieces, SRAM supply pins and met5 feed points of a layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.NET = [[layer, x, y], ...] in um")
    args = parser.parse_args()

    library = read_lef(args.lef)
    design = read_def(args.def_path, library)
    units = design.units
    feeds = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    report = Report()

    nets = sorted(net for net, use in design.supply.items() if use in ("POWER", "GROUND"))
    if not nets:
        sys.exit(f"FAIL: {args.def_path} has no power or ground special net")
    report.check(set(feeds) == set(nets), f"feed points are given for {', '.join(sorted(feeds)) or 'no net'}, "
                 f"and the supply nets are {', '.join(nets)}")
    report.check(not design.unknown, "every master of the layout has a LEF"
                 + (f", but not {', '.join(design.unknown[:EXAMPLES])}" if design.unknown else ""))
    report.check(not design.unplaced, "every macro is placed"
                 + (f", but not {', '.join(unescape(name) for name in design.unplaced[:EXAMPLES])}" if design.unplaced else ""))

    # SRAM SUPPLY PINS
    rings = defaultdict(list)  # net: [(name, shapes)]
    bars = []
    faults = []
    for instance, (master, x, y, orientation) in sorted(design.blocks.items()):
        macro = library.macros[master]
        for pin, (use, shapes) in sorted(macro.pins.items()):
            if use not in ("POWER", "GROUND"):
                continue
            name = f"{unescape(instance)}/{pin}"
            net = design.explicit.get((instance, pin), design.wildcard.get(pin))
            if net not in nets:
                faults.append(f"{name} is on no supply net")
                continue
            placed = placed_shapes(macro, shapes, x, y, orientation, units)
            rings[net].append((name, placed))
            for bar in placed:
                if bar[0] != "met4":
                    continue
                bars.append(bar)
                where = f"{name} bar at {microns(units, bar[1], bar[2])}"
                for other in nets:
                    touching = [shape for shape in design.pins[other] if overlaps(shape, bar)]
                    if other != net and touching:
                        faults.append(f"{where} is overlapped by a pin of {other}")
                    elif other == net and not any(shape[1] <= bar[1] and shape[2] <= bar[2] and shape[3] >= bar[3]
                                                  and shape[4] >= bar[4] for shape in touching):
                        faults.append(f"{where} {'is covered only in part' if touching else 'has no block pin'} of {net}")
    for text in faults:
        report.check(False, text)
    report.check(bool(bars) and not faults, f"{len(bars)} SRAM supply bars on met4 are each covered by a block pin of their net")

    # PIECES
    bottom, top = rail_pins(library)
    for net in nets:
        pieces = Pieces(units)
        for shape in design.wires[net]:
            pieces.add("wire", [shape])
        for shapes in design.vias[net]:
            pieces.add("via", shapes)
        for shape in design.pins[net]:
            pieces.add("pin", [shape])
        for name, shapes in rings[net]:
            pieces.add(name, shapes)
        pieces.join()

        members = defaultdict(lambda: {"rings": set(), "pins": 0, "feeds": 0, "rails": 0, "box": None})
        for number, (layer, x0, y0, x1, y1, node) in enumerate(pieces.shapes):
            piece = members[pieces.find(node)]
            kind = pieces.kinds[number]
            if kind == "pin" and layer == "met4":
                piece["pins"] += 1
            elif kind not in ("wire", "via", "pin"):
                piece["rings"].add(kind)
            old = piece["box"] or (x0, y0, x1, y1)
            piece["box"] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))

        # The chip's via from met5 can only land on a pin of the block.
        stray = []
        for layer, x, y in feeds.get(net, []):
            hits = pieces.at("pin", layer, round(x * units), round(y * units))
            if hits:
                members[pieces.find(pieces.shapes[hits[0]][5])]["feeds"] += 1
            else:
                stray.append(f"{layer} ({x:.3f}, {y:.3f})")

        grids = [root for root, piece in members.items() if not piece["rings"]]
        grid = max(grids, key=lambda root: members[root]["pins"], default=None)
        rails = defaultdict(list)  # y: [(x0, x1)] of the grid's met1 wires
        for number, (layer, x0, y0, x1, y1, node) in enumerate(pieces.shapes):
            if layer == "met1" and pieces.kinds[number] == "wire" and pieces.find(node) == grid:
                rails[(y0 + y1) // 2].append((x0, x1))
        rail_nets = {design.wildcard.get(bottom), design.wildcard.get(top)}
        bare = []
        for name, site, x, y, orientation, count, step in design.rows:
            height = round(library.sites[site][1] * units)
            lower, upper = (top, bottom) if orientation in FLIPPED_ROWS else (bottom, top)
            for edge, pin in ((y, lower), (y + height, upper)):
                if design.wildcard.get(pin) != net:
                    continue
                if covered(x, x + count * step, [span for span in rails[edge] if span[0] < x + count * step and span[1] > x]):
                    members[grid]["rails"] += 1
                else:
                    bare.append(f"{name} at y {edge / units:.2f}")

        def label(root):
            if members[root]["rings"]:
                return ", ".join(sorted(members[root]["rings"]))
            return "grid" if root == grid else f"part from {microns(units, *members[root]['box'][:2])}"

        order = sorted(members, key=lambda root: (root != grid, not members[root]["rings"], label(root)))
        print(f"{net}: {len(members)} pieces")
        print(f"  {'piece':<40} {'met4 pins':>9} {'feed points':>11} {'row rails':>9}")
        for root in order[:TABLE_ROWS]:
            piece = members[root]
            print(f"  {label(root):<40} {piece['pins']:>9} {piece['feeds']:>11} {piece['rails']:>9}")
        if len(order) > TABLE_ROWS:
            print(f"  and {len(order) - TABLE_ROWS} more")

        placed = len(feeds.get(net, [])) - len(stray)
        report.check(not stray, f"{net}: {placed} feed points lie on a pin of {net}"
                     + (f", and {len(stray)} on none, such as {', '.join(stray[:EXAMPLES])}" if stray else ""))
        others = [label(root) for root in grids if root != grid]
        report.check(not others, f"{net}: the grid is {len(grids)} piece{'' if len(grids) == 1 else 's'}"
                     + (f", such as the {', the '.join(others[:EXAMPLES])}" if others else ""))
        report.check(net in rail_nets, f"{net}: the cells' rail pins {bottom} and {top} include a pin of {net}")
        report.check(not bare, f"{net}: every row edge of {net} lies on a met1 rail of the grid" if not bare else
                     f"{net}: {len(bare)} row edges have no rail of the grid along their whole length, such as "
                     + ", ".join(bare[:EXAMPLES]))
        unfed = [label(root) for root in order if members[root]["feeds"] == 0]
        report.check(not unfed, f"{net}: every piece holds a feed point" if not unfed else
                     f"{net}: {len(unfed)} {'piece holds' if len(unfed) == 1 else 'pieces hold'} no feed point, such as "
                     + "; ".join(unfed[:EXAMPLES]))

    if report.failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
