#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout

# The chip's met5 straps, 1.6 um wide every 100 um across the block. Each net
# has one strap a pitch, VPWR at 25 um and VGND at 75 um from the die's base.
STRAP_PITCH = 100.0
STRAP_WIDTH = 1.6
STRAP_OFFSET = {"POWER": 25.0, "GROUND": 75.0}


def crossings(shape, offset, die_top):
    """Feed points where the chip's straps cross one met4 pin shape."""
    layer, x0, y0, x1, y1 = shape
    points = []
    y = offset
    while y <= die_top:
        if y0 + STRAP_WIDTH / 2 <= y <= y1 - STRAP_WIDTH / 2:
            points.append((layer, round((x0 + x1) / 2, 3), round(y, 3)))
        y += STRAP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = layout.read_def(args.def_path, [])
    sources = {}
    for pin in design.pins.values():
        if pin.use not in STRAP_OFFSET:
            continue
        for shape in pin.shapes:
            if shape[0] == "met4":
                sources.setdefault(pin.net, set()).update(crossings(shape, STRAP_OFFSET[pin.use], design.die[3]))
    if not sources:
        sys.exit(f"power_sources: {args.def_path} has no met4 supply pins")

    lines = [
        "# Written by flow/power_sources.py from the floorplan; do not edit.",
        "[power]",
    ]
    for net in sorted(sources):
        points = sorted(sources[net], key=lambda point: (point[1], point[2]))
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points)
        lines.append("]")
        print(f"{net}: {len(points)} feed points")
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
