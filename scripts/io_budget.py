#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

COLUMNS = ["kind", "port", "site", "io_type", "hop", "net", "from_cell", "from_type", "from_port",
           "to_cell", "to_type", "to_port", "mode", "min_ns", "max_ns"]
KINDS = {"input", "output", "enable", "clock", "pointer"}
ASSUMED_COLUMNS = ["name", "min", "max", "unit", "meaning"]
CELLS_PATTERN = "/usr/*/share/trellis/database/ECP5/timing/speed_8/cells.json"

T_SYS = 1000 / 120
T_AUX = 10.0
T_BUS = 25.0
T_BIT = T_SYS / 2
DELAYF_TAPS = 127
# eye-centre rule of the capture section: half a bit in nominal taps, and the tap with no edge seen
HALF_BIT_TAPS = 83
NO_EDGE_TAP = 64
NOMINAL_TAP = 0.025
ROUND_TRIP_RESET = 76 / 8
# adc_serial with HALF_PERIOD 8: data and select change with the falling adc_sclk, 8 cycles before
# each rise, and adc_csb rises one cycle after the last fall
SERIAL_HALF = 8
TRIGGER_PULSE = 4
# the phase sampler takes 3 pointer bits at 4 phases of clk_sys
SAMPLER_FLOPS = 12
# lowest margin of one ROUND_TRIP for all three chips that a routed run may give (ns, as printed)
COMMON_ROUND_TRIP_FLOOR = -0.00


def fail(message):
    sys.exit(f"io_budget: {message}")


def read_delays(folder):
    path = os.path.join(folder, "io_delays.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1 is not the io_delays header")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[0] not in KINDS or not fields[4].isdigit():
                fail(f"{path}:{number} cannot be parsed")
            row = dict(zip(COLUMNS, fields))
            try:
                row["min"] = float(row["min_ns"])
                row["max"] = float(row["max_ns"])
            except ValueError:
                fail(f"{path}:{number} cannot be parsed")
            row["hop"] = int(row["hop"])
            rows.append(row)
    return rows


