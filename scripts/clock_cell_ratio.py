#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

# One BLAS thread, so that every run repeats exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95", "tt": "tt_025C_1v80"}
RC_OF = {"ss": "max", "ff": "min", "tt": "nom"}

# Extracted met3 at the default rule with neighbours at minimum spacing, from
# scripts/clock_wire_ratio.py (runs/gate_window/wire_rc.csv), in pF/um
MET3_CAP = {"max": 0.2417e-3, "min": 0.2025e-3, "nom": 0.2397e-3}

SLEWS_TT = (0.05, 0.075, 0.10, 0.125, 0.15)  # ns at the input, typical corner
WIRE_LENGTHS = (0.0, 50.0, 100.0, 200.0, 400.0)  # um of met3 to the next stage
UPSTREAM = "clkbuf_16"
TRUNK_SS = 1.7  # ns at ss_100C_1v60


class LibertyError(Exception):
    pass


# LIBERTY READER
def group_bodies(text, kind):
    """Bodies of the groups of one kind at the outer level of text, with their name."""
    found = []
    position = 0
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind)
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index), text.find("}", index)
            if brace[1] < 0:
                raise LibertyError(f"unclosed {kind} group {match.group(1)}")
            if 0 <= brace[0] < brace[1]:
                depth += 1
                index = brace[0] + 1
            else:
                depth -= 1
                index = brace[1] + 1
        found.append((match.group(1), text[match.end():index - 1]))
        position = index


def own_level(body):
    """The body with every nested group taken out."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(body, name):
    match = re.search(r"(?:^|[;\s])%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, own_level(body))
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


class Table:
    def __init__(self, slews, loads, values):
        self.slews = np.array(slews)
        self.loads = np.array(loads)
        self.values = np.array(values).reshape(len(slews), len(loads))

    def __call__(self, slew, load):
        """Bilinear in both axes, extrapolated linearly past the edges as STA does."""
        i = int(np.clip(np.searchsorted(self.slews, slew) - 1, 0, len(self.slews) - 2))
        j = int(np.clip(np.searchsorted(self.loads, load) - 1, 0, len(self.loads) - 2))
        u = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        v = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        corner = self.values[i:i + 2, j:j + 2]
        return float((1 - u) * (1 - v) * corner[0, 0] + (1 - u) * v * corner[0, 1]
                     + u * (1 - v) * corner[1, 0] + u * v * corner[1, 1])


class Cell:
    """A single-input cell's one arc: delays and output slews by output edge."""

    def __init__(self, name, input_pin, output_pin, inverting, capacitance, tables, area):
        self.name = name
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.inverting = inverting
        self.capacitance = capacitance  # pF, rise and fall average
        self.tables = tables  # cell_rise, cell_fall, rise_transition, fall_transition
        self.area = area


def read_library(path):
    text = Path(path).read_text()
    templates = {}
    for name, body in group_bodies(text, "lu_table_template"):
        templates[name] = (attribute(body, "variable_1"), attribute(body, "variable_2"))
    cells = {}
    for name, body in group_bodies(text, "cell"):
        cell = single_input_cell(name, body, templates)
        if cell:
            cells[name[len(PREFIX):] if name.startswith(PREFIX) else name] = cell
    if not cells:
        raise LibertyError(f"{path}: no single-input cells")
    return cells


