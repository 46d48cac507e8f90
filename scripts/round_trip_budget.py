#!/usr/bin/env python3
import argparse
import os
import sys

import io_budget as base

T_EIGHTH = base.T_SYS / 8
CHIPS = "ABC"


def fail(message):
    sys.exit(f"round_trip_budget: {message}")


def run_figures(folder, cells, assumed):
    rows = base.read_delays(folder)
    clocks = base.read_log(folder)
    base.read_report(folder, rows, cells)
    failing = [name for name, (_, verdict, _) in clocks.items() if verdict != "PASS"]
    if failing:
        fail(f"{folder}: clocks fail: {' '.join(failing)}")
    design = base.Design(rows, cells, assumed)
    budgets = []
    phases = base.adc_lanes(design, budgets)
    routes = [design.pll(f"adc_dco[{chip}]")[0] for chip in range(3)]
    forward = design.need("output", "sample_clk_out", hop=1)[0]
    oddr_clock = design.clock_to("sample_clk_out", forward["from_cell"])
    sampler = design.clock_to("trig_out", design.register_rows("trig_out", "output")[0][1])
    out_low = oddr_clock["min"] + cells["oddr_q"][0] + forward["min"] + cells["lvds_out"][0] - sampler["max"]
    out_high = oddr_clock["max"] + cells["oddr_q"][1] + forward["max"] + cells["lvds_out"][1] - sampler["min"]
    # the locked route of the pre-route step must be the one that was routed
    record = os.path.join(folder, "dco_route.tsv")
    if not os.path.isfile(record):
        fail(f"{record} is missing, so DCO A's route was not locked")
    lines = open(record).read().splitlines()
    if len(lines) < 3 or lines[1] != "pip\tmin_ns\tmax_ns":
        fail(f"{record} cannot be parsed")
    try:
        locked = sum(float(line.split("\t")[2]) for line in lines[2:])
    except (ValueError, IndexError):
        fail(f"{record} cannot be parsed")
    if abs(locked - routes[0]["max"]) > 0.002 * (len(lines) - 1):
        fail(f"{folder}: DCO A routed in {routes[0]['max']:.3f} ns, its locked route gives {locked:.3f} ns")
    return {"phases": phases, "routes": [(row["min"], row["max"]) for row in routes], "out": (out_low, out_high)}


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Round-trip budget of each chip with its own correction, "
                                                 "over every routed run given.")
    parser.add_argument("runs", nargs="+", help="routed run folders (label=folder or folder)")
    parser.add_argument("--assumed", default=os.path.join(here, "io_budget_assumed.tsv"))
    parser.add_argument("--package", default=os.path.join(here, "..", "rtl", "bus", "bus_pkg.sv"))
    parser.add_argument("--cells", default=None)
    args = parser.parse_args()

    cells = base.read_cells(args.cells)
    assumed = base.read_assumed(args.assumed)
    design = base.Design([], cells, assumed)
    corrections = base.read_corrections(args.package)

    runs = []
    for entry in args.runs:
        label, _, folder = entry.rpartition("=")
        runs.append((label or os.path.normpath(folder), run_figures(folder, cells, assumed)))

    pipeline = design.guess("adc_pipeline")[0] * base.T_SYS
    board = [design.guess(name) for name in ("splitter_delay", "sample_clock_trace", "adc_clock_to_dco", "dco_trace")]
    board_low = sum(item[0] for item in board)
    board_high = sum(item[1] for item in board)
    d = design.guess("sampler_uncertainty")[1]
    window = 3 * base.T_SYS / 8 - d

    # chip offset against the middle of chips B and C in each run
    def middle(interval):
        return (interval[0] + interval[1]) / 2

    offsets = {chip: [] for chip in range(3)}
    for _, figures in runs:
        reference = (middle(figures["phases"][1]) + middle(figures["phases"][2])) / 2
        for chip in range(3):
            offsets[chip].append(middle(figures["phases"][chip]) - reference)
    derived = [round((min(values) + max(values)) / 2 / T_EIGHTH) for values in offsets.values()]

    print(f"Round trip of each chip over {len(runs)} routed runs, corrections {corrections} eighths "
          f"(ROUND_TRIP_CHIP reset value), derived {derived}")
    print()
    print("DCO ball to PLL reference pin (ns)")
    print()
    print("| run | " + " | ".join(f"chip {name}" for name in CHIPS) + " | chip A offset |")
    print("|---|---|---|---|---|")
    for (label, figures), offset in zip(runs, offsets[0]):
        cells_text = " | ".join(base.fmt_range(*route) for route in figures["routes"])
        print(f"| {label} | {cells_text} | {base.fmt(offset)} |")
    print()

    # corrected round trip of each chip on each run
    intervals = []
    for label, figures in runs:
        row = []
        for chip in range(3):
            shift = corrections[chip] * T_EIGHTH
            low = pipeline + figures["out"][0] + board_low + figures["phases"][chip][0] - shift
            high = pipeline + figures["out"][1] + board_high + figures["phases"][chip][1] - shift
            row.append((low, high))
        intervals.append((label, row))
    low_all = min(low for _, row in intervals for low, _ in row)
    high_all = max(high for _, row in intervals for _, high in row)
    centre = (low_all + high_all) / 2
    setting = round(centre / T_EIGHTH)

    # chip A's far end from the setting, line by line, worst over the runs
    nominal = [pipeline + (figures["out"][0] + figures["out"][1]) / 2 + (board_low + board_high) / 2 +
               (middle(figures["phases"][1]) + middle(figures["phases"][2])) / 2 for _, figures in runs]
    rounding = (min(offsets[0]) + max(offsets[0])) / 2 - corrections[0] * T_EIGHTH
    spread = (max(offsets[0]) - min(offsets[0])) / 2
    placement = max(abs(rounding + spread), abs(rounding - spread)) - abs(rounding)
    setting_offset = max(nominal) - setting * T_EIGHTH
    if rounding < 0:
        setting_offset = setting * T_EIGHTH - min(nominal)
    own = max((figures["phases"][0][1] - figures["phases"][0][0]) / 2 +
              (figures["out"][1] - figures["out"][0]) / 2 for _, figures in runs)
    chips = (board_high - board_low) / 2
    residual = abs(rounding) + placement + setting_offset + own + chips
    print(f"Chip A's residual against ROUND_TRIP {setting} (ns)")
    print()
    print("| line | ns | source |")
    print("|---|---|---|")
    print(f"| correction rounded to 1/8 cycle | {base.fmt(abs(rounding))} | middle of chip A's offset from chips B and C "
          f"over the runs less {corrections[0]}/8 cycle |")
    print(f"| DCO A route spread over the runs | {base.fmt(placement)} | half the range of chip A's offset |")
    print(f"| ROUND_TRIP against chips B and C | {base.fmt(setting_offset)} | their middle less {setting}/8 cycle, "
          f"toward chip A |")
    print(f"| chip A's capture clock and forwarded clock within a run | {base.fmt(own)} | half their min-to-max width, "
          f"PLL phase error included |")
    print(f"| board difference between chips | {base.fmt(chips)} | half the width of the assumed board figures |")
    print(f"| residual | {base.fmt(residual)} | sum |")
    print(f"| tolerance, 3/8 cycle less d | {base.fmt(window)} | d = {base.fmt(d)} ns assumed |")
    print(f"| margin | {base.fmt(window - residual)} | |")
    print()

    print(f"Margin of each chip against one ROUND_TRIP of {setting} for every run "
          f"(ns, tolerance less the farther end of the corrected round trip from {base.fmt(setting * T_EIGHTH)} ns)")
    print()
    print("| run | " + " | ".join(f"chip {name}" for name in CHIPS) + " |")
    print("|---|---|---|---|")
    worst = None
    for label, row in intervals:
        margins = [window - max(abs(high - setting * T_EIGHTH), abs(low - setting * T_EIGHTH)) for low, high in row]
        worst = min(margins) if worst is None else min(worst, min(margins))
        print(f"| {label} | " + " | ".join(base.fmt(value) for value in margins) + " |")
    print()
    problems = []
    if derived != corrections:
        problems.append(f"the runs give corrections {derived}, the reset value is {corrections}")
    if worst < 0:
        problems.append(f"worst margin {base.fmt(worst)} ns")
    if window - residual < 0:
        problems.append(f"chip A's residual {base.fmt(residual)} ns exceeds {base.fmt(window)} ns")
    print(f"worst chip margin {base.fmt(worst)} ns, chip A line-by-line margin {base.fmt(window - residual)} ns: "
          f"{'FAIL: ' + '; '.join(problems) if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
