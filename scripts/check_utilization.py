#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout

PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of a floorplan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    args = parser.parse_args()

    design = layout.read_def(args.def_path, args.lef)
    cells = macros = taps = 0.0
    for component in design.components.values():
        master = design.masters.get(component.master)
        if master is None:
            sys.exit(f"FAIL: no LEF for {component.master}")
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif master.kind.startswith(PHYSICAL_ONLY):
            taps += area
        else:
            cells += area

    x0, y0, x1, y1 = design.core
    core_area = (x1 - x0) * (y1 - y0)
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    starting = 100 * (cells + macros) / core_area
    with_taps = 100 * (cells + macros + taps) / core_area

    print(f"die {die_width:.2f} x {die_height:.2f} um, core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    print(f"cells {cells:.0f} um2, macros {macros:.0f} um2, taps {taps:.0f} um2")
    print(f"starting utilization {starting:.2f}% (target {args.target:.1f}%), with taps {with_taps:.2f}%")
    if abs(starting - args.target) > args.tolerance:
        print(f"FAIL: starting utilization {starting:.2f}% is more than {args.tolerance} points from {args.target}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
