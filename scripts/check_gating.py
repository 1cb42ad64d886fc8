#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout

GATES = ("u_gate_ch0", "u_gate_ch1", "u_gate_cal")
FLOP = re.compile(r"__s?e?df\w+_\d+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Instances as (master, name, {pin: net}) and assigned net aliases."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if assign:
            aliases[assign.group(1).strip()] = assign.group(2).strip()
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\").strip(), pins))
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description="Share of clk_core flops behind the regional clock gates")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--limit", type=float, required=True, help="least share in percent")
    args = parser.parse_args()

    masters, _ = layout.read_lef(args.lef)
    instances, aliases = read_netlist(args.netlist)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    drivers = {}
    for master, name, pins in instances:
        if master not in masters:
            sys.exit(f"FAIL: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if masters[master].pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                drivers[resolve(net)] = (master, name, pins)

    def region_of(gate):
        return next((region for region in GATES if re.search(rf"(^|[./]){region}([./]|$)", gate)), None)

    def source(net):
        """Clock port, regional gate and local gates that drive a clock net."""
        region = None
        local = []
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            master, name, pins = drivers[net]
            if "dlclkp" in master:
                if region_of(name):
                    region = region or region_of(name)
                elif region is None:
                    local.append(name)
                else:
                    return None, region, local
                net = resolve(pins["CLK"])
            else:
                inputs = [pin for pin in pins if masters[master].pins[pin][0] == "INPUT"]
                if len(inputs) != 1:
                    return None, region, local
                net = resolve(pins[inputs[0]])
        return net, region, local

    # A local gate must stand below a regional one, never on the ungated trunk.
    counts = {gate: 0 for gate in GATES}
    local_counts = {}
    misplaced = set()
    ungated = other = 0
    for master, name, pins in instances:
        if not FLOP.search(master):
            continue
        clock_pin = "CLK" if "CLK" in pins else "CLK_N"
        port, region, local = source(resolve(pins[clock_pin]))
        if port != args.clock:
            other += 1
            continue
        for gate in local:
            local_counts[gate] = local_counts.get(gate, 0) + 1
            if region is None:
                misplaced.add(gate)
        if region:
            counts[region] += 1
        else:
            ungated += 1

    total = ungated + sum(counts.values())
    if total == 0:
        print(f"FAIL: no flop is clocked by {args.clock}")
        sys.exit(1)
    share = 100 * sum(counts.values()) / total
    for region, count in counts.items():
        print(f"{region:12s} {count:6d}")
    print(f"{'ungated':12s} {ungated:6d}")
    if local_counts:
        print(f"behind local gates: {sum(local_counts.values())} flops, {len(local_counts)} gates")
    for gate in sorted(misplaced):
        print(f"FAIL: local gate {gate} is not behind a regional gate")
    print(f"{args.clock} flops behind the gates: {share:.1f}% of {total} (least {args.limit:.0f}%); on other clocks: {other}")
    if share < args.limit:
        print(f"FAIL: {share:.1f}% of {args.clock} flops are gated, below {args.limit:.0f}%")
    if share < args.limit or misplaced:
        sys.exit(1)


if __name__ == "__main__":
    main()
