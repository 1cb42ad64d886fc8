#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

# One BLAS thread, so that every run repeats exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_cell_ratio as cells  # noqa: E402

LAYERS = {"met1": 0.14, "met2": 0.14, "met3": 0.30, "met4": 0.30}  # minimum width and spacing, um
RULES = ("1W1S", "1W isolated", "2W2S", "2W2S width-scaled R")
DRIVERS = ("clkbuf_16", "clkbuf_8", "buf_16", "clkinv_16")
LENGTHS = np.arange(0.0, 3000.1, 50.0)
SLEW_LIMIT = 0.150  # ns at a clock pin, typical corner
PATH_WINDOW = (1.3, 1.7)  # ns at ss for the trunk to a gate
PROBE_LENGTH = 1000.0  # um
SEGMENTS = 24


# EXTRACTION PROBE
# One straight wire per layer and rule, alone or between two neighbours, read
# back from the extractor with each corner's rules.
def probe_def(path):
    nets = []
    row = 0
    for layer, width in LAYERS.items():
        for scale in (1, 2):
            for neighbours in (False, True):
                y = 20.0 + 20.0 * row
                row += 1
                name = f"{layer}_w{scale}_{'dense' if neighbours else 'iso'}"
                nets.append((name, layer, scale, y))
                if neighbours:
                    pitch = 2 * scale * width
                    nets += [(f"{name}_n{side}", layer, scale, y + offset) for side, offset in ((0, -pitch), (1, pitch))]

    def dbu(value):
        return int(round(value * 1000))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rc_probe ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(PROBE_LENGTH + 40)} {dbu(40 + 20 * row)} ) ;",
             "NONDEFAULTRULES 1 ;", "- DOUBLE", "  + LAYER li1 WIDTH 170 SPACING 170"]
    lines += [f"  + LAYER {layer} WIDTH {dbu(2 * width)} SPACING {dbu(2 * width)}" for layer, width in LAYERS.items()]
    lines += ["  + LAYER met5 WIDTH 1600 SPACING 1600 ;", "END NONDEFAULTRULES", f"PINS {2 * len(nets)} ;"]
    for name, layer, scale, y in nets:
        half = dbu(LAYERS[layer] / 2)
        for end, x in (("a", 20.0), ("b", 20.0 + PROBE_LENGTH)):
            lines.append(f"- {name}_{end} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER {layer} "
                         f"( {-half} {-half} ) ( {half} {half} ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, layer, scale, y in nets:
        rule = " + NONDEFAULTRULE DOUBLE" if scale == 2 else ""
        lines.append(f"- {name} ( PIN {name}_a ) ( PIN {name}_b ) + USE SIGNAL{rule}")
        lines.append(f"  + ROUTED {layer} ( {dbu(20.0)} {dbu(y)} ) ( {dbu(20.0 + PROBE_LENGTH)} * ) ;")
    lines += ["END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def extract(work, tech_lef, rules_dir):
    work.mkdir(parents=True, exist_ok=True)
    probe_def(work / "rc_probe.def")
    values = {}
    for corner in ("max", "min", "nom"):
        spef = work / f"rc_probe_{corner}.spef"
        script = work / f"rc_probe_{corner}.tcl"
        script.write_text(f"read_lef {tech_lef}\nread_def {work / 'rc_probe.def'}\n"
                          "define_process_corner -ext_model_index 0 X\n"
                          f"extract_parasitics -ext_model_file {rules_dir}/rules.openrcx.sky130A.{corner}.calibre\n"
                          f"write_spef {spef}\n")
        command = [os.environ.get("OPENROAD", "openroad"), "-threads", "1", "-exit", "-no_init", "-no_splash", str(script)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not spef.exists():
            raise RuntimeError(f"extraction at {corner} ended with exit {result.returncode}: "
                               + (result.stdout + result.stderr)[-2000:])
        text = spef.read_text()
        names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
        for match in re.finditer(r"\*D_NET \*(\d+) (\S+)\n(.*?)\*END", text, re.S):
            name = names[match.group(1)]
            if re.search(r"_n\d$", name):
                continue
            resistance = sum(float(value) for value in
                             re.findall(r"^\d+ \S+ \S+ (\S+)\s*$", match.group(3).split("*RES")[1], re.M))
            values[(name, corner)] = (resistance / PROBE_LENGTH, float(match.group(2)) * 1000 / PROBE_LENGTH)
    expected = 4 * len(LAYERS) * 3
    if len(values) != expected:
        raise RuntimeError(f"extraction gave {len(values)} wires, {expected} expected")
    return values


def rule_rc(values):
    """Ohm/um and fF/um for each layer, rule and corner."""
    table = {}
    for layer in LAYERS:
        for corner in ("max", "min", "nom"):
            table[(layer, "1W1S", corner)] = values[(f"{layer}_w1_dense", corner)]
            table[(layer, "1W isolated", corner)] = values[(f"{layer}_w1_iso", corner)]
            table[(layer, "2W2S", corner)] = values[(f"{layer}_w2_dense", corner)]
            resistance, capacitance = values[(f"{layer}_w2_dense", corner)]
            table[(layer, "2W2S width-scaled R", corner)] = (resistance / 2, capacitance)
    return table


def set_rc_values(path):
    found = {}
    for layer, capacitance, resistance in re.findall(
            r"set_layer_rc -layer (\w+) -capacitance (\S+) -resistance (\S+)", Path(path).read_text()):
        found[layer] = (float(resistance) * 1000, float(capacitance) * 1000)
    return found


# DISTRIBUTED WIRE
class Wire:
    """Uniform RC line in SEGMENTS sections, driven at the near end by an ideal
    voltage, with a load capacitance at the far end."""

    def __init__(self, resistance, capacitance, load):
        self.elmore = resistance * (capacitance / 2 + load)
        if resistance <= 0 or capacitance <= 0:
            self.rates = None
            return
        segment_r = resistance / SEGMENTS
        caps = np.full(SEGMENTS, capacitance / SEGMENTS)
        caps[-1] = capacitance / SEGMENTS / 2 + load
        conductance = np.zeros((SEGMENTS, SEGMENTS))
        for node in range(SEGMENTS):
            conductance[node, node] += 1 / segment_r
            if node + 1 < SEGMENTS:
                conductance[node, node] += 1 / segment_r
                conductance[node, node + 1] -= 1 / segment_r
                conductance[node + 1, node] -= 1 / segment_r
        scale = 1 / np.sqrt(caps)
        rates, vectors = np.linalg.eigh(conductance * scale[:, None] * scale[None, :])
        self.rates = rates
        self.weights = (scale[-1] * vectors[-1, :]) * (vectors.T @ (np.sqrt(caps)))

    def ramp(self, slew):
        """Far-end delay after the near end's 50% point, and far-end 20-80% slew,
        for a near-end ramp with that 20-80% slew."""
        if self.rates is None:
            return 0.0, slew
        span = slew / 0.6
        slowest = 1 / self.rates.min()
        times = np.linspace(0.0, span + 12 * slowest, 800)

        def integral(t):
            t = np.maximum(t, 0.0)
            return t - ((self.weights / self.rates)[None, :] * (1 - np.exp(-np.outer(t, self.rates)))).sum(axis=1)

        voltage = (integral(times) - integral(times - span)) / span if span > 0 else None
        crossings = [np.interp(level, voltage, times) for level in (0.2, 0.5, 0.8)]
        return crossings[1] - span / 2, crossings[2] - crossings[0]


def wire_stage(libraries, driver, layer, rule, length, rc, start):
    """A stage of the driver, the wire and the next driver's input inside a
    chain of equal stages, at each corner."""
    result = {}
    for corner in ("ss", "ff", "tt"):
        cell = libraries[corner][driver]
        resistance, capacitance = rc[(layer, rule, cells.RC_OF[corner])]
        wire = Wire(resistance * length / 1000.0, capacitance * length / 1000.0, cell.capacitance)
        total = capacitance * length / 1000.0 + cell.capacitance
        rising, falling = start.get(corner, (0.1, 0.1))
        for _ in range(40):
            timing = cells.stage(cell, rising, falling, total)
            far = {edge: wire.ramp(timing[edge][1]) for edge in ("rise", "fall")}
            new_rising, new_falling = far["rise"][1], far["fall"][1]
            settled = abs(new_rising - rising) < 1e-5 and abs(new_falling - falling) < 1e-5
            rising, falling = new_rising, new_falling
            if settled:
                break
        result[corner] = {
            "driver_ns": (timing["rise"][0] + timing["fall"][0]) / 2,
            "wire_ns": (far["rise"][0] + far["fall"][0]) / 2,
            "elmore_ns": wire.elmore,
            "near_slew_ns": max(timing["rise"][1], timing["fall"][1]),
            "far_slew_ns": max(rising, falling),
        }
        start[corner] = (rising, falling)
        result[corner]["stage_ns"] = result[corner]["driver_ns"] + result[corner]["wire_ns"]
    return result


# STA CROSS-CHECK
# A chain of drivers joined by wires in a SPEF, timed by the STA engine with
# its own effective-capacitance and reduced-order wire models.
STA_SESSION = """read_lef {tech_lef}
read_lef {cell_lef}
read_liberty {liberty}
read_verilog {netlist}
link_design wire_chain
read_spef {spef}
create_clock -name clock -period 10 [get_ports clock_in]
set_input_transition {slew} [get_ports clock_in]
set_propagated_clock [all_clocks]
with_output_to_variable unused {{ report_checks -unconstrained }}
foreach stage {{1 2 3 4 5}} {{
  set pin [get_pins stage_$stage/{input_pin}]
  puts "STAGE $stage [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
[get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}}
"""


def sta_check(work, libraries, args, driver, layer, rule, length, rc, stages=6):
    work.mkdir(parents=True, exist_ok=True)
    cell = libraries["ss"][driver]
    master = cells.PREFIX + driver
    netlist = ["module wire_chain (clock_in);", "  input clock_in;"]
    netlist += [f"  wire net_{index};" for index in range(stages)]
    netlist.append(f"  {master} stage_0 (.{cell.input_pin}(clock_in), .{cell.output_pin}(net_0));")
    for index in range(1, stages):
        netlist.append(f"  {master} stage_{index} (.{cell.input_pin}(net_{index - 1}), .{cell.output_pin}(net_{index}));")
    netlist.append("endmodule")
    (work / "wire_chain.v").write_text("\n".join(netlist) + "\n")
    found = {}
    for corner in ("ss", "ff", "tt"):
        resistance, capacitance = rc[(layer, rule, cells.RC_OF[corner])]
        segment_r = resistance * length / SEGMENTS
        segment_c = capacitance * length / 1000.0 / SEGMENTS
        lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "wire_chain"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
                 '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
                 "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for index in range(stages - 1):
            net = f"net_{index}"
            near = f"stage_{index}:{cell.output_pin}"
            far = f"stage_{index + 1}:{cell.input_pin}"
            nodes = [near] + [f"{net}:{node}" for node in range(1, SEGMENTS)] + [far]
            lines += [f"*D_NET {net} {segment_c * SEGMENTS:.6g}", "*CONN", f"*I {near} O", f"*I {far} I", "*CAP"]
            for node, name in enumerate(nodes):
                share = segment_c / 2 if node in (0, SEGMENTS) else segment_c
                lines.append(f"{node + 1} {name} {share:.6g}")
            lines.append("*RES")
            for node in range(SEGMENTS):
                lines.append(f"{node + 1} {nodes[node]} {nodes[node + 1]} {segment_r:.6g}")
            lines += ["*END", ""]
        spef = work / f"wire_chain_{corner}.spef"
        spef.write_text("\n".join(lines) + "\n")
        script = work / f"wire_chain_{corner}.tcl"
        script.write_text(STA_SESSION.format(
            tech_lef=args.tech_lef, cell_lef=args.cell_lef, liberty=Path(args.liberty_dir) / f"{cells.PREFIX}{cells.CORNERS[corner]}.lib", netlist=work / "wire_chain.v",
            spef=spef, slew=0.1, input_pin=cell.input_pin))
        command = [os.environ.get("OPENROAD", "openroad"), "-threads", "1", "-exit", "-no_init", "-no_splash", str(script)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        records = [line.split() for line in result.stdout.splitlines() if line.startswith("STAGE ")]
        if result.returncode != 0 or len(records) != 5:
            raise RuntimeError(f"STA at {corner} ended with exit {result.returncode} and {len(records)} stages: "
                               + (result.stdout + result.stderr)[-2000:])
        arrivals = {int(record[1]): [float(value) for value in record[2:]] for record in records}
        # stages 4 to 5, where the input slew has settled
        found[corner] = {"stage_ns": (arrivals[5][0] + arrivals[5][1] - arrivals[4][0] - arrivals[4][1]) / 2,
                         "far_slew_ns": max(arrivals[5][2], arrivals[5][3])}
    return found


# SUMMARY
def limit_length(rows, corner):
    inside = [row["wire_um"] for row in rows if row[f"{corner}_far_slew_ns"] <= SLEW_LIMIT]
    return max(inside) if inside else 0.0


def path_of(row):
    """Stage counts that put the path within PATH_WINDOW at ss, and the longest of them."""
    low = int(np.ceil(PATH_WINDOW[0] / row["ss_stage_ns"]))
    high = int(np.floor(PATH_WINDOW[1] / row["ss_stage_ns"]))
    return low, high


def main():
    parser = argparse.ArgumentParser(description="ff/ss ratio of driver-and-wire clock stages")
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--rules-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/openlane"))
    parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    parser.add_argument("--cell-lef",
                        default=os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--setrc", default=os.path.expandvars("$FLOW_HOME/platforms/sky130hd/setRC.tcl"))
    parser.add_argument("--work", required=True, help="folder for the extraction and STA runs")
    parser.add_argument("--rc-table", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    command = (f"python3 scripts/clock_wire_ratio.py --work {args.work} --rc-table " + args.rc_table
               + f" --table {args.table} --summary {args.summary}")
    try:
        libraries = cells.read_corners(args.liberty_dir)
        values = extract(Path(args.work), args.tech_lef, args.rules_dir)
        flow_rc = set_rc_values(args.setrc)
    except (OSError, RuntimeError, cells.LibertyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        sys.exit(2)
    rc = rule_rc(values)

    # RC TABLE
    with open(args.rc_table, "w", newline="") as handle:
        handle.write(f"# generated by {command}\n")
        writer = csv.writer(handle)
        writer.writerow(["layer", "rule", "source", "r_ohm_per_um", "c_ff_per_um", "rc_ratio_min_max"])
        for layer in LAYERS:
            for rule in RULES:
                product = {corner: rc[(layer, rule, corner)][0] * rc[(layer, rule, corner)][1] for corner in ("max", "min")}
                for corner in ("max", "min", "nom"):
                    resistance, capacitance = rc[(layer, rule, corner)]
                    writer.writerow([layer, rule, f"rcx {corner}", f"{resistance:.4f}", f"{capacitance:.4f}",
                                     f"{product['min'] / product['max']:.3f}" if corner == "max" else ""])
            resistance, capacitance = flow_rc[layer]
            writer.writerow([layer, "estimate", "setRC.tcl", f"{resistance:.4f}", f"{capacitance:.4f}", ""])

    # STAGE TABLE
    rows = []
    for driver in DRIVERS:
        for layer in LAYERS:
            for rule in RULES:
                start = {}
                for length in LENGTHS:
                    timing = wire_stage(libraries, driver, layer, rule, length, rc, start)
                    row = {"driver": driver, "layer": layer, "rule": rule, "wire_um": float(length)}
                    for corner in ("ss", "ff", "tt"):
                        for key, value in timing[corner].items():
                            row[f"{corner}_{key}"] = value
                    row["ratio_ff_ss"] = timing["ff"]["stage_ns"] / timing["ss"]["stage_ns"]
                    row["wire_ratio_ff_ss"] = (timing["ff"]["wire_ns"] / timing["ss"]["wire_ns"]
                                               if timing["ss"]["wire_ns"] > 0 else float("nan"))
                    rows.append(row)
    with open(args.table, "w", newline="") as handle:
        handle.write(f"# generated by {command}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

    # LIMITS AND BEST STAGES
    lines = [f"generated by {command}", "",
             "stage: driver, wire, next driver's input; a chain of equal stages, input slew settled at each corner",
             "ss_100C_1v60 with rcmax, ff_n40C_1v95 with rcmin, tt_025C_1v80 with nom",
             f"slew limit {SLEW_LIMIT * 1000:.0f} ps at the far end; wire in {SEGMENTS} sections, ramp-driven", "",
             f"{'driver':10s} {'layer':5s} {'rule':20s} {'L tt':>6s} {'L ss':>6s} {'ratio':>6s} {'at L':>6s}"
             f" {'ss/stage':>8s} {'ff/stage':>8s} {'wire ff/ss':>10s}  path at ss in {PATH_WINDOW[0]} to {PATH_WINDOW[1]} ns"]
    best = []
    for driver in DRIVERS:
        for layer in LAYERS:
            for rule in RULES:
                group = [row for row in rows if (row["driver"], row["layer"], row["rule"]) == (driver, layer, rule)]
                length_tt = limit_length(group, "tt")
                length_ss = limit_length(group, "ss")
                inside = [row for row in group if row["wire_um"] <= length_tt]
                top = max(inside, key=lambda row: row["ratio_ff_ss"])
                at_limit = next(row for row in group if row["wire_um"] == length_tt)
                low, high = path_of(at_limit)
                if high >= low:
                    path = (f"{high} stages: {high * at_limit['ss_stage_ns']:.3f} ns ss, "
                            f"{high * at_limit['ff_stage_ns']:.3f} ns ff, {high * length_tt / 1000:.2f} mm")
                else:
                    path = "no whole count fits"
                lines.append(f"{driver:10s} {layer:5s} {rule:20s} {length_tt:6.0f} {length_ss:6.0f} {top['ratio_ff_ss']:6.3f}"
                             f" {top['wire_um']:6.0f} {at_limit['ss_stage_ns']:8.3f} {at_limit['ff_stage_ns']:8.3f}"
                             f" {at_limit['wire_ratio_ff_ss']:10.3f}  {path}")
                best.append((top["ratio_ff_ss"], at_limit, length_tt, length_ss, top))
    best.sort(key=lambda item: -item[0])
    ratio, at_limit, length_tt, length_ss, top = best[0]
    low, high = path_of(at_limit)
    lines += ["", f"best ratio within the tt slew limit: {ratio:.3f}, {top['driver']} on {top['layer']} {top['rule']}"
              f" at {top['wire_um']:.0f} um (tt limit reached at {length_tt:.0f} um, ss at {length_ss:.0f} um)",
              f"at {length_tt:.0f} um: {at_limit['ss_stage_ns']:.3f} ns ss, {at_limit['ff_stage_ns']:.3f} ns ff a stage "
              f"(ratio {at_limit['ratio_ff_ss']:.3f}); {low} to {high} stages for {PATH_WINDOW[0]} to {PATH_WINDOW[1]} ns at ss; "
              f"{high} stages give {high * at_limit['ff_stage_ns']:.3f} ns at ff over {high * length_tt / 1000:.2f} mm of wire"]

    # MIX
    # Wire stages of the best layer and rule with clkinv_16 stages of no wire,
    # half the path each at ss.
    chain = cells.trunk(libraries, "clkinv_16", 0.0)
    mix_ss = PATH_WINDOW[1]
    wire_ratio = at_limit["ratio_ff_ss"]
    cell_ratio = chain["stage_ff_ns"] / chain["stage_ss_ns"]
    mix_ff = mix_ss / 2 * wire_ratio + mix_ss / 2 * cell_ratio
    lines.append(f"mix at {mix_ss} ns ss, half {top['driver']} wire stages ({wire_ratio:.3f}) and half clkinv_16 "
                 f"stages ({cell_ratio:.3f}): {mix_ff:.3f} ns at ff, ratio {mix_ff / mix_ss:.3f}")
    inverter_rows = [item for item in best if item[1]["driver"] == "clkinv_16"]
    lines.append(f"clkinv_16 as the wire driver, best within the slew limit: {inverter_rows[0][0]:.3f} "
                 f"on {inverter_rows[0][4]['layer']} {inverter_rows[0][4]['rule']} at {inverter_rows[0][4]['wire_um']:.0f} um")

    # STA CROSS-CHECK
    lines += ["", "STA cross-check (chain in a SPEF of the same sections, stage 4 to 5):",
              f"{'driver':10s} {'layer':5s} {'rule':20s} {'L':>6s} {'model ss/ff':>14s} {'STA ss/ff':>14s}"
              f" {'model ratio':>11s} {'STA ratio':>9s} {'model tt slew':>13s} {'STA tt slew':>11s}"]
    checks = [(top["driver"], top["layer"], top["rule"], length) for length in (length_tt, 700.0, 500.0)]
    checks += [
              ("clkbuf_16", "met3", "1W1S", 1000.0), ("clkbuf_16", "met1", "1W1S", 500.0)]
    for driver, layer, rule, length in checks:
        model = next(row for row in rows if (row["driver"], row["layer"], row["rule"], row["wire_um"]) ==
                     (driver, layer, rule, length))
        try:
            sta = sta_check(Path(args.work) / "sta", libraries, args, driver, layer, rule, length, rc)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  {error}")
            sys.exit(2)
        lines.append(f"{driver:10s} {layer:5s} {rule:20s} {length:6.0f} {model['ss_stage_ns']:6.3f}/{model['ff_stage_ns']:6.3f}"
                     f"  {sta['ss']['stage_ns']:6.3f}/{sta['ff']['stage_ns']:6.3f}"
                     f" {model['ratio_ff_ss']:11.3f} {sta['ff']['stage_ns'] / sta['ss']['stage_ns']:9.3f}"
                     f" {model['tt_far_slew_ns'] * 1000:10.0f} ps {sta['tt']['far_slew_ns'] * 1000:8.0f} ps")

    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
