#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import shutil
import subprocess
import sys
from pathlib import Path

from prove_mutant import free_products

ROOT = Path(__file__).resolve().parent.parent
PROOFS = ROOT / "tests" / "mutants"

# Faults of release 1.1's pattern logic. The seen proofs add a shadow to stream_out, the wake proofs to
# register_port. seen_stuck and wake_missing are not equivalent, and their proofs must fail.
FAULTS = {
    "seen_no_reset": ("seen", "seen_no_reset_shadow.svh"),
    "seen_stuck": ("seen", "seen_stuck_shadow.svh"),
    "wake_every_write": ("wake", "wake_every_write_shadow.svh"),
    "wake_or": ("wake", "wake_or_shadow.svh"),
    "wake_no_reset": ("wake", "wake_no_reset_shadow.svh"),
    "wake_missing": ("wake", "wake_missing_shadow.svh"),
}
INDUCTION_DEPTH = 3
TAPS = 4
ENGINE = {"seen": "smtbmc yices", "wake": "smtbmc z3"}

# cmac registers that the wake proof compares only where they are read (cmac_views.svh)
RELAXED = ["u_cmac0.coef_i", "u_cmac0.coef_q", "u_cmac0.s1_first", "u_cmac0.s2_first", "u_cmac0.s3_first"]

# Nets cut into inputs that both copies share. Each one is a function of registers that the proof
# compares, so the copies can differ in it only where they already differ in a register.
SHARED_NETS = ["tree_result", "centre_result", "total_re", "total_im"]

CHANNEL_FILES = ["clock_gate.sv", "sram_256x32.sv", "halfband_decimator.sv", "downconverter.sv",
                 "wl_equalizer.sv", "stream_out.sv", "dfe_channel.sv", "sync_2ff.sv"]

# Every line that names a faulty signal, in the patched RTL. The proofs compare what these readers see, so a new
# reader has to be taken into a proof before it passes.
READERS = {
    "seen": [("stream_out.sv", "pattern_seen", [r"logic\s+pattern_seen;", r"pattern_seen <= (1'b0|pattern);",
                                                r".*\btook &&? pattern_seen\b.*"])],
    "wake": [("register_port.sv", "pattern_write", [r"output logic \[1:0\]\s+pattern_write,",
                                                    r"pattern_write <= .*;"]),
             ("madang_dfe.sv", "pattern_write", [r"logic \[1:0\]\s+pattern_write;",
                                                 r"\.pattern_write\(pattern_write\),",
                                                 r"assign ch_access\[([01])\] = .* \| pattern_write\[\1\];"])],
}

# The wake proof's gate restates these lines.
GATE_LINES = [
    ("clock_reset_control.sv", "assign ch_enable[{ch}] = rx_window | cal_pulse | ch_busy[{ch}] | ch_access[{ch}];"),
    ("madang_dfe.sv", "assign ch_access[{ch}] = bank_reg_req[{ch}] | bank_lms_req[{ch}] | pattern_write[{ch}];"),
    ("madang_dfe.sv", f"parameter int TAPS = {TAPS}"),
    ("register_port.sv", "pattern_write <= {2{control_write}} & (access_wdata[13:12] ^ pattern);"),
]


def no_answer(text):
    print(text)
    sys.exit(2)


def with_include(text, name, where):
    if text.count("\nendmodule") != 1:
        no_answer(f"{where}: expected one endmodule")
    return text.replace("\nendmodule", f'\n`include "{name}"\nendmodule')


def check_readers(source, kind):
    for name, signal_name, allowed in READERS[kind]:
        for line in (source / "rtl" / name).read_text().splitlines():
            if re.search(rf"\b{signal_name}\b", line) and not any(re.fullmatch(form, line.strip())
                                                                    for form in allowed):
                no_answer(f"{name} reads {signal_name} where the proof does not look: {line.strip()}")


def patched_copy(work):
    patches = sorted(str(patch) for patch in (ROOT / "eco").glob("*.patch"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_source.py"), "--out", str(work / "source"),
                             "--design", str(work / "design.json"), *patches], capture_output=True, text=True)
    if result.returncode != 0:
        no_answer(f"the patched copy failed:\n{result.stderr}")
    return work / "source"


