#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

HEADER = "# Written by scripts/eco_frozen.py from the ECO's record (make eco-frozen); do not edit.\n"


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's [frozen] table from the record of its patch.")
    parser.add_argument("--record", required=True, help="record.json of scripts/eco_patch.py")
    parser.add_argument("--start", required=True, help="the release's routed DEF, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = json.loads(Path(args.record).read_text())
    removed = sorted(record["cells_removed"])
    added_flops = sorted({register["name"].split("[")[0].split("$")[0] + "*" for register in record["registers_added"]})
    names = ["eco1_clock_leaf_*", "spare_*"] + added_flops + removed
    lines = [HEADER, "[frozen]", f'start = "{args.start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             "except = ["]
    lines += [f'    "{name}",' for name in names]
    lines += ["]",
              f'reason = "the {len(removed)} gates of the changed registers\' old fan-in cones are swept; the '
              f'{len(record["registers_added"])} new flops, two leaf buffer copies that clock the stream\'s new flops, '
              'and the spare flops and clock gates join the clock tree"']
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
