import re
from dataclasses import dataclass, field
from pathlib import Path


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)  # name: (direction, use)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float = 0.0
    y: float = 0.0
    orientation: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in the die


@dataclass
class Layout:
    units: float
    die: tuple
    core: tuple
    components: dict
    pins: dict
    nets: dict  # name: [(component or PIN, pin)]
    blockages: list  # (kind, soft, x0, y0, x1, y1)
    masters: dict
    regions: dict = field(default_factory=dict)  # name: [(x0, y0, x1, y1)]

    def box(self, component):
        """Placed outline of a component."""
        master = self.masters[component.master]
        width, height = master.width, master.height
        if component.orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def area(self, component):
        master = self.masters[component.master]
        return master.width * master.height


def read_lef(paths):
    """Masters and site heights."""
    masters = {}
    sites = {}
    for path in paths:
        master = pin = site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
                site = None
            if words[0] == "MACRO":
                master = Master(words[1], "", 0.0, 0.0)
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not pin:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ["INPUT", "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters, sites


def _statements(text):
    """DEF statements of one section, split at the semicolons."""
    return [statement.split() for statement in text.split(";") if statement.strip()]


def _section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def _transform(x, y, origin, orientation):
    """Pin shape offset (x, y) turned by a pin orientation and moved to its origin."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    dx, dy = turns[orientation]
    return origin[0] + dx, origin[1] + dy


def read_def(path, lef_paths):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    masters, sites = read_lef(lef_paths)
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units,
                     int(y) / units + sites.get(site, 0.0)))
    if rows:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
    else:
        core = die

    components = {}
    for words in _statements(_section(text, "COMPONENTS")):
        component = Component(words[1], words[2], "UNPLACED")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.status = word
                component.x = int(words[index + 2]) / units
                component.y = int(words[index + 3]) / units
                component.orientation = words[index + 5]
        components[component.name] = component

    pins = {}
    for words in _statements(_section(text, "PINS")):
        pin = Pin(words[1], words[words.index("NET") + 1], "", "SIGNAL")
        if "DIRECTION" in words:
            pin.direction = words[words.index("DIRECTION") + 1]
        if "USE" in words:
            pin.use = words[words.index("USE") + 1]
        shapes = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT" and shapes:
                pin.shapes.extend(shapes)
                shapes = []
            if word == "LAYER":
                numbers = [int(words[index + offset]) / units for offset in (3, 4, 7, 8)]
                shapes.append([words[index + 1]] + numbers)
                index += 9
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                orientation = words[index + 5]
                for shape in shapes:
                    x0, y0 = _transform(shape[1], shape[2], origin, orientation)
                    x1, y1 = _transform(shape[3], shape[4], origin, orientation)
                    pin.shapes.append((shape[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                shapes = []
                index += 6
                continue
            index += 1
        pins[pin.name] = pin

    nets = {}
    for words in _statements(_section(text, "NETS")):
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections

    blockages = []
    for words in _statements(_section(text, "BLOCKAGES")):
        kind = words[1]
        soft = "+ SOFT" in " ".join(words)
        rect = words.index("RECT")
        numbers = [int(words[rect + offset]) / units for offset in (2, 3, 6, 7)]
        blockages.append((kind, soft, *numbers))

    regions = {}
    for words in _statements(_section(text, "REGIONS")):
        numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        regions[words[1]] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]

    return Layout(units, die, core, components, pins, nets, blockages, masters, regions)


def unescape(name):
    return name.replace("\\", "")
