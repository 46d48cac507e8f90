#!/usr/bin/env python3
"""LUT4 cells that set a group of flip-flops and LUT4 cells that their outputs feed, in a yosys ECP5 netlist."""
import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON after synth_ecp5")
    parser.add_argument("module")
    parser.add_argument("prefix", help="start of the name of the flip-flops' Q nets")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.module]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"flop_cones: cannot read {args.module} from {args.netlist}: {error}")
    cells = module["cells"]

    # the first name yosys lists for a net
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "output":
                    driver[bit] = name
                else:
                    loads[bit].append(name)

    def forward(starts, ports):
        seen, stack = set(), []
        for start in starts:
            for port in ports:
                for bit in cells[start]["connections"].get(port, []):
                    stack += loads[bit]
        while stack:
            name = stack.pop()
            if name in seen or cells[name]["type"] != "LUT4":
                continue
            seen.add(name)
            stack += loads[cells[name]["connections"]["Z"][0]]
        return seen

    def backward(starts, ports):
        seen, stack = set(), []
        for start in starts:
            for port in ports:
                stack += [driver[bit] for bit in cells[start]["connections"].get(port, []) if bit in driver]
        while stack:
            name = stack.pop()
            if name in seen or cells[name]["type"] != "LUT4":
                continue
            seen.add(name)
            for port in "ABCD":
                stack += [driver[bit] for bit in cells[name]["connections"].get(port, []) if bit in driver]
        return seen

    flops = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
             and names.get(cell["connections"]["Q"][0], "").startswith(args.prefix)]
    if not flops:
        sys.exit(f"flop_cones: no flip-flop drives a net named {args.prefix}*")
    rams = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_DPR16X4"]
    luts = sum(1 for cell in cells.values() if cell["type"] == "LUT4")

    setting = backward(flops, ("DI", "CE", "LSR"))
    fed = forward(flops, ("Q",)) - setting
    data = forward(rams, ("DO",))
    print(f"LUT4 cells: {luts}")
    print(f"flip-flops named {args.prefix}*: {len(flops)}")
    print(f"LUT4 cells setting them: {len(setting)}")
    print(f"LUT4 cells fed by them and not setting them: {len(fed)}")
    print(f"  of which also fed by distributed RAM: {len(fed & data)}")
    print(f"  of which fed by them alone: {len(fed - data)}")


if __name__ == "__main__":
    main()