def sby_text(mode, depth, engine, script, files, multiclock=False):
    options = ["[options]", f"mode {mode}", f"depth {depth}"] + (["multiclock on"] if multiclock else [])
    return "\n".join([*options, "", "[engines]", engine, "", "[script]", *script, "", "[files]", *files, ""])


def connected(top_text, instance):
    body = top_text.split(f"{instance} (")[1].split(");")[0]
    return re.findall(r"\.(\w+)\(", body)


# SEEN PROOF

def seen_job(source, work, shadow, mode, depth):
    stream = with_include((source / "rtl" / "stream_out.sv").read_text(), shadow, "stream_out.sv")
    (work / "stream_out.sv").write_text(stream)
    shutil.copy(PROOFS / shadow, work / shadow)
    top = (PROOFS / "pattern_seen_proof.sv").read_text()
    (work / "pattern_seen_proof.sv").write_text(top)
    wires = [port for port in connected(top, "stream_out u_stream") if port not in ("clk", "rst_n")]
    script = [
        "read_slang --top stream_out --ignore-assertions -D SYNTHESIS --no-implicit-memories stream_out.sv",
        "proc",
        "flatten",
        "expose " + " ".join(f"w:{wire}" for wire in wires),
        "read_verilog -formal pattern_seen_proof.sv",
        "prep -top pattern_seen_proof",
        "flatten",
        "setundef -undriven -anyseq",
    ]
    return sby_text(mode, depth, ENGINE["seen"], script, ["stream_out.sv", shadow, "pattern_seen_proof.sv"])


# WAKE PROOF

def receiver_job(source, work):
    for name in ("sync_2ff.sv", "adc_receiver.sv"):
        shutil.copy(source / "rtl" / name, work / name)
    shutil.copy(PROOFS / "receiver_proof.sv", work / "receiver_proof.sv")
    script = [
        "read_slang --top adc_receiver --ignore-assertions --no-implicit-memories sync_2ff.sv adc_receiver.sv",
        "read_verilog -formal receiver_proof.sv",
        "prep -top receiver_proof",
        "flatten",
        "setundef -undriven -anyseq",
    ]
    return sby_text("prove", INDUCTION_DEPTH, "smtbmc yices", script,
                    ["sync_2ff.sv", "adc_receiver.sv", "receiver_proof.sv"], multiclock=True)


def elaborate(files):
    return [
        f"read_slang --top wake_channel --top register_port -G TAPS={TAPS} --ignore-assertions -D SYNTHESIS "
        "--no-implicit-memories " + " ".join(files),
        "proc",
        "setattr -mod -unset top",
        "flatten",
    ]


def ungate():
    return ["opt_clean", "formalff -declockgate", "opt_clean"]


def wake_script(files, named, unmasked):
    """Yosys commands up to the two copies, split where the register check reads the design."""
    relaxed = [] if unmasked else RELAXED
    keep = [f"w:{name.replace('__', '.')}" for name in named if not name.endswith("_free")]
    before = elaborate(files) + [
        "cd wake_channel",
        "expose -input w:*_free",
        "expose w:*.view_* " + " ".join(keep),
        "cd register_port",
        "expose -input w:*_free",
        "expose w:shadow_pattern_write",
        "cd",
    ] + ungate() + [
        "cd wake_channel",
        "expose -dff w:* " + " ".join(f"w:*.{name} %d" for name in relaxed),
        "expose -input " + " ".join(f"w:*.{net}" for net in SHARED_NETS),
        "opt_clean",
        "cd",
    ]
    after = ["cd wake_channel"] + [f"rename {name.replace('__', '.')} {name}" for name in named] + [
        "cd",
        "copy wake_channel wake_channel_mutant",
        "cd wake_channel_mutant",
        "rename wake wake_swap",
        "rename shadow_wake wake",
        "rename wake_swap shadow_wake",
        "cd",
        "miter -equiv -flatten -make_outputs -make_outcmp wake_channel wake_channel_mutant wake_pair",
    ]
    return before, after


def yosys_json(work, commands, name):
    (work / f"{name}.ys").write_text("\n".join(commands + [f"write_json {name}.json"]) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work, capture_output=True,
                            text=True)
    if result.returncode != 0:
        no_answer(f"the register check could not read the design ({work / (name + '.log')})")
    return json.loads((work / f"{name}.json").read_text())["modules"]["wake_channel"]


