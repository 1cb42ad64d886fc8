#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# An exception that starts only at reset pins, such as
# set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
RESET_EXCEPTION = re.compile(r"^\s*set_(max_delay|false_path)\b.*-from\s+\[get_ports\s+\{?\s*(rst_\w+\s*)+\}?\s*\]\s*$")
CASE = re.compile(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?\s*(\w+)\s*\}?\s*\]\s*$")


def main():
    parser = argparse.ArgumentParser(description="Constraints of one mode as the timing views are written from them")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timed", nargs="*", default=[], help="ports that the mode holds by case analysis and the view times")
    args = parser.parse_args()

    kept = []
    dropped = {"set_driving_cell": 0, "reset exceptions": 0, "case analyses": 0}
    timed = []
    for line in Path(args.sdc).read_text().splitlines():
        case = CASE.match(line)
        if case and case.group(1) in args.timed:
            dropped["case analyses"] += 1
            timed.append(case.group(1))
        elif line.lstrip().startswith("set_driving_cell"):
            dropped["set_driving_cell"] += 1
        elif RESET_EXCEPTION.match(line):
            dropped["reset exceptions"] += 1
        else:
            kept.append(line)
    if not dropped["set_driving_cell"]:
        sys.exit(f"view_sdc: {args.sdc} has no set_driving_cell to leave out")
    if sorted(timed) != sorted(args.timed):
        sys.exit(f"view_sdc: {args.sdc} holds {', '.join(timed) or 'nothing'} by case analysis, "
                 f"not {', '.join(args.timed)}")

    Path(args.output).write_text("\n".join(kept) + "\n")
    print(f"{args.output}: " + ", ".join(f"{count} {kind} left out" for kind, count in dropped.items()))


if __name__ == "__main__":
    main()
