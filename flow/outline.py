#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CELL_PREFIX = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def scan_twin(master, sizes):
    """Scan version of a plain flop, or None for any other cell."""
    if not master.startswith(CELL_PREFIX):
        return None
    base = master[len(CELL_PREFIX):]
    if not re.match(r"e?df\w+_\d+$", base):
        return None
    twin = CELL_PREFIX + "s" + base
    return twin if twin in sizes else None


def netlist_areas(netlist, sizes):
    cells = macros = scan = 0.0
    counts = {"cells": 0, "macros": 0, "flops": 0, "scanned": 0}
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        if master not in sizes:
            if master != "module":
                sys.exit(f"outline: no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if not master.startswith(CELL_PREFIX):
            macros += width * height
            counts["macros"] += 1
            continue
        counts["cells"] += 1
        area = width * height
        twin = scan_twin(master, sizes)
        if twin:
            counts["flops"] += 1
            # synchroniser first stages stay plain flops
            if "meta" not in name:
                twin_width, twin_height = sizes[twin]
                scan += twin_width * twin_height - area
                counts["scanned"] += 1
        cells += area
    return cells, scan, macros, counts


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.45)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over height")
    parser.add_argument("--die-height", type=float,
                        help="a die height in um that stands, as for a release that keeps an earlier outline")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters, _ = layout.read_lef(args.lef)
    sizes = {name: (master.width, master.height) for name, master in masters.items()}
    cells, scan, macros, counts = netlist_areas(args.netlist, sizes)
    core_area = (cells + scan + macros) / args.utilization

    # (aspect * h - 2m) * (h - 2m) = core area, solved for the die height h
    margin = args.margin
    a = args.aspect
    b = -2 * margin * (a + 1)
    c = 4 * margin * margin - core_area
    die_height = math.ceil((-b + math.sqrt(b * b - 4 * a * c)) / (2 * a))
    if args.die_height:
        die_height = args.die_height
    die_width = a * die_height

    core = (
        snap_up(margin, SITE_WIDTH),
        snap_up(margin, ROW_HEIGHT),
        snap_down(die_width - margin, SITE_WIDTH),
        snap_down(die_height - margin, ROW_HEIGHT),
    )
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    utilization = (cells + scan + macros) / (core_width * core_height)

    lines = [
        f"# {counts['cells']} cells, {counts['scanned']} of {counts['flops']} flops scanned, {counts['macros']} macros",
        f"# cells {cells:.0f} um2, scan {scan:.0f} um2, macros {macros:.0f} um2",
        f"# core {core_width:.2f} x {core_height:.2f} um, starting utilization {100 * utilization:.2f}%",
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}",
        "export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core),
        "",
    ]
    Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines), end="")


if __name__ == "__main__":
    main()
