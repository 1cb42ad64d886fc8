#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOFS = ROOT / "tests" / "mutants"

# Each proof adds a shadow of the mutated logic to a copy of lms_engine.sv. Proof 101 also gives both
# multiply-accumulate units free products, which its top constrains to be equal for equal operands.
MUTANTS = {
    "101": {"shadow": "m101_shadow.svh", "top": "m101_proof.sv", "free_products": True},
    "110": {"shadow": "m110_shadow.svh", "top": "m110_proof.sv", "free_products": False},
}
INDUCTION_DEPTH = 12


def free_products(text):
    """cmac with every partial product taken from a free input of its own."""
    start = text.index("    always_ff @(posedge clk) begin\n        if (s1_valid) begin\n")
    end = text.index("        end\n    end\n", start) + len("        end\n    end\n")
    block = text[start:end]
    names = re.findall(r"(\w+) <= 24'\(", block)
    if len(names) != 8:
        raise SystemExit(f"cmac.sv: found {len(names)} partial products, expected 8")
    block = re.sub(r"(\w+) <= 24'\(.*\);", r"\1 <= \1_free;", block)
    inputs = "".join(f"    logic signed [23:0] {name}_free;\n" for name in names)
    return text[:start] + inputs + "\n" + block + text[end:]


def with_shadow(text, shadow):
    if text.count("\nendmodule") != 1:
        raise SystemExit("lms_engine.sv: expected one endmodule")
    return text.replace("\nendmodule", f'\n`include "{shadow}"\nendmodule')


def job(top_text, taps, mode, depth, engine, files):
    ports = re.findall(r"\.(\w+)\(", top_text.split("cal_estimator u_cal (")[1].split(");")[0])
    ports = [port for port in ports if port not in ("clk", "rst_n")]
    wires = [port.replace("__", ".") for port in ports]
    outputs = [wire for wire in wires if not wire.endswith("_free")]
    inputs = [wire for wire in wires if wire.endswith("_free")]
    script = [
        f"read_slang --top cal_estimator -G TAPS={taps} --ignore-assertions "
        "sram_box.sv sram_512x32.sv cmac.sv lms_engine.sv cal_estimator.sv",
        "hierarchy -top cal_estimator",
        "proc",
        "flatten",
        "expose " + " ".join(f"w:{wire}" for wire in outputs),
    ]
    if inputs:
        script.append("expose -input " + " ".join(f"w:{wire}" for wire in inputs))
    script.append("cd cal_estimator")
    script += [f"rename {wire} {port}" for wire, port in zip(wires, ports) if wire != port]
    script += [
        "cd",
        "read_verilog -formal -sv mutant_proof.sv",
        f"chparam -set TAPS {taps} mutant_proof",
        "prep -top mutant_proof",
        "flatten",
        "setundef -undriven -anyseq",
    ]
    return "\n".join([
        "[options]", f"mode {mode}", f"depth {depth}", "",
        "[engines]", engine, "",
        "[script]", *script, "",
        "[files]", *files, "",
    ])


def failed_assertion(work):
    """Source line of the assertion that the bounded check's failing output stands for."""
    log = (work / "proof" / "logfile.txt").read_text(errors="replace")
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", log)
    if not found:
        return None
    output, frame = int(found.group(1)), int(found.group(2))
    asserts = json.loads((work / "proof" / "model" / "design_aiger.ywa").read_text())["asserts"]
    name = asserts[output][-1] if output < len(asserts) else "?"
    line = re.search(r"_sv_(\d+)_", name)
    return frame, f"mutant_proof.sv:{line.group(1)}" if line else name


def main():
    parser = argparse.ArgumentParser(description="Prove a survivor of the mutant check equivalent to the RTL.")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--bmc", type=int, metavar="DEPTH",
                        help="search for a counterexample from reset to this depth instead of proving")
    parser.add_argument("--work", help="folder for the run (default build/mutants/MUTANT_tapsN)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before the run counts as undecided")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    name = f"{args.mutant}_taps{args.taps}" + ("_bmc" if args.bmc else "")
    work = Path(args.work) if args.work else ROOT / "build" / "mutants" / name
    work = work if work.is_absolute() else ROOT / work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # INPUTS
    cmac = (ROOT / "rtl" / "cmac.sv").read_text()
    (work / "cmac.sv").write_text(free_products(cmac) if mutant["free_products"] else cmac)
    (work / "lms_engine.sv").write_text(with_shadow((ROOT / "rtl" / "lms_engine.sv").read_text(), mutant["shadow"]))
    for rtl in ("sram_512x32.sv", "cal_estimator.sv"):
        shutil.copy(ROOT / "rtl" / rtl, work / rtl)
    shutil.copy(PROOFS / "sram_box.sv", work / "sram_box.sv")
    shutil.copy(PROOFS / mutant["shadow"], work / mutant["shadow"])
    top = (PROOFS / mutant["top"]).read_text()
    (work / "mutant_proof.sv").write_text(top)

    files = ["sram_box.sv", "sram_512x32.sv", "cmac.sv", "lms_engine.sv", "cal_estimator.sv", mutant["shadow"],
             "mutant_proof.sv"]
    if args.bmc:
        text = job(top, args.taps, "bmc", args.bmc, "abc bmc3", files)
    else:
        text = job(top, args.taps, "prove", INDUCTION_DEPTH, "smtbmc yices", files)
    (work / "proof.sby").write_text(text)

    # RUN
    command = ["taskset", "-c", "0-3", "sby", "-f", "proof.sby"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        print(f"mutant {args.mutant} with TAPS = {args.taps}: UNDECIDED, no answer within {args.timeout} s ({work})")
        sys.exit(2)
    (work / "sby.log").write_text(output)
    summary = [line for line in output.splitlines() if "summary:" in line or "DONE" in line]
    print("\n".join(summary[-4:]))

    # VERDICT
    what = f"mutant {args.mutant} with TAPS = {args.taps}"
    if args.bmc:
        if "returned FAIL" in output:
            found = failed_assertion(work)
            if found:
                print(f"{what}: counterexample from reset in frame {found[0]}, {found[1]} fails ({work})")
            else:
                print(f"{what}: counterexample from reset ({work})")
            sys.exit(1)
        if result.returncode == 0 and "returned PASS" in output:
            print(f"{what}: no counterexample within {args.bmc} cycles ({work})")
            sys.exit(0)
    else:
        if result.returncode == 0 and "successful proof by k-induction" in output:
            print(f"{what}: EQUIVALENT, proved by {INDUCTION_DEPTH}-induction from reset ({work})")
            sys.exit(0)
        if "FAIL for basecase" in output:
            print(f"{what}: counterexample from reset ({work})")
            sys.exit(1)
        if "FAIL for induction" in output:
            print(f"{what}: NOT PROVED, the induction step fails ({work})")
            sys.exit(1)
    print(f"{what}: UNDECIDED, sby exit {result.returncode} ({work})")
    sys.exit(2)


if __name__ == "__main__":
    main()
