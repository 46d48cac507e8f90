#!/usr/bin/env python3
"""Logic depth of every register input in a synthesized ECP5 netlist (yosys JSON after synth_ecp5).

A path starts at a register or memory output (TRELLIS_FF, DP16KD, TRELLIS_DPR16X4, MULT18X18D,
I/O and DDR cells) and ends at any input of one of them.  Each LUT4 is one level, and so is a
CCU2C entered on a data input; a carry entered on CIN adds a tenth of a level per CCU2C, since the
carry chain has dedicated wiring.  The estimate in ns uses the spread of the routed full-device
runs (0.6 ns clock-to-out and setup, 0.85 ns a level with its route); it ranks paths, it is not a
timing figure, which only nextpnr's routed report gives.

    logic_depth.py NETLIST.json [--top digitizer_top] [--min 7] [--depth 3] [--paths 5]

Lists the groups (cell name prefixes of --depth hierarchy levels) whose worst endpoint reaches
--min levels, with the worst path of each, and exits 1 if the netlist has no combinational cells
or cannot be read.
"""
import argparse
import collections
import json
import re
import sys

LEVEL_NS = 0.85
BASE_NS = 0.6
CARRY_LEVEL = 0.1

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "ALU54B", "TRELLIS_IO",
              "IDDRX1F", "ODDRX1F", "DELAYF", "DELAYG", "EHXPLLL", "USRMCLK", "$_TBUF_",
              "DCCA", "DCSC", "EXTREFB", "DCUA", "OSCG", "JTAGG", "GSR", "SGSR", "PDPW16KD",
              "IDDRX2F", "ODDRX2F", "ECLKSYNCB", "CLKDIVF", "EHXPLLJ", "TRELLIS_SLICE"}


def group_of(name, depth):
    """The first `depth` hierarchy levels of a cell name, without the mapped cell's suffix."""
    parts = name.split(".")[:depth]
    parts[-1] = re.split(r"_(?:TRELLIS_|LUT4|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX)", parts[-1])[0]
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--min", type=float, default=7.0, help="levels at which a group is listed")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--paths", type=int, default=0, help="also list this many worst endpoints")
    parser.add_argument("--match", default=None, help="only endpoints whose cell name contains this")
    parser.add_argument("--clock", default=None,
                        help="only endpoints clocked by the net of this name (for example clk_sys)")
    args = parser.parse_args()
    try:
        design = json.load(open(args.netlist))
    except (OSError, ValueError) as err:
        sys.exit(f"logic_depth: cannot read {args.netlist}: {err}")
    modules = design.get("modules", {})
    top = args.top
    if top is None:
        tops = [n for n, m in modules.items() if m.get("attributes", {}).get("top")]
        top = tops[0] if tops else next(iter(modules), None)
    if top not in modules:
        sys.exit(f"logic_depth: no module {top} in {args.netlist}")
    cells = modules[top]["cells"]
    bit_name = {}
    for net, info in modules[top].get("netnames", {}).items():
        for bit in info.get("bits", []):
            if isinstance(bit, int) and (bit not in bit_name or len(net) < len(bit_name[bit])):
                bit_name[bit] = net

    driver = {}          # bit -> (cell, port)
    comb = {}            # cell -> (type, {port: [bits]}, {port: [bits]})
    sinks = []           # (cell, port, bit)
    for name, cell in cells.items():
        kind = cell["type"]
        dirs = cell.get("port_directions", {})
        conns = cell.get("connections", {})
        ins = {p: b for p, b in conns.items() if dirs.get(p) == "input"}
        outs = {p: b for p, b in conns.items() if dirs.get(p) == "output"}
        for port, bits in outs.items():
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)
        if kind in ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "LUT2", "LUT3"):
            comb[name] = (kind, ins, outs)
        elif kind != "$scopeinfo":
            clock_bits = ins.get("CLK") or ins.get("CLKA") or ins.get("WCK") or []
            clock = bit_name.get(clock_bits[0], "?") if clock_bits and isinstance(clock_bits[0], int) else "-"
            if args.clock and clock.split(".")[-1] != args.clock and clock != args.clock:
                continue
            for port, bits in ins.items():
                if port in ("CLK", "CLKA", "CLKB", "CLKI", "WCK"):
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        sinks.append((name, port, bit))
    if not comb:
        sys.exit("logic_depth: the netlist has no LUT4 or CCU2C cells")

    memo = {}            # bit -> (levels, previous bit or None, via cell)

    def bit_depth(root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            src = driver.get(bit)
            if src is None or src[0] not in comb:
                memo[bit] = (0.0, None, src[0] if src else None)
                stack.pop()
                continue
            name, port = src
            kind, ins, _ = comb[name]
            pending = [b for bits in ins.values() for b in bits if isinstance(b, int) and b not in memo]
            if pending:
                stack.extend(pending)
                continue
            best = (0.0, None)
            for in_port, bits in ins.items():
                for b in bits:
                    if not isinstance(b, int):
                        continue
                    if kind == "CCU2C" and in_port == "CIN":
                        step = CARRY_LEVEL
                    else:
                        step = 1.0
                    value = memo[b][0] + step
                    if value > best[0]:
                        best = (value, b)
            memo[bit] = (best[0], best[1], name)
            stack.pop()
        return memo[root]

    worst_group = {}
    endpoints = []
    for cell, port, bit in sinks:
        if args.match and args.match not in cell:
            continue
        levels = bit_depth(bit)[0]
        endpoints.append((levels, cell, port, bit))
        group = group_of(cell, args.depth)
        if levels > worst_group.get(group, (-1.0,))[0]:
            worst_group[group] = (levels, cell, port, bit)

    def trace(bit):
        chain = []
        while bit is not None:
            levels, prev, via = memo[bit]
            chain.append(via or "?")
            bit = prev
        return list(reversed(chain))

    listed = sorted((v for v in worst_group.values() if v[0] >= args.min), reverse=True)
    print(f"{len(endpoints)} register inputs, {len(listed)} groups at {args.min} levels or more "
          f"(estimate {BASE_NS} ns + {LEVEL_NS} ns a level)")
    for levels, cell, port, bit in listed:
        chain = trace(bit)
        print(f"{levels:5.1f}  ~{BASE_NS + LEVEL_NS * levels:5.2f} ns  {group_of(cell, args.depth)}  "
              f"{cell}.{port}")
        print("        from " + chain[0][:100] + f"  ({len(chain) - 1} cells)")
    if args.paths:
        print(f"\nworst {args.paths} endpoints")
        for levels, cell, port, bit in sorted(endpoints, reverse=True)[: args.paths]:
            print(f"{levels:5.1f}  {cell}.{port}  from {trace(bit)[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