def register_bits(module):
    """Public (name, bit) aliases of every register output bit."""
    names = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for offset, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append((name, offset))
    return [names.get(bit, []) for cell in module["cells"].values() if "ff" in cell["type"]
            for bit in cell["connections"]["Q"]]


def check_registers(work, source, files, named, unmasked):
    """Every register of the unchanged channel must be compared in the proof, or be a relaxed one with its view,
    and every register of the proof must take clk_core, the gate having become its enable."""
    reference = work / "reference"
    reference.mkdir()
    for name in CHANNEL_FILES + ["cmac.sv", "register_port.sv"]:
        shutil.copy(source / "rtl" / name, reference / name)
    for name in ("wake_boxes.sv", "wake_channel.sv", "sky130_fd_sc_hd__sdlclkp_4.v"):
        shutil.copy(work / name, reference / name)
    plain = yosys_json(reference, elaborate(files) + ungate(), "reference")
    proof = yosys_json(work, wake_script(files, named, unmasked)[0], "registers")

    clock = proof["ports"]["clk_core"]["bits"]
    for cell in proof["cells"].values():
        if cell["type"].startswith("$dlatch") or ("ff" in cell["type"] and cell["connections"]["CLK"] != clock):
            no_answer("a register of the channel still takes the gated clock, so the gate was not made an enable")

    compared = set()
    for name, port in proof["ports"].items():
        if port["direction"] == "output":
            compared.update((name, offset) for offset in range(len(port["bits"])))
    missing = set()
    bits = register_bits(plain)
    for aliases in bits:
        if not aliases:
            no_answer("the register check found a register without a name")
        if any(alias in compared for alias in aliases):
            continue
        name = aliases[0][0]
        scope, leaf = name.rsplit(".", 1)
        relaxed = any(name.endswith("." + pattern) for pattern in RELAXED)
        if not unmasked and relaxed and f"{scope}.view_{leaf}" in proof["ports"]:
            continue
        missing.add(name)
    if missing:
        no_answer("registers of the channel that the proof does not compare: " + ", ".join(sorted(missing)))
    return len(bits)


def wake_job(source, work, shadow, channel, mode, depth, unmasked):
    for name, line in GATE_LINES:
        for ch in ("0", "1"):
            if line.replace("{ch}", ch) not in (source / "rtl" / name).read_text():
                no_answer(f"{name} no longer has the line the proof restates: {line.replace('{ch}', ch)}")

    for name in CHANNEL_FILES:
        shutil.copy(source / "rtl" / name, work / name)
    shutil.copy(source / "tb" / "models" / "sky130_fd_sc_hd__sdlclkp_4.v", work)
    cmac = free_products((source / "rtl" / "cmac.sv").read_text())
    (work / "cmac.sv").write_text(with_include(cmac, "cmac_views.svh", "cmac.sv"))
    port = with_include((source / "rtl" / "register_port.sv").read_text(), shadow, "register_port.sv")
    (work / "register_port.sv").write_text(port)
    for name in (shadow, "cmac_views.svh", "wake_boxes.sv", "wake_channel.sv", "wake_proof.sv"):
        shutil.copy(PROOFS / name, work / name)

    top = (work / "wake_proof.sv").read_text()
    named = sorted({name for name in re.findall(r"\.(?:in|gold)_(\w+)\(", top.split("wake_pair u_pair (")[1])
                    if "__" in name})
    files = ["wake_boxes.sv", "sky130_fd_sc_hd__sdlclkp_4.v", "clock_gate.sv", "sram_256x32.sv", "cmac.sv",
             "halfband_decimator.sv", "downconverter.sv", "wl_equalizer.sv", "stream_out.sv", "dfe_channel.sv",
             "sync_2ff.sv", "register_port.sv", "wake_channel.sv"]
    registers = check_registers(work, source, files, named, unmasked)

    before, after = wake_script(files, named, unmasked)
    script = before + after + [
        "read_verilog -formal wake_proof.sv",
        f"chparam -set CHANNEL {channel} wake_proof",
        "prep -top wake_proof",
        "flatten",
        "setundef -undriven -anyseq",
    ]
    return registers, sby_text(mode, depth, ENGINE["wake"], script,
                               files + [shadow, "cmac_views.svh", "wake_proof.sv"])


# RUN

