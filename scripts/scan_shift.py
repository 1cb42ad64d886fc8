#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from simulate import ROOT, bench_lines, simulate

CHAINS = 9
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_adc0", "clk_adc1", "clk_reg"]
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},;.=:]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}                 # instance: cell name
        self.pins = {}                  # instance: {pin: net}
        self.loads = defaultdict(list)  # net: [(instance, pin)]
        self.driver = {}                # net: (instance, pin), or ("", source net) for an assign
        self.inputs = set()
        self.outputs = set()
        self.parse(COMMENT.sub(" ", Path(path).read_text()))
        self.levels = shift_levels(self)

    def parse(self, text):
        tokens = TOKEN.findall(text)
        statement = []
        modules = 0
        for token in tokens:
            if token == "endmodule":
                statement = []
                continue
            statement.append(token)
            if token == ";":
                if statement[0] == "module":
                    modules += 1
                self.statement(statement)
                statement = []
        if modules != 1:
            raise SystemExit(f"expected one flat module, found {modules}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def nets(self, tokens):
        # a net, a bit of a bus, or a concatenation of them
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            net = self.name(token)
            if tokens[position + 1:position + 2] == ["["]:
                close = tokens.index("]", position)
                net += "[" + "".join(tokens[position + 2:close]) + "]"
                position = close
            nets.append(net)
            position += 1
        return nets

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output"):
            width = None
            names = tokens[1:-1]
            if names and names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                width = range(min(high, low), max(high, low) + 1)
                names = names[close + 1:]
            target = self.inputs if keyword == "input" else self.outputs
            for name in (self.name(token) for token in names if token != ","):
                target.update([f"{name}[{bit}]" for bit in width] if width else [name])
        elif keyword == "assign":
            equals = tokens.index("=")
            left = self.nets(tokens[1:equals])
            right = self.nets(tokens[equals + 1:-1])
            for target, source in zip(left, right):
                self.driver[target] = ("", source)
                self.loads[source].append(("", target))
        elif keyword not in ("module", "wire", "inout", "supply0", "supply1", "tri"):
            self.instance(tokens)

    def instance(self, tokens):
        cell = tokens[0]
        name = self.name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            connected = self.nets(tokens[start:end])
            if len(connected) == 1:
                pins[pin] = connected[0]
            position = end + 1
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    # Cells are told apart by their pins, so any drive strength or delay
    # cell of the kit is recognised.
    def kind(self, instance):
        pins = set(self.pins[instance]) - POWER_PINS
        if "SCD" in pins and "SCE" in pins and "Q" in pins:
            return "scan flop"
        if pins == {"A", "X"}:
            return "buffer"
        if pins == {"A", "Y"}:
            return "inverter"
        if pins == {"A0", "A1", "S", "X"}:
            return "mux"
        if "GCLK" in pins:
            return "clock gate"
        return "other"


# SHIFT LEVELS
# Nets that scan_en holds at a level while it is high. A metal fix may put a
# multiplexer in a chain whose select is such a net, or widen a scan enable
# to scan_en OR something; both are followed.
FORCING = {"nor2": (1, 0), "or2": (1, 1), "nand2": (0, 1), "and2": (0, 0)}


def shift_levels(netlist):
    levels = {"scan_en": 1}
    stack = ["scan_en"]
    while stack:
        net = stack.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance == "":
                outputs = [(pin, levels[net])]
            else:
                kind = netlist.kind(instance)
                pins = netlist.pins[instance]
                function = re.search(r"__([a-z]+\d?)_\d+$", netlist.cells[instance])
                function = function.group(1) if function else ""
                if kind == "buffer":
                    outputs = [(pins.get("X"), levels[net])]
                elif kind == "inverter":
                    outputs = [(pins.get("Y"), levels[net] ^ 1)]
                elif function in FORCING and levels[net] == FORCING[function][0]:
                    outputs = [(pins.get("Y", pins.get("X")), FORCING[function][1])]
                else:
                    outputs = []
            for output, level in outputs:
                if output is not None and output not in levels:
                    levels[output] = level
                    stack.append(output)
    return levels


def passed_input(netlist, instance, levels):
    """The input that a multiplexer passes while scan_en is high, if its select is held."""
    select = levels.get(netlist.pins[instance].get("S"))
    return None if select is None else ("A1" if select else "A0")


# TRACING
def forward(netlist, net):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    scan_inputs = []
    ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            ports.append((net, inverted))
        for instance, pin in netlist.loads.get(net, []):
            if instance == "":
                stack.append((pin, inverted))
                continue
            kind = netlist.kind(instance)
            if kind == "buffer" and pin == "A":
                stack.append((netlist.pins[instance].get("X"), inverted))
            elif kind == "inverter" and pin == "A":
                stack.append((netlist.pins[instance].get("Y"), inverted ^ 1))
            elif kind == "mux" and pin == passed_input(netlist, instance, netlist.levels):
                stack.append((netlist.pins[instance].get("X"), inverted))
            elif kind == "scan flop" and pin == "SCD":
                scan_inputs.append((instance, inverted))
    return scan_inputs, ports


def backward(netlist, net):
    """Flop or port that drives a net through buffers and inverters."""
    inverted = 0
    for _ in range(1000):
        if net in netlist.inputs:
            return ("port", net), inverted
        if net not in netlist.driver:
            return ("undriven", net), inverted
        instance, pin = netlist.driver[net]
        if instance == "":
            net = pin
            continue
        kind = netlist.kind(instance)
        if kind == "buffer":
            net = netlist.pins[instance].get("A")
        elif kind == "inverter":
            net = netlist.pins[instance].get("A")
            inverted ^= 1
        elif kind == "mux" and passed_input(netlist, instance, netlist.levels):
            net = netlist.pins[instance].get(passed_input(netlist, instance, netlist.levels))
        elif kind == "scan flop" and pin == "Q":
            return ("flop", instance), inverted
        else:
            return (netlist.cells[instance], instance), inverted
    return ("loop", net), inverted


def clock_port(netlist, net, cache):
    start = net
    for _ in range(1000):
        if net in cache:
            break
        if net in netlist.inputs or net not in netlist.driver:
            cache[net] = net
            break
        instance, pin = netlist.driver[net]
        if instance == "":
            net = pin
        elif netlist.kind(instance) in ("buffer", "inverter"):
            net = netlist.pins[instance].get("A")
        elif netlist.kind(instance) == "clock gate":
            net = netlist.pins[instance].get("CLK")
        else:
            cache[net] = f"{netlist.cells[instance]} {instance}"
            break
    cache[start] = cache.get(net, net)
    return cache[start]


def clock_pin(netlist, flop):
    pins = netlist.pins[flop]
    return pins.get("CLK", pins.get("CLK_N"))


def trace_chain(netlist, index):
    """Follow chain index from scan_in, and back from scan_out where it breaks."""
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    flops = []
    inverted = 0
    problems = []
    net = scan_in
    while True:
        scan_inputs, ports = forward(netlist, net)
        if len(scan_inputs) > 1:
            names = ", ".join(instance for instance, _ in scan_inputs[:3])
            problems.append(f"{net} feeds {len(scan_inputs)} scan inputs ({names})")
            break
        if len(scan_inputs) == 1:
            instance, step = scan_inputs[0]
            if instance in flops:
                problems.append(f"{instance} closes a loop")
                break
            flops.append(instance)
            inverted ^= step
            net = netlist.pins[instance].get("Q")
            continue
        reached = {port: step for port, step in ports}
        if scan_out in reached:
            return flops, [], inverted ^ reached[scan_out], problems
        others = sorted(port for port in reached if port.startswith("scan_out["))
        if others:
            problems.append(f"ends at {others[0]} after {len(flops)} flops")
        else:
            where = f"after {flops[-1]}" if flops else f"at {scan_in}"
            problems.append(f"cut {where}: no scan input or {scan_out} follows")
        break

    # The part behind the cut, counted back from scan_out.
    tail = []
    net = scan_out
    while True:
        (kind, name), _ = backward(netlist, net)
        if kind != "flop" or name in flops or name in tail:
            if kind != "port" or name != scan_in:
                count = f"{len(tail)} flop" + ("" if len(tail) == 1 else "s")
                problems.append(f"{scan_out} leads back through {count} to {kind} {name}")
            break
        tail.insert(0, name)
        net = netlist.pins[name].get("SCD")
    return flops, tail, inverted, problems


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+flops", line)
        if match and match.group(1) == match.group(2):
            lengths[int(match.group(1))] = (match.group(3), int(match.group(4)))
    return lengths


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the flow's chain report, to compare lengths with")
    parser.add_argument("--work", help="folder for the run (default build/checks/scan/NETLIST)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist_path = Path(args.netlist).resolve()
    work = Path(args.work) if args.work else ROOT / "build" / "checks" / "scan" / netlist_path.stem
    work = work if work.is_absolute() else ROOT / work
    if not netlist_path.is_file():
        print(f"no netlist {netlist_path}")
        sys.exit(1)
    netlist = Netlist(netlist_path)

    failures = []
    report = {}
    if args.report and not Path(args.report).is_file():
        failures.append(f"no chain report {args.report}")
    elif args.report:
        report = read_report(args.report)
        if len(report) != CHAINS:
            failures.append(f"{args.report} lists {len(report)} chains, expected {CHAINS}")

    lengths = []
    cache = {}
    on_chains = set()
    print("chain  clock     traced  report  path")
    for index in range(CHAINS):
        flops, tail, inverted, problems = trace_chain(netlist, index)
        on_chains.update(flops + tail)
        length = len(flops) + len(tail)
        clocks = sorted({clock_port(netlist, clock_pin(netlist, flop), cache) for flop in flops + tail})
        clock = clocks[0] if len(clocks) == 1 else "/".join(clocks) or "-"
        if clocks and clocks != [CHAIN_CLOCKS[index]]:
            problems.append(f"clocked by {clock}, expected {CHAIN_CLOCKS[index]}")
        if inverted:
            problems.append("inverts between scan_in and scan_out")
        expected = report.get(index)
        if expected and expected != (CHAIN_CLOCKS[index], length):
            problems.append(f"report gives {expected[1]} flops on {expected[0]}")
        if length == 0 and expected:
            length = expected[1]
        path = "; ".join(problems) if problems else "complete"
        print(f"{index:5d}  {clock:8s}  {len(flops) + len(tail):6d}  "
              f"{expected[1] if expected else '-':>6}  {path}")
        failures += [f"chain {index}: {problem}" for problem in problems]
        lengths.append(length)

    # Every clock gate that clocks anything must pass every edge in shift.
    gates = [instance for instance in netlist.cells if netlist.kind(instance) == "clock gate"
             and netlist.loads.get(netlist.pins[instance].get("GCLK"))]
    closed = [gate for gate in gates if netlist.levels.get(netlist.pins[gate].get("SCE")) != 1]
    print(f"{len(gates)} clock gates, {len(gates) - len(closed)} held open by scan_en")
    if closed:
        failures.append(f"{len(closed)} clock gates not held open by scan_en, first {closed[0]}")

    scan_flops = [instance for instance in netlist.cells if netlist.kind(instance) == "scan flop"]
    off_chains = [instance for instance in scan_flops if instance not in on_chains]
    print(f"{len(scan_flops)} scan flops, {len(on_chains)} on the chains")
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")

    # SIMULATION
    # A chain that is cut still shifts with its traced length, so that the
    # simulation shows the cut as well.
    if min(lengths) < 1:
        failures.append("a chain has no flops, nothing to shift")
    else:
        plusargs = [f"+chain{index}={length}" for index, length in enumerate(lengths)]
        log = work / "simulation.log"
        status, seconds = simulate("scan_shift_tb", [netlist_path, ROOT / "tests/scan/scan_shift_tb.sv"],
                                   plusargs, log, args.seed)
        lines = bench_lines(log)
        print("\n".join(lines))
        print(f"simulation: exit {status}, {seconds:.1f} s, log {log}")
        if status != 0 or not any(line.startswith("SCAN SHIFT PASS") for line in lines):
            failures.append("the shift simulation failed")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift {'FAIL' if failures else 'PASS'}: {netlist_path.name}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
