#!/usr/bin/env python3
import re
import sys

build = "build/ooc_filter"
runs = [(shape, seed) for shape in ("free", "split", "band") for seed in (1, 2)]
target = 160.0


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def utilisation(log, cell):
    found = re.findall(rf"^Info:\s+{cell}:\s+(\d+)/\s*(\d+)", log, re.M)
    return int(found[-1][0]) if found else None


failed = 0

# the filter alone, packed
log = read(f"{build}/pack_filter.log")
counts = [utilisation(log, cell) if log else None for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")]
if None in counts:
    print(f"FAIL filter alone: no utilisation in {build}/pack_filter.log")
    failed += 1
else:
    print("filter alone: {} TRELLIS_COMB, {} TRELLIS_FF, {} DP16KD, {} MULT18X18D".format(*counts))

print(f"{'shape':6} {'seed':>4} {'fmax MHz':>9} {'logic ns':>9} {'routing ns':>10} {'COMB':>6} {'FF':>6} {'EBR':>4} {'MULT':>5}")
for shape, seed in runs:
    log = read(f"{build}/{shape}-seed{seed}/pnr.log")
    fmax = re.findall(r"Max frequency for clock\s+'clk_sys': ([\d.]+) MHz", log) if log else []
    split = re.findall(r"^Info: ([\d.]+) ns logic, ([\d.]+) ns routing", log, re.M) if log else []
    cells = [utilisation(log, cell) if log else None for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")]
    if not fmax or not split or None in cells or "Program finished normally" not in log:
        print(f"FAIL {shape} seed {seed}: run missing or incomplete")
        failed += 1
        continue
    frequency = float(fmax[-1])
    logic, routing = split[-1]
    verdict = "" if frequency >= target else f"  FAIL below {target:.0f} MHz"
    failed += frequency < target
    print(f"{shape:6} {seed:>4} {frequency:>9.2f} {logic:>9} {routing:>10} {cells[0]:>6} {cells[1]:>6} {cells[2]:>4} {cells[3]:>5}{verdict}")

sys.exit(1 if failed else 0)