def run_sby(work, text, timeout):
    (work / "proof.sby").write_text(text)
    command = ["taskset", "-c", "0-3", "sby", "-f", "proof.sby"]
    # sby runs in a session of its own, so that a time-out also ends its solvers.
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, ""
    (work / "sby.log").write_text(output)
    return process.returncode, output


def failure(work, output):
    """Step and source line of the first failing assertion."""
    found = re.search(r"failed assertion \S+ at (\S+?):(\d+)\.", output)
    where = f"{found.group(1)}:{found.group(2)}" if found else "an assertion"
    steps = []
    for log in (work / "proof" / "engine_0").glob("logfile*.txt"):
        steps += re.findall(r"Checking assertions in step (\d+)", log.read_text())
    return where, max(int(step) for step in steps) if steps else None


def verdict(what, work, code, output, timeout, bmc):
    if code is None:
        no_answer(f"{what}: UNDECIDED, no answer within {timeout} s ({work})")
    summary = [line for line in output.splitlines() if "summary:" in line or "DONE" in line]
    print("\n".join(summary[-4:]))
    if "FAIL for basecase" in output or (bmc and "returned FAIL" in output):
        where, step = failure(work, output)
        print(f"{what}: counterexample from reset in step {step}, {where} fails ({work})")
        sys.exit(1)
    if "FAIL for induction" in output:
        where, _ = failure(work, output)
        print(f"{what}: NOT PROVED, the induction step fails at {where} ({work})")
        sys.exit(1)
    if bmc and code == 0 and "returned PASS" in output:
        return f"no counterexample within {bmc} steps"
    if not bmc and code == 0 and "successful proof by k-induction" in output:
        return f"EQUIVALENT, proved by {INDUCTION_DEPTH}-induction from reset"
    no_answer(f"{what}: UNDECIDED, sby exit {code} ({work})")


def main():
    parser = argparse.ArgumentParser(description="Prove a fault of the pattern logic equivalent at the ports.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--channel", type=int, choices=(0, 1), default=0, help="channel of a wake fault")
    parser.add_argument("--bmc", type=int, metavar="DEPTH",
                        help="search for a counterexample from reset to this depth instead of proving")
    parser.add_argument("--unmasked", action="store_true",
                        help="compare the relaxed cmac registers at every edge (a wake proof must then fail)")
    parser.add_argument("--source", help="a patched copy of the sources (default: a new one in the work folder)")
    parser.add_argument("--work", help="folder for the run (default build/mutants/pattern_FAULT)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each solver run")
    args = parser.parse_args()

    kind, shadow = FAULTS[args.fault]
    name = f"pattern_{args.fault}" + (f"_ch{args.channel}" if kind == "wake" else "")
    name += ("_unmasked" if args.unmasked else "") + ("_bmc" if args.bmc else "")
    work = Path(args.work) if args.work else ROOT / "build" / "mutants" / name
    work = work if work.is_absolute() else ROOT / work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    source = Path(args.source).resolve() if args.source else patched_copy(work)
    if not (source / "rtl" / "stream_out.sv").read_text().count("pattern_seen"):
        no_answer(f"{source} holds no pattern logic; give a copy with release 1.1's patches")

    check_readers(source, kind)

    mode, depth = ("bmc", args.bmc) if args.bmc else ("prove", INDUCTION_DEPTH)
    what = f"fault {args.fault}" + (f" on channel {args.channel}" if kind == "wake" else "")
    if kind == "seen":
        proof = work / "proof_seen"
        proof.mkdir()
        code, output = run_sby(proof, seen_job(source, proof, shadow, mode, depth), args.timeout)
        result = verdict(what, proof, code, output, args.timeout, args.bmc)
    else:
        lemma = work / "receiver"
        lemma.mkdir()
        code, output = run_sby(lemma, receiver_job(source, lemma), args.timeout)
        verdict("receiver lemma", lemma, code, output, args.timeout, None)
        proof = work / "proof_wake"
        proof.mkdir()
        registers, text = wake_job(source, proof, shadow, args.channel, mode, depth, args.unmasked)
        print(f"{registers} register bits of the channel checked, each compared at every edge or where it is read")
        code, output = run_sby(proof, text, args.timeout)
        result = verdict(what, proof, code, output, args.timeout, args.bmc)
    print(f"{what}: {result} ({work})")


if __name__ == "__main__":
    # A crash must not read as a counterexample.
    try:
        main()
    except Exception as error:
        no_answer(f"no answer, the run stopped: {error!r}")
