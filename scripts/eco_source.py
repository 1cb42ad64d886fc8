#!/usr/bin/env python3
import argparse
import os
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests", "scripts", "tools", "design.json"]


def prefixed(design, prefix):
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench.get(key, [])]
    design["model"] = prefix + design["model"]
    return design


def main():
    parser = argparse.ArgumentParser(description="Copy the function sources and apply the ECO's patches to the copy.")
    parser.add_argument("--out", required=True, help="the copy's folder, under the project's root")
    parser.add_argument("--design", required=True, help="design.json for sign-off, with paths from the project's root")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # PATCHES
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-i",
                                 str(Path(patch).resolve())], cwd=out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply to the copy")

    # DESIGN FOR SIGN-OFF
    prefix = str(out.relative_to(ROOT)) + "/"
    design = prefixed(json.loads((out / "design.json").read_text()), prefix)
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
