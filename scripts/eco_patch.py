#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, POWER_PINS  # noqa: E402

CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}


def sequential(cell):
    return bool(re.search(r"__(s?df|sedf|edf|dl|sdlclkp|dlclkp)", cell)) or cell.startswith("sky130_sram")


def matches(name, pattern):
    # '*' is the only wildcard, so bus bits can be named with brackets
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def register_name(instance):
    return instance.split("$")[0]


def scan_master(cell):
    # the layout's scan swap: dfxtp to sdfxtp, dfrtp to sdfrtp, dfstp to sdfstp
    swapped = cell.replace("__dfxtp", "__sdfxtp").replace("__dfrtp", "__sdfrtp").replace("__dfstp", "__sdfstp")
    if swapped == cell:
        sys.exit(f"no scan flop for {cell}")
    return re.sub(r"_\d+$", "_1", swapped)


class Patch:
    def __init__(self, synth, layout, prefix):
        self.synth = synth
        self.layout = layout
        self.prefix = prefix
        self.mapped = {}        # synthesized net: layout net
        self.cells = {}         # new instance: master
        self.nets = []          # new nets
        self.connections = []   # (instance, pin, net)
        self.disconnections = []
        self.new_registers = {}
        self.layout_names = set(layout.cells)
        self.layout_nets = set(layout.driver) | set(layout.loads) | layout.inputs | layout.outputs

    def new_net(self, hint):
        name = f"{self.prefix}_{hint}".replace("\\", "")
        base = name
        index = 0
        while name in self.layout_nets:
            index += 1
            name = f"{base}_{index}"
        self.layout_nets.add(name)
        self.nets.append(name)
        return name

    def port_net(self, port):
        # the net after the buffer that the layout put on an input port
        net = port
        while True:
            loads = self.layout.loads.get(net, [])
            if len(loads) != 1:
                return net
            instance, pin = loads[0]
            if instance == "" or self.layout.kind(instance) != "buffer":
                return net
            net = self.layout.pins[instance]["X"]

    def copy(self, net):
        if net in self.mapped:
            return self.mapped[net]
        if net in self.synth.inputs:
            result = self.port_net(net)
        elif net not in self.synth.driver:
            sys.exit(f"net {net} of the patched netlist has no driver")
        else:
            instance, pin = self.synth.driver[net]
            if instance == "":
                result = self.copy(pin)
            elif sequential(self.synth.cells[instance]):
                result = self.register_output(instance, pin)
            elif self.synth.kind(instance) == "buffer":
                # buffering is left to the layout's repair
                result = self.copy(self.synth.pins[instance]["A"])
            else:
                result = self.copy_gate(instance, pin)
        self.mapped[net] = result
        return result

    def register_output(self, instance, pin):
        if instance in self.layout_names:
            net = self.layout.pins[instance].get(pin)
            if net is None:
                # an unused Q_N or Q of the layout's flop
                net = self.new_net(f"{register_name(instance)}_{pin}".replace(".", "_"))
                self.connections.append((instance, pin, net))
                self.layout.pins[instance][pin] = net
            return net
        if instance not in self.new_registers:
            self.new_registers[instance] = {}
        outputs = self.new_registers[instance]
        if pin not in outputs:
            outputs[pin] = self.new_net(f"{register_name(instance)}_{pin}".replace(".", "_").replace("[", "_")
                                        .replace("]", ""))
        return outputs[pin]

    def copy_gate(self, instance, output):
        name = f"{self.prefix}_{instance.strip('_')}"
        if name not in self.cells:
            self.cells[name] = self.synth.cells[instance]
            for pin, net in self.synth.pins[instance].items():
                if pin in POWER_PINS:
                    continue
                if self.synth.driver.get(net) == (instance, pin):
                    layout_net = self.new_net(net.strip("_"))
                    self.mapped[net] = layout_net
                    self.connections.append((name, pin, layout_net))
            for pin, net in self.synth.pins[instance].items():
                if pin in POWER_PINS or self.synth.driver.get(net) == (instance, pin):
                    continue
                if re.fullmatch(r"\d+'[bB][01]", net):
                    sys.exit(f"{instance}/{pin} is tied to a constant, which the patch does not copy")
                self.connections.append((name, pin, self.copy(net)))
        return self.mapped[self.synth.pins[instance][output]]


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of changed and new registers from the patched "
                                                 "netlist into the layout's netlist, and sweep the gates that die.")
    parser.add_argument("--synth", required=True, help="the patched RTL, synthesized")
    parser.add_argument("--layout", required=True, help="the netlist of the routed database")
    parser.add_argument("--changes", required=True, help="registers and clock gates whose inputs the patch changes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="the edits, as calls of the layout script's procedures")
    parser.add_argument("--record", required=True, help="JSON record of the cells added and removed")
    args = parser.parse_args()

    synth = Netlist(args.synth)
    layout = Netlist(args.layout)
    patterns = [line.split("#")[0].strip() for line in Path(args.changes).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    patch = Patch(synth, layout, args.prefix)

    # CHANGED ENDPOINTS
    # Only data inputs are copied. Clocks, resets and scan pins of a changed
    # register stay as the layout has them.
    endpoints = []
    used = set()
    for instance in sorted(synth.cells):
        if instance not in layout.cells:
            continue
        for pattern in patterns:
            if matches(register_name(instance), pattern):
                used.add(pattern)
                cell = synth.cells[instance]
                data = ["GATE"] if "dlclkp" in cell else ["D"]
                endpoints.extend((instance, pin) for pin in data if pin in synth.pins[instance])
    unused = [pattern for pattern in patterns if pattern not in used]
    if unused:
        sys.exit(f"no register matches {', '.join(unused)}")

    # The layout's copies of a clock gate take the original's enable, through
    # buffers, and change with it.
    def enable_source(instance):
        net = layout.pins[instance]["GATE"]
        while True:
            driver = layout.driver.get(net, ("", ""))[0]
            if driver and layout.kind(driver) == "buffer":
                net = layout.pins[driver]["A"]
                continue
            before = layout.driver.get(layout.pins[driver]["A"], ("", ""))[0] if driver and \
                layout.kind(driver) == "inverter" else ""
            if before and layout.kind(before) == "inverter":
                net = layout.pins[before]["A"]
                continue
            return net

    gate_copies = {}
    for instance, pin in endpoints:
        if pin == "GATE":
            source = enable_source(instance)
            gate_copies[instance] = sorted(other for other, cell in layout.cells.items()
                                           if "dlclkp" in cell and other != instance
                                           and enable_source(other) == source)

    old_nets = set()
    for instance, pin in endpoints:
        net = patch.copy(synth.pins[instance][pin])
        for target in [instance] + gate_copies.get(instance, []):
            old_nets.add(layout.pins[target][pin])
            patch.disconnections.append((target, pin))
            patch.connections.append((target, pin, net))

    # NEW REGISTERS
    new_registers = sorted(instance for instance, cell in synth.cells.items()
                           if sequential(cell) and instance not in layout.cells)
    registers = []
    for instance in new_registers:
        cell = synth.cells[instance]
        if "df" not in cell:
            sys.exit(f"new sequential cell {instance} ({cell}) is not a flop")
        outputs = patch.new_registers.setdefault(instance, {})
        for pin in ("Q",):
            if pin not in outputs:
                outputs[pin] = patch.register_output(instance, pin)
        data = patch.copy(synth.pins[instance]["D"])
        registers.append({"name": instance, "master": scan_master(cell), "d": data, "q": outputs["Q"],
                          "reset": "RESET_B" in synth.pins[instance], "set": "SET_B" in synth.pins[instance]})

    # SWEEP
    # A gate dies when none of its outputs has a load left. Ports, registers,
    # macros and clock gates are never swept.
    disconnected = set(patch.disconnections)
    loads = {net: [load for load in layout.loads.get(net, []) if load not in disconnected] for net in old_nets}
    removed = []
    pending = sorted(old_nets)
    dead = set()
    while pending:
        net = pending.pop()
        if net in layout.outputs or loads.get(net, layout.loads.get(net, [])):
            continue
        instance, pin = layout.driver.get(net, ("", ""))
        if instance == "" or instance in dead or sequential(layout.cells[instance]):
            continue
        outputs = [other for other_pin, other in layout.pins[instance].items()
                   if layout.driver.get(other) == (instance, other_pin)]
        if any(loads.get(other, layout.loads.get(other, [])) or other in layout.outputs for other in outputs):
            continue
        dead.add(instance)
        removed.append(instance)
        for other_pin, other in layout.pins[instance].items():
            if other_pin in POWER_PINS or layout.driver.get(other) == (instance, other_pin):
                continue
            loads[other] = [load for load in loads.get(other, layout.loads.get(other, []))
                            if load[0] != instance]
            pending.append(other)

    # TCL
    def quoted(text):
        return "{" + text + "}"

    lines = []
    for name, master in sorted(patch.cells.items()):
        lines.append(f"eco_cell {master} {quoted(name)}")
    for register in registers:
        lines.append(f"eco_cell {register['master']} {quoted(register['name'])}")
    for net in patch.nets:
        lines.append(f"eco_net {quoted(net)}")
    for instance, pin in patch.disconnections:
        lines.append(f"eco_disconnect {quoted(instance)} {pin}")
    for instance, pin, net in patch.connections:
        lines.append(f"eco_connect {quoted(instance)} {pin} {quoted(net)}")
    for register in registers:
        lines.append(f"eco_connect {quoted(register['name'])} D {quoted(register['d'])}")
        lines.append(f"eco_connect {quoted(register['name'])} Q {quoted(register['q'])}")
    for instance in removed:
        lines.append(f"eco_remove {quoted(instance)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = {
        "endpoints": [f"{instance}/{pin}" for instance, pin in endpoints],
        "gate_copies": gate_copies,
        "cells_added": sorted(patch.cells),
        "registers_added": registers,
        "cells_removed": sorted(removed),
        "nets_added": len(patch.nets),
    }
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    print(f"{len(endpoints)} endpoints changed, {len(patch.cells)} gates and {len(registers)} registers added, "
          f"{len(removed)} gates swept")


if __name__ == "__main__":
    main()
