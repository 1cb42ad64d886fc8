#!/usr/bin/env python3
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    cases = sorted(path.parent for path in Path(sys.argv[1]).glob("*/case.json"))
    failures = 0
    for case in cases:
        spec = json.loads((case / "case.json").read_text())
        command = [os.path.expandvars(word.replace("{case}", str(case))) for word in spec["command"]]
        result = subprocess.run([sys.executable, str(ROOT / command[0])] + command[1:],
                                capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        seen = result.returncode != 0 and spec["fails_with"] in output
        print(f"{'ok  ' if seen else 'FAIL'}  {case.name}: exit {result.returncode}, "
              + ("fails as expected" if seen else f"expected a failure with '{spec['fails_with']}'"))
        if not seen:
            print(output)
        failures += not seen
    if not cases:
        print(f"no cases in {sys.argv[1]}")
        failures = 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