def read_log(folder):
    path = os.path.join(folder, "pnr.log")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path, errors="replace").read().splitlines()
    if "Info: Routing complete." not in lines:
        fail(f"{path} has no completed routing")
    if not lines or lines[-1] != "Info: Program finished normally.":
        fail(f"{path} does not end normally")
    # the last frequency block is the one after routing
    clocks = {}
    pattern = re.compile(r"Info: Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
    for line in lines[lines.index("Info: Routing complete."):]:
        if line.startswith("Info: Max frequency for clock"):
            match = pattern.fullmatch(line)
            if match is None:
                fail(f"{path}: cannot parse '{line}'")
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not clocks:
        fail(f"{path} reports no clock after routing")
    return clocks


def read_report(folder, rows, cells):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        report = json.load(open(path))
        timings = report["detailed_net_timings"]
    except (ValueError, KeyError):
        fail(f"{path} has no detailed net timings")
    # the timer gives the arrival at each sink, which is the route alone from a pad and the
    # route plus the slow clock to output from a flop
    timed = {}
    for net in timings:
        for end in net.get("endpoints", []):
            timed[(net["net"], end["cell"], end["port"])] = end["delay"]
    checked = 0
    for row in rows:
        if row["from_type"] == "TRELLIS_IO":
            launch = 0.0
        elif row["from_type"] == "TRELLIS_FF" and row["from_port"] == "Q":
            launch = cells["flop_q"][1]
        else:
            continue
        delay = timed.get((row["net"], row["to_cell"], row["to_port"]))
        if delay is None:
            continue
        if abs(max(delay) - launch - row["max"]) > 0.002:
            fail(f"{row['net']} to {row['to_cell']}.{row['to_port']}: {row['max']} ns in io_delays.tsv, "
                 f"{max(delay) - launch:.3f} ns in the report")
        checked += 1
    if checked == 0:
        fail(f"{path} times none of the connections in io_delays.tsv")
    return checked


def read_assumed(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    assumed = {}
    with open(path) as f:
        if f.readline().rstrip("\n").split("\t") != ASSUMED_COLUMNS:
            fail(f"{path}:1 is not the assumed-figures header")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in ("ns", "cycles") or not fields[4]:
                fail(f"{path}:{number} cannot be parsed")
            try:
                low, high = float(fields[1]), float(fields[2])
            except ValueError:
                fail(f"{path}:{number} cannot be parsed")
            if low > high:
                fail(f"{path}:{number} has its minimum above its maximum")
            assumed[fields[0]] = (low, high, fields[4])
    return assumed


# training takes a chip's lanes one cycle early when its capture clock lags its DCO ball by
# 4.0 to 8.0 ns and on their own cycle up to 2.5 ns (capture section, simulated at those lags)
FOLD_NONE_BELOW = 2.5
FOLD_ONE_FROM = 4.0
FOLD_ONE_TO = 8.0


def folded_cycles(phase):
    """Whole cycles that training takes off a chip's round trip for its capture clock's lag."""
    middle = (phase[0] + phase[1]) / 2
    if phase[1] <= FOLD_NONE_BELOW:
        return 0
    if FOLD_ONE_FROM <= phase[0] and phase[1] <= FOLD_ONE_TO:
        return 1
    fail(f"a capture clock {fmt(phase[0])} to {fmt(phase[1])} ns after its DCO ball lies outside the lags "
         f"whose sample the capture section gives (up to {FOLD_NONE_BELOW} ns, or {FOLD_ONE_FROM} to {FOLD_ONE_TO} ns)")


def read_corrections(path):
    """Reset value of ROUND_TRIP_CHIP from the bus package in eighths, chip A first."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    match = re.search(r"ROUND_TRIP_CHIP_RESET\s*=\s*\{\s*5'd(\d+)\s*,\s*5'd(\d+)\s*,\s*5'd(\d+)\s*\}",
                      open(path).read())
    if match is None:
        fail(f"{path} has no ROUND_TRIP_CHIP_RESET of three 5-bit fields")
    fields = [int(value) for value in reversed(match.groups())]
    return [value - 32 if value >= 16 else value for value in fields]


def read_cells(path):
    if path is None:
        found = sorted(glob.glob(CELLS_PATTERN))
        if not found:
            fail(f"no Trellis speed 8 timing database matches {CELLS_PATTERN}")
        path = found[0]
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    cells = json.load(open(path))

    def entry(cell, kind, **match):
        for item in cells.get(cell, []):
            if item.get("type") == kind and all(item.get(key) == value for key, value in match.items()):
                return item
        fail(f"{path} has no {kind} {match} for {cell}")

    def path_delay(cell, source, sink):
        item = entry(cell, "IOPath", from_pin=source, to_pin=sink)
        delays = item["rising"] + item["falling"]
        return min(delays) / 1000, max(delays) / 1000

    def setup_hold(cell, pin):
        item = entry(cell, "SetupHold", pin=pin)
        return max(item["setup"]) / 1000, max(item["hold"]) / 1000

    return {
        "database": path,
        "cmos_in": path_delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "cmos_out": path_delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
        "cmos_enable": path_delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD"),
        "lvds_in": path_delay("PIO:IOTYPE=LVDS", "PAD", "PADDI"),
        "lvds_out": path_delay("PIO:IOTYPE=LVDS", "PADDO", "PAD"),
        "flop_q": path_delay("SLOGICB", "CLK", "Q0"),
        "lut": path_delay("SLOGICB", "A0", "F0"),
        "flop_M": setup_hold("SLOGICB", "M0"),
        "flop_DI": setup_hold("SLOGICB", "DI0"),
        "iddr": setup_hold("IOLOGIC:MODE=IDDRX1F", "DI"),
        "oddr_q": path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
    }


def span(values):
    return min(value[0] for value in values), max(value[1] for value in values)


def fmt(value):
    return f"{value:.2f}"


def fmt_range(low, high):
    if abs(high - low) < 0.005:
        return fmt(low)
    return f"{fmt(low)} to {fmt(high)}"


class Budget:
    def __init__(self, title):
        self.title = title
        self.items = []
        self.margins = []

    def item(self, name, low, high, source):
        self.items.append((name, fmt_range(low, high), source))

    def text(self, name, value, source):
        self.items.append((name, value, source))

    def margin(self, name, value, rule):
        self.margins.append((name, value, rule))

    def worst(self):
        return min(value for _, value, _ in self.margins)

    def rst(self):
        lines = [f".. list-table:: {self.title}", "   :header-rows: 1", "   :widths: 50 18 32", "",
                 "   * - figure", "     - ns", "     - source"]
        for name, value, source in self.items:
            lines += [f"   * - {name}", f"     - {value}", f"     - {source}"]
        for name, value, rule in self.margins:
            lines += [f"   * - margin: {name}", f"     - {fmt(value)}", f"     - {rule}"]
        return "\n".join(lines) + "\n"


class Design:
    def __init__(self, rows, cells, assumed, corrections=(0, 0, 0)):
        self.rows = rows
        self.cells = cells
        self.assumed = assumed
        self.corrections = corrections

    def select(self, kind, port, **match):
        return [row for row in self.rows
                if row["kind"] == kind and row["port"] == port and all(row[key] == value for key, value in match.items())]

    def need(self, kind, port, **match):
        found = self.select(kind, port, **match)
        if not found:
            detail = "".join(f", {key} {value}" for key, value in match.items())
            fail(f"io_delays.tsv has no {kind} row for port {port}{detail}")
        return found

    def guess(self, name):
        if name not in self.assumed:
            fail(f"assumed figure {name} is missing")
        return self.assumed[name][0], self.assumed[name][1]

    def mean(self, name):
        return self.assumed[name][2] if name in self.assumed else name

    def add_assumed(self, budget, name, label=None, scale=1.0):
        low, high = self.guess(name)
        budget.item(label or name.replace("_", " "), low * scale, high * scale, f"assumed: {self.mean(name)}")

    def register_rows(self, port, kind):
        """Rows from the pad to a register input, or from a register output to the pad, with any LUT between."""
        rows = self.need(kind, port)
        paths = []
        if kind == "input":
            for first in [row for row in rows if row["hop"] == 1]:
                if first["to_type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
                    paths.append(((first["min"], first["max"]), first["to_cell"], first["to_port"]))
                elif first["to_type"] == "TRELLIS_COMB":
                    for second in rows:
                        if second["hop"] == 2 and second["from_cell"] == first["to_cell"] \
                                and second["to_type"] == "TRELLIS_FF":
                            lut = self.cells["lut"]
                            paths.append(((first["min"] + lut[0] + second["min"], first["max"] + lut[1] + second["max"]),
                                          second["to_cell"], second["to_port"]))
        else:
            for first in [row for row in rows if row["hop"] == 1]:
                if first["from_type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
                    paths.append(((first["min"], first["max"]), first["from_cell"], first["from_port"]))
                elif first["from_type"] == "TRELLIS_COMB":
                    for second in rows:
                        if second["hop"] == 2 and second["to_cell"] == first["from_cell"] \
                                and second["from_type"] == "TRELLIS_FF":
                            lut = self.cells["lut"]
                            paths.append(((first["min"] + lut[0] + second["min"], first["max"] + lut[1] + second["max"]),
                                          second["from_cell"], second["from_port"]))
        if not paths:
            fail(f"io_delays.tsv has no register on the {kind} path of {port}")
        return paths

    def clock_to(self, port, cell):
        rows = [row for row in self.need("clock", port) if row["to_cell"] == cell]
        if not rows:
            fail(f"io_delays.tsv has no clock row for {cell} of port {port}")
        return rows[0]

    def pll(self, reference_port):
        rows = self.need("clock", reference_port)
        reference = [row for row in rows if row["to_type"] == "EHXPLLL" and row["to_port"] == "CLKI"]
        feedback = [row for row in rows if row["to_type"] == "EHXPLLL" and row["to_port"] == "CLKFB"]
        if not reference or not feedback:
            fail(f"io_delays.tsv has no PLL reference and feedback rows for {reference_port}")
        return reference[0], feedback[0]

    def compensated(self, reference_port, io_type, registers):
        """Clock at the registers after the edge at the reference ball, with the PLL aligning CLKFB to CLKI."""
        reference, feedback = self.pll(reference_port)
        buffer = self.cells["lvds_in" if io_type == "LVDS" else "cmos_in"]
        error = self.guess("pll_phase_error")
        low = buffer[0] + reference["min"] + registers[0] - feedback["max"] + error[0]
        high = buffer[1] + reference["max"] + registers[1] - feedback["min"] + error[1]
        return low, high, reference, feedback, buffer


def lane_rows(design, chip):
    return [design.need("input", f"adc_lane[{12 * chip + lane}]", hop=1)[0] for lane in range(12)]


def lane_clock(design, chip):
    """clk_adc[k] at the chip's IDDRX1F, fast and slow."""
    return span([(row["min"], row["max"]) for row in
                 (design.clock_to(row["port"], row["to_cell"]) for row in lane_rows(design, chip))])


def pointer(design, chip):
    """The write pointer at the phase sampler flops after clk_adc[k] at the IDDRX1F and clk_sys at the
    trig_out flop: middle and half spread over the sampler flops, each at the fast and the slow corner."""
    port = f"adc_dco[{chip}]"
    rows = design.need("pointer", port)
    flop = design.cells["flop_q"]
    lut = design.cells["lut"]
    lanes = lane_clock(design, chip)
    reference = design.clock_to("trig_out", design.register_rows("trig_out", "output")[0][1])
    paths = []
    for first in [row for row in rows if row["hop"] == 1]:
        if first["from_type"] == "TRELLIS_FF" and first["from_port"] == "Q":
            sources = [(first["from_cell"], first["min"], first["max"])]
        elif first["from_type"] == "TRELLIS_COMB":
            sources = [(second["from_cell"], second["min"] + lut[0] + first["min"], second["max"] + lut[1] + first["max"])
                       for second in rows if second["hop"] == 2 and second["to_cell"] == first["from_cell"]
                       and second["from_type"] == "TRELLIS_FF"]
        else:
            sources = []
        if not sources:
            fail(f"io_delays.tsv: the pointer row of {port} into {first['to_cell']} starts at no flop")
        sampler = design.clock_to(port, first["to_cell"])
        for source, fast, slow in sources:
            clock = design.clock_to(port, source)
            paths.append((first["to_cell"], fast, slow,
                          clock["min"] - lanes[0] + flop[0] + fast - (sampler["min"] - reference["min"]),
                          clock["max"] - lanes[1] + flop[1] + slow - (sampler["max"] - reference["max"])))
    samplers = {path[0] for path in paths}
    if len(samplers) != SAMPLER_FLOPS:
        fail(f"io_delays.tsv has pointer rows into {len(samplers)} sampler flops of {port}, not {SAMPLER_FLOPS}")
    fast = [path[3] for path in paths]
    slow = [path[4] for path in paths]
    return {
        "route": (min(path[1] for path in paths), max(path[2] for path in paths)),
        "middle": ((min(fast) + max(fast)) / 2, (min(slow) + max(slow)) / 2),
        "spread": max(max(fast) - min(fast), max(slow) - min(slow)) / 2,
        "connections": len(paths),
    }


def measured(phase, pointer_figures):
    """Phase that training measures: the capture clock at the IDDRX1F with the pointer's middle."""
    return phase[0] + pointer_figures["middle"][0], phase[1] + pointer_figures["middle"][1]


def adc_lanes(design, budgets):
    cells = design.cells
    skew = design.guess("adc_lane_skew")
    loss = design.guess("adc_eye_loss")[1]
    taps = design.guess("delayf_tap")
    setup, hold = cells["iddr"]
    budget = Budget("ADC lanes at the IDDRX1F, per chip")
    phases = []
    worst_offset = 0.0
    unreachable = []
    for chip in range(3):
        data = lane_rows(design, chip)
        data_route = (min(row["min"] for row in data), max(row["max"] for row in data))
        insertion = lane_clock(design, chip)
        low, high, reference, feedback, buffer = design.compensated(f"adc_dco[{chip}]", "LVDS", insertion)
        phases.append((low, high))
        name = "ABC"[chip]
        budget.item(f"chip {name}: DCO ball to PLL reference pin", reference["min"], reference["max"], "run")
        budget.item(f"chip {name}: PLL output to the IDDRX1F clocks", *insertion, "run")
        budget.item(f"chip {name}: PLL output to its feedback pin", feedback["min"], feedback["max"], "run")
        budget.item(f"chip {name}: capture clock after the DCO edge at the ball", low, high,
                    "derived, with LVDS input buffer and PLL phase error")
        budget.item(f"chip {name}: lane ball to IDDRX1F route", *data_route, "run")
        centre_low = low - (buffer[1] + data_route[1]) - T_BIT / 2
        centre_high = high - (buffer[0] + data_route[0]) - T_BIT / 2
        offset, missed = eye_offset(centre_low, centre_high, skew, taps)
        missed = eye_offset(centre_low, centre_high, skew, (NOMINAL_TAP, NOMINAL_TAP))[1]
        budget.item(f"chip {name}: farthest sample from the eye centre", offset, offset, "derived, eye-centre rule")
        worst_offset = max(worst_offset, offset)
        if missed:
            unreachable.append(name)
    budget.item("LVDS input buffer", *cells["lvds_in"], "database")
    budget.text("IDDRX1F setup, hold", f"{fmt(setup)}, {fmt(hold)}", "database")
    design.add_assumed(budget, "adc_lane_skew", "lane transition against the DCO edge")
    design.add_assumed(budget, "adc_eye_loss", "eye closure at the balls")
    design.add_assumed(budget, "delayf_tap", "DELAYF tap delay")
    design.add_assumed(budget, "pll_phase_error", "PLL phase error")
    reach = "reachable on every chip" if not unreachable else f"out of range for some skews on chip {', '.join(unreachable)}"
    budget.text("eye centre at the nominal tap", reach, "derived, eye-centre rule")
    budget.margin("setup, worst lane", T_BIT / 2 - worst_offset - setup - loss / 2,
                  "half bit less offset, setup and half the eye loss")
    budget.margin("hold, worst lane", T_BIT / 2 - worst_offset - hold - loss / 2,
                  "half bit less offset, hold and half the eye loss")
    budgets.append(budget)
    return phases


def eye_offset(centre_low, centre_high, skew, taps):
    """Largest distance of the chosen delay from an eye centre, and whether any centre lies out of range."""
    worst = 0.0
    missed = False
    steps = 100
    for tap in (taps[0], NOMINAL_TAP, taps[1]):
        reach = DELAYF_TAPS * tap
        for i in range(steps + 1):
            base = centre_low + (centre_high - centre_low) * i / steps
            for j in range(steps + 1):
                lane = skew[0] + (skew[1] - skew[0]) * j / steps
                centre = (base - lane) % T_BIT
                if centre > reach:
                    missed = True
                edges = [edge for edge in (centre - T_BIT / 2 + k * T_BIT for k in range(-1, 3)) if 0 <= edge <= reach]
                if len(edges) >= 2:
                    chosen = (edges[0] + edges[1]) / 2
                elif len(edges) == 1:
                    up, down = edges[0] + HALF_BIT_TAPS * tap, edges[0] - HALF_BIT_TAPS * tap
                    if up <= reach:
                        chosen = up
                    elif down >= 0:
                        chosen = down
                    else:
                        chosen = reach if up - reach < -down else 0.0
                else:
                    chosen = NO_EDGE_TAP * tap
                distance = abs((chosen - centre + T_BIT / 2) % T_BIT - T_BIT / 2)
                worst = max(worst, distance)
    return worst, missed


def round_trip(design, budgets, phases):
    cells = design.cells
    forward = design.need("output", "sample_clk_out", hop=1)[0]
    oddr_clock = design.clock_to("sample_clk_out", forward["from_cell"])
    sampler = design.clock_to("trig_out", design.register_rows("trig_out", "output")[0][1])
    pipeline = design.guess("adc_pipeline")[0] * T_SYS
    board = [design.guess(name) for name in ("splitter_delay", "sample_clock_trace", "adc_clock_to_dco", "dco_trace")]
    out_low = oddr_clock["min"] + cells["oddr_q"][0] + forward["min"] + cells["lvds_out"][0] - sampler["max"]
    out_high = oddr_clock["max"] + cells["oddr_q"][1] + forward["max"] + cells["lvds_out"][1] - sampler["min"]
    budget = Budget("Forwarded sample clock and the round trip of each chip")
    budget.item("clk_sys to the ODDRX1F", oddr_clock["min"], oddr_clock["max"], "run")
    budget.item("ODDRX1F clock to output", *cells["oddr_q"], "database")
    budget.item("ODDRX1F to the ball", forward["min"], forward["max"], "run")
    budget.item("LVDS output buffer", *cells["lvds_out"], "database")
    budget.item("clk_sys at a fabric flop (trig_out register)", sampler["min"], sampler["max"], "run")
    budget.item("sample_clk_out edge after clk_sys at the flops", out_low, out_high, "derived")
    design.add_assumed(budget, "adc_pipeline", "ADC pipeline", scale=T_SYS)
    for name in ("splitter_delay", "sample_clock_trace", "adc_clock_to_dco", "dco_trace", "sampler_uncertainty"):
        design.add_assumed(budget, name)
    budget.item("pointer flop clock to output", *cells["flop_q"], "database")
    d = design.guess("sampler_uncertainty")[1]
    reset = ROUND_TRIP_RESET * T_SYS
    totals = []
    windows = []
    for chip, phase in enumerate(phases):
        name = "ABC"[chip]
        figures = pointer(design, chip)
        seen = measured(phase, figures)
        windows.append(3 * T_SYS / 8 - d - figures["spread"])
        budget.item(f"chip {name}: write pointer to the {SAMPLER_FLOPS} phase sampler flops, route", *figures["route"],
                    "run")
        budget.item(f"chip {name}: pointer change at the sampler flops after the capture clock at the IDDRX1F, middle",
                    *figures["middle"], "run and database, clock to output, route and the clocks of both flops")
        budget.item(f"chip {name}: half the spread of the pointer change over the sampler flops",
                    figures["spread"], figures["spread"], "run, the larger of the fast and the slow corner")
        shift = design.corrections[chip] * T_SYS / 8 + folded_cycles(phase) * T_SYS
        low = pipeline + out_low + sum(item[0] for item in board) + seen[0] - shift
        high = pipeline + out_high + sum(item[1] for item in board) + seen[1] - shift
        totals.append((low, high))
        budget.item(f"round trip R, chip {name}, less {folded_cycles(phase)} cycle taken by training "
                    f"and its correction of {design.corrections[chip]}/8 cycle",
                    low, high, "derived, with the capture clock of the lane budget, the pointer's middle and the "
                               "ROUND_TRIP_CHIP reset value")
    budget.item("ROUND_TRIP reset value 76", reset, reset, "capture section")
    for chip, (low, high) in enumerate(totals):
        budget.margin(f"chip {'ABC'[chip]} against ROUND_TRIP 76",
                      windows[chip] - max(abs(high - reset), abs(low - reset)),
                      "3/8 cycle less d and the chip's pointer spread, less the farther end of R from 9.5 cycles")
    # the best setting before rounding to an eighth, found on a 1 ps grid
    low_all = min(low for low, _ in totals)
    high_all = max(high for _, high in totals)
    settings = [low_all + (high_all - low_all) * step / 10000 for step in range(10001)]
    common = max(min(window - max(high - setting, setting - low) for window, (low, high) in zip(windows, totals))
                 for setting in settings) - T_SYS / 16
    budget.margin("one ROUND_TRIP for all three chips", common,
                  "the smallest margin of the three chips at the best setting, less half an eighth")
    budgets.append(budget)
    return common


def auxiliary(design, budgets):
    cells = design.cells
    buffer = cells["cmos_in"]
    output = design.guess("aux_output_delay")
    skew = design.guess("aux_board_skew")
    setup_worst = hold_worst = None
    routes = []
    clocks = []
    for channel in (0, 1):
        for bit in range(12):
            port = f"aux_data{channel}[{bit}]"
            for path, cell, pin in design.register_rows(port, "input"):
                clock = design.clock_to(port, cell)
                setup, hold = cells["flop_M" if pin == "M" else "flop_DI"]
                routes.append(path)
                clocks.append((clock["min"], clock["max"]))
                slack_setup = T_AUX + buffer[0] + clock["min"] - (output[1] + skew[1] + buffer[1] + path[1]) - setup
                slack_hold = output[0] + skew[0] + buffer[0] + path[0] - (buffer[1] + clock["max"]) - hold
                if setup_worst is None or slack_setup < setup_worst[0]:
                    setup_worst = (slack_setup, port)
                if hold_worst is None or slack_hold < hold_worst[0]:
                    hold_worst = (slack_hold, port)
    budget = Budget("Auxiliary inputs against aux_clk")
    budget.item("LVCMOS33 input buffer", *buffer, "database")
    budget.item("aux_clk ball through the primary clock network to the input flops", *span(clocks), "run")
    budget.item("aux_data ball to its input flop", *span(routes), "run")
    budget.text("input flop setup, hold", f"{fmt(cells['flop_M'][0])}, {fmt(cells['flop_M'][1])}", "database")
    design.add_assumed(budget, "aux_output_delay", "sensor data change after its clock edge")
    design.add_assumed(budget, "aux_board_skew", "data trace less clock trace")
    budget.margin(f"setup, worst {setup_worst[1]}", setup_worst[0], "10 ns less data arrival, plus clock arrival")
    budget.margin(f"hold, worst {hold_worst[1]}", hold_worst[0], "data arrival less clock arrival and hold")
    budgets.append(budget)


def pps(design, budgets):
    cells = design.cells
    buffer = cells["cmos_in"]
    budget = Budget("PPS input")
    budget.item("LVCMOS33 input buffer", *buffer, "database")
    arrivals = []
    for path, cell, _ in design.register_rows("gps_pps", "input"):
        clock = design.clock_to("gps_pps", cell)
        domain = "clk_aux" if "aux_clk" in clock["net"] else clock["net"].replace("$glbnet$", "")
        budget.item(f"ball to the first synchronizer flop in {domain}", *path, "run")
        arrivals.append((buffer[0] + path[0], buffer[1] + path[1]))
    if len(arrivals) < 2:
        fail("gps_pps reaches fewer than two synchronizers")
    design.add_assumed(budget, "pps_width", "PPS high time")
    low, high = span(arrivals)
    budget.margin("pulse width against two periods of clk_aux", design.guess("pps_width")[0] - 2 * T_AUX,
                  "high time less two 10 ns periods")
    budget.margin("spread of the pin delay against one sample", T_SYS - (high - low),
                  "8.33 ns less the spread over corners and both synchronizers")
    budgets.append(budget)


def host_bus(design, budgets):
    cells = design.cells
    buffer = cells["cmos_in"]
    clock_trace = design.guess("bus_clock_trace")
    trace = design.guess("bus_trace")
    output = design.guess("controller_output_delay")
    ports = [f"bus_ad[{bit}]" for bit in range(16)] + ["bus_cs_n", "bus_ale", "bus_rnw"]
    inputs = []
    for port in ports:
        for path, cell, pin in design.register_rows(port, "input"):
            clock = design.clock_to(port, cell)
            inputs.append((port, path, (clock["min"], clock["max"]), cells["flop_M" if pin == "M" else "flop_DI"]))
    insertion = span([clock for _, _, clock, _ in inputs])
    low, high, reference, feedback, _ = design.compensated("bus_clk", "LVCMOS33", insertion)
    budget = Budget("Host bus against bus_clk")
    budget.item("LVCMOS33 input buffer", *buffer, "database")
    budget.item("bus_clk ball to the PLL0 reference pin", reference["min"], reference["max"], "run")
    budget.item("PLL0 output to the bus flops", *insertion, "run")
    budget.item("PLL0 output to its feedback pin", feedback["min"], feedback["max"], "run")
    budget.item("clk_bus at the flops after the edge at the bus_clk ball", low, high,
                "derived, PLL0 aligning CLKFB to CLKI")
    budget.item("input ball to flop, with a LUT on the bus_cs_n enable path", *span([path for _, path, _, _ in inputs]),
                "run and database")
    setup_worst = hold_worst = None
    for port, path, _, (setup, hold) in inputs:
        slack_setup = T_BUS + clock_trace[0] + low - (output[1] + trace[1] + buffer[1] + path[1]) - setup
        slack_hold = output[0] + trace[0] + buffer[0] + path[0] - (clock_trace[1] + high) - hold
        if setup_worst is None or slack_setup < setup_worst[0]:
            setup_worst = (slack_setup, port)
        if hold_worst is None or slack_hold < hold_worst[0]:
            hold_worst = (slack_hold, port)

    # outputs from their flops, and the enable through the pad's inverting LUT
    out_cells = cells["cmos_out"]
    data = []
    for port in [f"bus_ad[{bit}]" for bit in range(16)] + ["bus_wait_n"]:
        for path, cell, _ in design.register_rows(port, "output"):
            clock = design.clock_to(port, cell)
            data.append((port, path, (clock["min"], clock["max"])))
    enables = []
    for port in [f"bus_ad[{bit}]" for bit in range(16)]:
        for path, cell, _ in design.register_rows(port, "enable"):
            clock = design.clock_to(port, cell)
            enables.append((port, path, (clock["min"], clock["max"])))
    flop = cells["flop_q"]
    shift = (low - insertion[0], high - insertion[1])
    data_low = min(clock[0] + shift[0] + flop[0] + path[0] for _, path, clock in data) + out_cells[0]
    data_high = max(clock[1] + shift[1] + flop[1] + path[1] for _, path, clock in data) + out_cells[1]
    enable_low = min(clock[0] + shift[0] + flop[0] + path[0] for _, path, clock in enables) + cells["cmos_enable"][0]
    enable_high = max(clock[1] + shift[1] + flop[1] + path[1] for _, path, clock in enables) + cells["cmos_enable"][1]
    worst_data = max(data, key=lambda item: item[2][1] + item[1][1])[0]
    budget.item("flop clock to output", *flop, "database")
    budget.item("output flop to ball", *span([path for _, path, _ in data]), "run")
    budget.item("LVCMOS33 output buffer", *out_cells, "database")
    budget.item("enable flop to ball through the inverting LUT", *span([path for _, path, _ in enables]),
                "run and database")
    budget.item("LVCMOS33 output enable and release", *cells["cmos_enable"], "database")
    budget.item("data and wait at the ball after the edge at the bus_clk ball", data_low, data_high, "derived")
    budget.item("bus_ad driven or released at the ball after the edge at the bus_clk ball", enable_low, enable_high,
                "derived")
    for name in ("bus_clock_trace", "bus_trace", "controller_output_delay", "controller_setup", "controller_hold",
                 "controller_release", "controller_drive"):
        design.add_assumed(budget, name)
    controller_setup = design.guess("controller_setup")[1]
    controller_hold = design.guess("controller_hold")[1]
    budget.margin(f"input setup, worst {setup_worst[1]}", setup_worst[0],
                  "25 ns plus clock arrival less controller output, trace, buffer and route")
    budget.margin(f"input hold, worst {hold_worst[1]}", hold_worst[0],
                  "controller output, trace, buffer and route less clock arrival and hold")
    budget.margin(f"output setup at the controller, worst {worst_data}",
                  T_BUS - (clock_trace[1] + max(data_high, enable_high) + trace[1]) - controller_setup,
                  "25 ns less the later of data and enable at the controller, less its setup")
    budget.margin("output hold at the controller", clock_trace[0] + data_low + trace[0] - controller_hold,
                  "earliest data change at the controller less its hold")
    budget.margin("turn-around into a read, controller off to FPGA on",
                  T_BUS + clock_trace[0] + enable_low - (design.guess("controller_release")[1] + trace[1]),
                  "FPGA drives after edge k + 1, controller released after edge k")
    budget.margin("turn-around after a read, FPGA off to controller on",
                  T_BUS + design.guess("controller_drive")[0] - (clock_trace[1] + enable_high + trace[1]),
                  "FPGA releases after edge j, controller drives after edge j + 1")
    budgets.append(budget)


def trigger(design, budgets):
    cells = design.cells
    paths = design.register_rows("trig_out", "output")
    path, cell, _ = paths[0]
    clock = design.clock_to("trig_out", cell)
    low, high, reference, feedback, _ = design.compensated("bus_clk", "LVCMOS33", (clock["min"], clock["max"]))
    pin_low = low + cells["flop_q"][0] + path[0] + cells["cmos_out"][0]
    pin_high = high + cells["flop_q"][1] + path[1] + cells["cmos_out"][1]
    budget = Budget("Trigger output")
    budget.item("PLL0 output to the trig_out flop", clock["min"], clock["max"], "run")
    budget.item("clk_sys at the flop after the edge at the bus_clk ball", low, high, "derived, as for the host bus")
    budget.item("flop clock to output", *cells["flop_q"], "database")
    budget.item("flop to ball", *path, "run")
    budget.item("LVCMOS33 output buffer", *cells["cmos_out"], "database")
    budget.item("trig_out edge after the clk_sys edge at the bus_clk ball", pin_low, pin_high, "derived")
    for name in ("output_width_distortion", "trigger_receiver_period", "trigger_receiver_setup",
                 "trigger_receiver_hold"):
        design.add_assumed(budget, name)
    budget.margin("pin delay spread against one cycle of fixed latency", T_SYS - (pin_high - pin_low),
                  "8.33 ns less the spread of the pin delay")
    width = TRIGGER_PULSE * T_SYS - design.guess("output_width_distortion")[1]
    budget.margin("shortest pulse seen by a 40 MHz receiver",
                  width - design.guess("trigger_receiver_period")[1] - design.guess("trigger_receiver_setup")[1]
                  - design.guess("trigger_receiver_hold")[1],
                  "4 cycles less distortion, one receiver period, setup and hold")
    budgets.append(budget)


def serial_port(design, budgets):
    cells = design.cells
    pins = {}
    for port in ["adc_sclk", "adc_sdata", "adc_csb[0]", "adc_csb[1]", "adc_csb[2]"]:
        path, cell, _ = design.register_rows(port, "output")[0]
        clock = design.clock_to(port, cell)
        pins[port] = (clock["min"] + cells["flop_q"][0] + path[0] + cells["cmos_out"][0],
                      clock["max"] + cells["flop_q"][1] + path[1] + cells["cmos_out"][1])
    skew = design.guess("serial_trace_skew")
    budget = Budget("ADC serial control port")
    for port, (low, high) in pins.items():
        budget.item(f"{port} at the ball after clk_sys at the PLL output", low, high, "run and database")
    for name in ("serial_trace_skew", "adc_serial_setup", "adc_serial_hold", "adc_select_setup", "adc_select_hold"):
        design.add_assumed(budget, name)
    clock = pins["adc_sclk"]
    data = pins["adc_sdata"]
    select = span([pins[f"adc_csb[{chip}]"] for chip in range(3)])
    budget.margin("adc_sdata setup", SERIAL_HALF * T_SYS + clock[0] - data[1] - skew[1] - design.guess("adc_serial_setup")[1],
                  "8 cycles from the falling to the rising adc_sclk")
    budget.margin("adc_sdata hold", SERIAL_HALF * T_SYS + data[0] - clock[1] + skew[0] - design.guess("adc_serial_hold")[1],
                  "8 cycles from the rising to the falling adc_sclk")
    budget.margin("adc_csb setup", SERIAL_HALF * T_SYS + clock[0] - select[1] - skew[1] - design.guess("adc_select_setup")[1],
                  "8 cycles from adc_csb low to the first rising adc_sclk")
    budget.margin("adc_csb hold", (SERIAL_HALF + 1) * T_SYS + select[0] - clock[1] + skew[0]
                  - design.guess("adc_select_hold")[1], "9 cycles from the last rising adc_sclk to adc_csb high")
    budgets.append(budget)


def main():
    parser = argparse.ArgumentParser(description="Prints the timing budget of every external interface of a routed run.")
    parser.add_argument("run", help="routed run folder with io_delays.tsv, pnr.log and report.json")
    parser.add_argument("--assumed", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "io_budget_assumed.tsv"))
    parser.add_argument("--cells", default=None, help="Trellis speed 8 cells.json")
    parser.add_argument("--package", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                           "rtl", "bus", "bus_pkg.sv"))
    args = parser.parse_args()

    rows = read_delays(args.run)
    clocks = read_log(args.run)
    cells = read_cells(args.cells)
    checked = read_report(args.run, rows, cells)
    design = Design(rows, cells, read_assumed(args.assumed), read_corrections(args.package))

    budgets = []
    phases = adc_lanes(design, budgets)
    common = round_trip(design, budgets, phases)
    auxiliary(design, budgets)
    pps(design, budgets)
    host_bus(design, budgets)
    trigger(design, budgets)
    serial_port(design, budgets)

    failing = [name for name, (_, verdict, _) in clocks.items() if verdict != "PASS"]
    print(f".. run {os.path.normpath(args.run)}: {len(rows)} connections, {checked} of them equal to the timer's report,"
          f" clocks {'all PASS' if not failing else 'FAIL ' + ' '.join(failing)}, cells from {cells['database']}")
    print()
    for budget in budgets:
        print(budget.rst())
    print("Worst margin of each budget (ns)", file=sys.stderr)
    for budget in budgets:
        flag = "  NEGATIVE" if budget.worst() < 0 else ""
        print(f"  {budget.title}: {fmt(budget.worst())}{flag}", file=sys.stderr)
    # the margin of one ROUND_TRIP for all three chips must not fall below the figure that the
    # layout kept before the pointer routes to the phase samplers were locked
    if round(common, 2) < COMMON_ROUND_TRIP_FLOOR:
        fail(f"one ROUND_TRIP for all three chips has a margin of {fmt(common)} ns, below the floor of "
             f"{fmt(COMMON_ROUND_TRIP_FLOOR)} ns")


if __name__ == "__main__":
    main()