def single_input_cell(name, body, templates):
    pins = group_bodies(body, "pin")
    inputs = [(pin, pin_body) for pin, pin_body in pins if attribute(pin_body, "direction") == "input"]
    outputs = [(pin, pin_body) for pin, pin_body in pins if attribute(pin_body, "direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or attribute(outputs[0][1], "function") is None:
        return None
    input_pin, input_body = inputs[0]
    output_pin, output_body = outputs[0]
    arcs = [arc for _, arc in group_bodies(output_body, "timing") if attribute(arc, "related_pin") == input_pin]
    if len(arcs) != 1:
        return None
    arc = arcs[0]
    sense = attribute(arc, "timing_sense")
    if attribute(arc, "timing_type") not in (None, "combinational") or sense not in ("positive_unate", "negative_unate"):
        return None

    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        groups = group_bodies(arc, kind)
        if len(groups) != 1:
            raise LibertyError(f"{name}: {len(groups)} {kind} tables")
        template, table_body = groups[0]
        variables = templates.get(template)
        if variables is None:
            raise LibertyError(f"{name}: {kind} names the unknown template {template}")
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table_body)
        values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
        if not (index_1 and index_2 and values):
            raise LibertyError(f"{name}: {kind} table without its indices or values")
        first, second, grid = numbers(index_1.group(1)), numbers(index_2.group(1)), numbers(values.group(1))
        if len(grid) != len(first) * len(second):
            raise LibertyError(f"{name}: {kind} holds {len(grid)} values for a {len(first)} x {len(second)} table")
        if variables == ("input_net_transition", "total_output_net_capacitance"):
            tables[kind] = Table(first, second, grid)
        elif variables == ("total_output_net_capacitance", "input_net_transition"):
            tables[kind] = Table(second, first, np.array(grid).reshape(len(first), len(second)).T)
        else:
            raise LibertyError(f"{name}: {kind} template {template} has the axes {variables}")

    rise = attribute(input_body, "rise_capacitance")
    fall = attribute(input_body, "fall_capacitance")
    if rise is not None and fall is not None:
        capacitance = (float(rise) + float(fall)) / 2
    elif attribute(input_body, "capacitance") is not None:
        capacitance = float(attribute(input_body, "capacitance"))
    else:
        raise LibertyError(f"{name}: input {input_pin} without capacitance")
    area = float(attribute(body, "area") or 0.0)
    return Cell(name, input_pin, output_pin, sense == "negative_unate", capacitance, tables, area)


def read_corners(liberty_dir, wanted=CORNERS):
    return {corner: read_library(Path(liberty_dir) / f"{PREFIX}{name}.lib") for corner, name in wanted.items()}


# STAGE TIMING
def stage(cell, rising_slew, falling_slew, load):
    """Delays and output slews for a rising and a falling input edge, keyed by
    output edge: (delay, slew) for 'rise' and 'fall'."""
    tables = cell.tables
    if cell.inverting:
        rise = (tables["cell_rise"](falling_slew, load), tables["rise_transition"](falling_slew, load))
        fall = (tables["cell_fall"](rising_slew, load), tables["fall_transition"](rising_slew, load))
    else:
        rise = (tables["cell_rise"](rising_slew, load), tables["rise_transition"](rising_slew, load))
        fall = (tables["cell_fall"](falling_slew, load), tables["fall_transition"](falling_slew, load))
    return {"rise": rise, "fall": fall}


def chain_stage(cell, load, start=0.1, rounds=60):
    """A stage inside a long chain of the same cell and load, with the input
    slews equal to what the stage ahead gives."""
    rising, falling = start, start
    for _ in range(rounds):
        result = stage(cell, rising, falling, load)
        new_rising, new_falling = result["rise"][1], result["fall"][1]
        if abs(new_rising - rising) < 1e-6 and abs(new_falling - falling) < 1e-6:
            break
        rising, falling = new_rising, new_falling
    return result, (rising, falling)


def usage(name):
    if name.startswith(("clkdlybuf4s", "dlygate4sd", "dlymetal6s")):
        return "delay"
    if name.startswith(("clkbuf_", "clkinv_", "clkinvlp_")):
        return "clock"
    if name.startswith(("buf_", "inv_", "bufbuf_", "bufinv_")):
        return "general"
    if "kapwr" in name:
        return "keep-alive supply"
    if name.startswith("probe"):
        return "probe"
    if "lsbuf" in name:
        return "level shifter"
    return "other"


def upstream_slews(libraries, slew_tt):
    """Slews at ss and ff of an upstream clkbuf_16 whose met3 wire gives slew_tt
    at the typical corner."""
    driver = {corner: libraries[corner][UPSTREAM] for corner in libraries}
    low, high = 0.0, 5000.0
    for _ in range(60):
        length = (low + high) / 2
        load = length * MET3_CAP["nom"] + driver["tt"].capacitance
        result = stage(driver["tt"], slew_tt, slew_tt, load)
        if (result["rise"][1] + result["fall"][1]) / 2 < slew_tt:
            low = length
        else:
            high = length
    slews = {"tt": slew_tt}
    for corner in ("ss", "ff"):
        load = length * MET3_CAP[RC_OF[corner]] + driver[corner].capacitance
        result = stage(driver[corner], slew_tt, slew_tt, load)
        slews[corner] = (result["rise"][1] + result["fall"][1]) / 2
    return slews, length


# TABLE
def grid_rows(libraries):
    rows = []
    upstream = {slew: upstream_slews(libraries, slew) for slew in SLEWS_TT}
    names = sorted(set(libraries["ss"]) & set(libraries["ff"]) & set(libraries["tt"]))
    for name in names:
        for slew_tt in SLEWS_TT:
            slews, _ = upstream[slew_tt]
            for length in WIRE_LENGTHS:
                row = {"cell": name, "use": usage(name), "inverting": int(libraries["ss"][name].inverting),
                       "slew_in_tt_ns": slew_tt, "slew_in_ss_ns": round(slews["ss"], 4),
                       "slew_in_ff_ns": round(slews["ff"], 4), "wire_um": length}
                delays = {}
                for corner in ("ss", "ff"):
                    cell = libraries[corner][name]
                    load = length * MET3_CAP[RC_OF[corner]] + cell.capacitance
                    result = stage(cell, slews[corner], slews[corner], load)
                    row[f"load_{corner}_ff"] = round(load * 1000, 2)
                    for edge in ("rise", "fall"):
                        row[f"{corner}_{edge}_ns"] = round(result[edge][0], 4)
                        row[f"{corner}_{edge}_slew_ns"] = round(result[edge][1], 4)
                    delays[corner] = (result["rise"][0] + result["fall"][0]) / 2
                    row[f"{corner}_mean_ns"] = round(delays[corner], 4)
                row["ratio_ff_ss"] = round(delays["ff"] / delays["ss"], 4)

                # Bound: ff given the slower ss input slew, which no real trunk gives
                cell = libraries["ff"][name]
                load = length * MET3_CAP["min"] + cell.capacitance
                result = stage(cell, slews["ss"], slews["ss"], load)
                row["ratio_ss_slew_at_ff"] = round((result["rise"][0] + result["fall"][0]) / 2 / delays["ss"], 4)
                rows.append(row)
    return rows, upstream


def trunk(libraries, name, length):
    """A chain of one cell with length um of met3 between stages, as many stages
    as bring it to TRUNK_SS at ss."""
    stages = {}
    for corner in ("ss", "ff", "tt"):
        cell = libraries[corner][name]
        load = length * MET3_CAP[RC_OF[corner]] + cell.capacitance
        result, slews = chain_stage(cell, load)
        stages[corner] = ((result["rise"][0] + result["fall"][0]) / 2, max(slews))
    count = max(1, round(TRUNK_SS / stages["ss"][0]))
    return {"stages": count, "stage_ss_ns": stages["ss"][0], "stage_ff_ns": stages["ff"][0],
            "ss_ns": count * stages["ss"][0], "ff_ns": count * stages["ff"][0],
            "ff_at_target_ns": TRUNK_SS * stages["ff"][0] / stages["ss"][0],
            "slew_tt_ns": stages["tt"][1], "slew_ss_ns": stages["ss"][1], "wire_um": length}


def main():
    parser = argparse.ArgumentParser(description="ff/ss delay ratio of the kit's single-input cells")
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--table", required=True, help="CSV written with one row per cell, slew and wire")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        libraries = read_corners(args.liberty_dir)
    except (OSError, LibertyError) as error:
        print(f"FAIL  {error}")
        sys.exit(2)
    missing = sorted(set(libraries["ss"]) ^ set(libraries["ff"]))
    if missing:
        print(f"FAIL  cells in one corner only: {' '.join(missing)}")
        sys.exit(2)

    rows, upstream = grid_rows(libraries)
    command = "python3 scripts/clock_cell_ratio.py " + " ".join(
        f"--{key.replace('_', '-')} {value}" for key, value in vars(args).items() if key != "liberty_dir")
    with open(args.table, "w", newline="") as handle:
        handle.write(f"# generated by {command}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # RANKING
    best = {}
    for row in rows:
        if row["cell"] not in best or row["ratio_ff_ss"] > best[row["cell"]]["ratio_ff_ss"]:
            best[row["cell"]] = row
    low = {name: min(row["ratio_ff_ss"] for row in rows if row["cell"] == name) for name in best}
    ranked = sorted(best.values(), key=lambda row: -row["ratio_ff_ss"])
    leader = next(row for row in ranked if row["use"] in ("clock", "delay", "general"))
    bound = max(rows, key=lambda row: row["ratio_ss_slew_at_ff"])
    built = trunk(libraries, leader["cell"], leader["wire_um"])

    lines = [f"generated by {command}", "",
             f"{len(best)} single-input cells, {len(SLEWS_TT)} input slews x {len(WIRE_LENGTHS)} wire lengths each",
             "input slew at tt (ns): " + ", ".join(f"{slew:g}" for slew in SLEWS_TT),
             "the same edge at ss and ff, from a clkbuf_16 driving met3 (ns): "
             + ", ".join(f"{slew:g} -> {values[0]['ss']:.3f} / {values[0]['ff']:.3f}" for slew, values in upstream.items()),
             "met3 to the next stage (um): " + ", ".join(f"{length:g}" for length in WIRE_LENGTHS)
             + f", at {MET3_CAP['max'] * 1e3:.4f} / {MET3_CAP['min'] * 1e3:.4f} / {MET3_CAP['nom'] * 1e3:.4f} fF/um"
             " (rcmax / rcmin / nom), plus the same cell's input", "",
             f"{'rank':>4s}  {'cell':22s} {'use':18s} {'best':>6s} {'worst':>6s}  at slew_tt, wire   ss / ff mean (ns)"]
    for rank, row in enumerate(ranked, 1):
        lines.append(f"{rank:4d}  {row['cell']:22s} {row['use']:18s} {row['ratio_ff_ss']:6.3f} {low[row['cell']]:6.3f}"
                     f"  {row['slew_in_tt_ns']:5.3f} ns, {row['wire_um']:5.0f} um   {row['ss_mean_ns']:.3f} / {row['ff_mean_ns']:.3f}")
    lines += ["",
              f"highest ratio of a cell fit for a clock: {leader['cell']} at {leader['ratio_ff_ss']:.3f} "
              f"(input slew {leader['slew_in_tt_ns']:g} ns at tt, {leader['wire_um']:g} um of met3, "
              f"{leader['load_ss_ff']:.1f} fF at ss)",
              f"a trunk of {leader['cell']} alone with {built['wire_um']:g} um between stages: "
              f"{built['stage_ss_ns']:.3f} / {built['stage_ff_ns']:.3f} ns a stage (ss / ff), "
              f"{built['stages']} stages give {built['ss_ns']:.3f} ns at ss and {built['ff_ns']:.3f} ns at ff; "
              f"scaled to {TRUNK_SS} ns at ss it gives {built['ff_at_target_ns']:.3f} ns at ff; "
              f"stage slew {built['slew_tt_ns'] * 1000:.0f} ps at tt, {built['slew_ss_ns'] * 1000:.0f} ps at ss",
              f"bound with the ss input slew at ff as well: {bound['ratio_ss_slew_at_ff']:.3f} ({bound['cell']}, "
              f"{bound['slew_in_tt_ns']:g} ns, {bound['wire_um']:g} um)",
              f"ratio needed: {1.2 / 1.8:.3f} at the window's edges, {1.3 / 1.8:.3f} with 0.1 ns margin at the floor, "
              f"{1.3 / 1.7:.3f} with 0.1 ns margin at both edges"]
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
