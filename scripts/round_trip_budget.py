#!/usr/bin/env python3
import argparse
import os
import sys

import io_budget as base

T_EIGHTH = base.T_SYS / 8
CHIPS = "ABC"


def fail(message):
    sys.exit(f"round_trip_budget: {message}")


# the routed delay of a locked sampler route may differ from the pre-route step's sum of pip
# delays by the rounding of its figures (ns)
ROUTE_TOLERANCE = 0.005


def check_sampler_routes(folder, rows):
    """The pre-route step's locked routes from the write pointers to the phase-sampler flops must be
    the ones that were routed: one row for each of the 36 sampler flops, at its routed delay."""
    record = os.path.join(folder, "sampler_routes.tsv")
    if not os.path.isfile(record):
        fail(f"{record} is missing, so the pointer routes to the phase samplers were not locked")
    lines = open(record).read().splitlines()
    if not lines or lines[0] != "chip\tnet\tsink cell\tport\tsink\tnew pips\tslow-corner arrival (ns)":
        fail(f"{record} cannot be parsed")
    locked = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[4] not in ("sampler", "other"):
            fail(f"{record}:{number} cannot be parsed")
        try:
            arrival = float(fields[6])
        except ValueError:
            fail(f"{record}:{number} cannot be parsed")
        if fields[4] == "sampler":
            locked[fields[2]] = arrival
    routed = {row["to_cell"]: row["max"] for row in rows if row["kind"] == "pointer" and row["hop"] == 1}
    if len(locked) != 3 * base.SAMPLER_FLOPS or set(locked) != set(routed):
        fail(f"{record} locks {len(locked)} sampler flops, the run's pointer rows reach {len(routed)}, "
             f"and the two lists differ")
    for cell, arrival in sorted(locked.items()):
        if abs(routed[cell] - arrival) > ROUTE_TOLERANCE:
            fail(f"{folder}: the pointer reaches {cell} in {routed[cell]:.3f} ns, its locked route gives "
                 f"{arrival:.3f} ns")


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
    check_sampler_routes(folder, rows)
    pointers = [base.pointer(design, chip) for chip in range(3)]
    return {"phases": phases, "pointers": pointers, "seen": [base.measured(phase, figures) for phase, figures in
                                                             zip(phases, pointers)],
            "routes": [(row["min"], row["max"]) for row in routes], "out": (out_low, out_high)}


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

    def window(figures, chip):
        return 3 * base.T_SYS / 8 - d - figures["pointers"][chip]["spread"]

    # chip offset against the middle of chips B and C in each run
    def middle(interval):
        return (interval[0] + interval[1]) / 2

    # each chip's measured phase (capture clock and pointer middle) against the middle of chips
    # B and C's, less the cycle that training takes off a long lag
    offsets = {chip: [] for chip in range(3)}
    raw = []
    for _, figures in runs:
        reference = (middle(figures["seen"][1]) + middle(figures["seen"][2])) / 2
        raw.append(middle(figures["phases"][0]) - (middle(figures["phases"][1]) + middle(figures["phases"][2])) / 2)
        for chip in range(3):
            folds = base.folded_cycles(figures["phases"][chip]) - \
                round((base.folded_cycles(figures["phases"][1]) + base.folded_cycles(figures["phases"][2])) / 2)
            offsets[chip].append(middle(figures["seen"][chip]) - reference - folds * base.T_SYS)
    derived = [round((min(values) + max(values)) / 2 / T_EIGHTH) for values in offsets.values()]

    print(f"Round trip of each chip over {len(runs)} routed runs, corrections {corrections} eighths "
          f"(ROUND_TRIP_CHIP reset value), derived {derived}")
    print()
    print("DCO ball to PLL reference pin (ns)")
    print()
    print("| run | " + " | ".join(f"chip {name}" for name in CHIPS) + " | chip A capture clock after B and C's |"
          " chip A measured phase after B and C's, less the cycle taken by training |")
    print("|---|---|---|---|---|---|")
    for (label, figures), offset, lag in zip(runs, offsets[0], raw):
        cells_text = " | ".join(base.fmt_range(*route) for route in figures["routes"])
        print(f"| {label} | {cells_text} | {base.fmt(lag)} | {base.fmt(offset)} |")
    print()
    print(f"Write pointer at the {base.SAMPLER_FLOPS} phase sampler flops of each chip (ns): route, pointer change "
          f"after the capture clock at the IDDRX1F (middle, fast to slow corner, flop clock to output "
          f"{base.fmt_range(*cells['flop_q'])} included) and half its spread over the flops")
    print()
    print("| run | " + " | ".join(f"chip {name} route | chip {name} middle | chip {name} spread" for name in CHIPS) + " |")
    print("|---|" + "---|" * 9)
    for label, figures in runs:
        print(f"| {label} | " + " | ".join(f"{base.fmt_range(*item['route'])} | {base.fmt_range(*item['middle'])} | "
                                           f"{base.fmt(item['spread'])}" for item in figures["pointers"]) + " |")
    print()

    # corrected round trip of each chip on each run
    intervals = []
    for label, figures in runs:
        row = []
        for chip in range(3):
            shift = corrections[chip] * T_EIGHTH + base.folded_cycles(figures["phases"][chip]) * base.T_SYS
            low = pipeline + figures["out"][0] + board_low + figures["seen"][chip][0] - shift
            high = pipeline + figures["out"][1] + board_high + figures["seen"][chip][1] - shift
            row.append((low, high))
        intervals.append((label, row))
    low_all = min(low for _, row in intervals for low, _ in row)
    high_all = max(high for _, row in intervals for _, high in row)
    centre = (low_all + high_all) / 2
    setting = round(centre / T_EIGHTH)

    # chip A's far end from the setting, line by line, worst over the runs
    nominal = [pipeline + (figures["out"][0] + figures["out"][1]) / 2 + (board_low + board_high) / 2 +
               (middle(figures["seen"][1]) + middle(figures["seen"][2])) / 2 for _, figures in runs]
    rounding = (min(offsets[0]) + max(offsets[0])) / 2 - corrections[0] * T_EIGHTH
    spread = (max(offsets[0]) - min(offsets[0])) / 2
    placement = max(abs(rounding + spread), abs(rounding - spread)) - abs(rounding)
    setting_offset = max(nominal) - setting * T_EIGHTH
    if rounding < 0:
        setting_offset = setting * T_EIGHTH - min(nominal)
    own = max((figures["seen"][0][1] - figures["seen"][0][0]) / 2 +
              (figures["out"][1] - figures["out"][0]) / 2 for _, figures in runs)
    chips = (board_high - board_low) / 2
    residual = abs(rounding) + placement + setting_offset + own + chips
    spread_a = max(figures["pointers"][0]["spread"] for _, figures in runs)
    window_a = 3 * base.T_SYS / 8 - d - spread_a
    print(f"Chip A's residual against ROUND_TRIP {setting} (ns)")
    print()
    print("| line | ns | source |")
    print("|---|---|---|")
    print(f"| correction rounded to 1/8 cycle | {base.fmt(abs(rounding))} | middle of chip A's offset from chips B and C "
          f"over the runs less {corrections[0]}/8 cycle |")
    print(f"| DCO A route and pointer spread over the runs | {base.fmt(placement)} | half the range of chip A's "
          f"offset |")
    print(f"| ROUND_TRIP against chips B and C | {base.fmt(setting_offset)} | their middle less {setting}/8 cycle, "
          f"toward chip A |")
    print(f"| chip A's capture clock, pointer middle and forwarded clock within a run | {base.fmt(own)} | half their "
          f"min-to-max width, PLL phase error included |")
    print(f"| board difference between chips | {base.fmt(chips)} | half the width of the assumed board figures |")
    print(f"| residual | {base.fmt(residual)} | sum |")
    print(f"| tolerance, 3/8 cycle less d | {base.fmt(window_a)} | d = {base.fmt(d)} ns assumed plus chip A's pointer "
          f"spread of {base.fmt(spread_a)} ns (worst run) |")
    print(f"| margin | {base.fmt(window_a - residual)} | |")
    print()

    print(f"Margin of each chip against one ROUND_TRIP of {setting} for every run "
          f"(ns, tolerance less the farther end of the corrected round trip from {base.fmt(setting * T_EIGHTH)} ns)")
    print()
    print("| run | " + " | ".join(f"chip {name}" for name in CHIPS) + " |")
    print("|---|---|---|---|")
    worst = None
    for (label, row), (_, figures) in zip(intervals, runs):
        margins = [window(figures, chip) - max(abs(high - setting * T_EIGHTH), abs(low - setting * T_EIGHTH))
                   for chip, (low, high) in enumerate(row)]
        worst = min(margins) if worst is None else min(worst, min(margins))
        print(f"| {label} | " + " | ".join(base.fmt(value) for value in margins) + " |")
    print()

    # releases 1.0 and 2.0: no correction, so chip A is 2/8 cycle off the others
    plain = []
    for label, figures in runs:
        row = []
        for chip in range(3):
            shift = base.folded_cycles(figures["phases"][chip]) * base.T_SYS
            row.append((pipeline + figures["out"][0] + board_low + figures["seen"][chip][0] - shift,
                        pipeline + figures["out"][1] + board_high + figures["seen"][chip][1] - shift))
        plain.append((figures, row))
    plain_low = min(low for _, row in plain for low, _ in row)
    plain_high = max(high for _, row in plain for _, high in row)
    plain_setting = round((plain_low + plain_high) / 2 / T_EIGHTH)
    plain_worst = min(window(figures, chip) - max(abs(high - plain_setting * T_EIGHTH),
                                                  abs(low - plain_setting * T_EIGHTH))
                      for figures, row in plain for chip, (low, high) in enumerate(row))
    print(f"Without corrections (releases 1.0 and 2.0), best ROUND_TRIP {plain_setting}: worst chip margin "
          f"{base.fmt(plain_worst)} ns")
    print()
    problems = []
    if derived != corrections:
        problems.append(f"the runs give corrections {derived}, the reset value is {corrections}")
    if worst < 0:
        problems.append(f"worst margin {base.fmt(worst)} ns")
    if window_a - residual < 0:
        problems.append(f"chip A's residual {base.fmt(residual)} ns exceeds {base.fmt(window_a)} ns")
    print(f"worst chip margin {base.fmt(worst)} ns, chip A line-by-line margin {base.fmt(window_a - residual)} ns: "
          f"{'FAIL: ' + '; '.join(problems) if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
