#!/usr/bin/env python3
"""Derives the shape-trigger area and the release-1 ring from one template filter's counts."""
import argparse
import collections
import itertools
import json
import math
import os
import re
import subprocess
import sys
import tempfile

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
PIN_TABLE = "doc/spec/pin_table.rst"

# bel offsets inside a 9-column DSP or EBR group, as nextpnr-ecp5 places the bels
MULT_OFFSETS = (0, 1, 4, 5)
EBR_OFFSETS = (0, 2, 4, 6)

FILTERS = 3
SECOND_BANK = 0.10
OCCUPANCY = 0.70
AREA_MULTS = 84
AREA_EBRS = 12
LEFT_STRIP = 20
LUTS_PER_TILE = 8

# 0.31 ns a tile, with about 2.1 ns of clock-to-out, setup and one LUT on every stage
NS_PER_TILE = 0.31
CELL_NS = 2.1
PERIODS = {"clk_sys": 8.33, "clk_sdram": 10.0, "clk_aux": 10.0, "clk_bus": 25.0}

# release-1 units: hierarchy prefix, LUT estimate scaled to the build's 21,200, EBRs, MULTs
RELEASE1_LUTS = 21200
UNITS = collections.OrderedDict([
    ("capture_a", ("u_capture.chip_capture[0]", 800, 0, 0)),
    ("capture_b", ("u_capture.chip_capture[1]", 800, 0, 0)),
    ("capture_c", ("u_capture.chip_capture[2]", 800, 0, 0)),
    ("capture_aux", ("u_capture_aux", 400, 0, 0)),
    ("merge_pmt0", ("u_dsp_merge.pmt[0]", 1200, 0, 2)),
    ("merge_pmt1", ("u_dsp_merge.pmt[1]", 1200, 0, 2)),
    ("merge_pmt2", ("u_dsp_merge.pmt[2]", 1200, 0, 2)),
    ("merge_aux", ("u_dsp_merge.aux", 1200, 0, 2)),
    ("triggers", ("u_dsp_trigger", 7000, 4, 0)),
    ("slots", ("u_store", 2000, 64, 0)),
    ("muon", ("u_muon", 3000, 20, 0)),
    ("sdram", ("u_sdram", 3900, 8, 0)),
    ("bus", ("u_bus", 2500, 4, 0)),
])


def device():
    tiles = json.load(open(DATABASE))
    plc_rows, plc_cols = set(), set()
    mult_rows, ebr_rows = set(), set()
    dsp_groups, ebr_groups = set(), set()
    for name, tile in tiles.items():
        m = re.search(r"R(\d+)C(\d+)", name.split(":")[0])
        row, col = int(m.group(1)), int(m.group(2))
        if tile["type"] == "PLC2":
            plc_rows.add(row)
            plc_cols.add(col)
        elif tile["type"] == "MIB_DSP0":
            mult_rows.add(row)
            dsp_groups.add(col)
        elif tile["type"] == "MIB_EBR1":
            ebr_rows.add(row)
            ebr_groups.add(col - 1)
    mults = sorted((g + o, r) for r in mult_rows for g in dsp_groups for o in MULT_OFFSETS)
    ebrs = sorted((g + o, r) for r in ebr_rows for g in ebr_groups for o in EBR_OFFSETS)
    return {
        "plc_rows": sorted(plc_rows), "plc_cols": sorted(plc_cols),
        "mult_rows": sorted(mult_rows), "ebr_rows": sorted(ebr_rows),
        "groups": sorted(dsp_groups), "mults": mults, "ebrs": ebrs,
    }


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def count(dev, boxes):
    tiles = sum(1 for y in dev["plc_rows"] for x in dev["plc_cols"] if any(inside(x, y, b) for b in boxes))
    mults = sum(1 for x, y in dev["mults"] if any(inside(x, y, b) for b in boxes))
    ebrs = sum(1 for x, y in dev["ebrs"] if any(inside(x, y, b) for b in boxes))
    return tiles, mults, ebrs


def plc_rows_in(dev, y0, y1):
    return sum(1 for y in dev["plc_rows"] if y0 <= y <= y1)


def need_tiles(filter_counts):
    luts, ffs, ebrs, mults = filter_counts
    cells = FILTERS * (1 + SECOND_BANK) * max(luts, ffs)
    return math.ceil(cells / OCCUPANCY / LUTS_PER_TILE)


def grow(dev, low, high, floor, ceiling, columns, need, order):
    """Adds rows to [low, high] until it holds need tiles: "down" fills the bottom side first, "both" alternates."""
    step = 0
    while plc_rows_in(dev, low, high) * columns < need and (low > floor or high < ceiling):
        down = high < ceiling and (order == "down" or step % 2 == 0 or low <= floor)
        if down:
            high += 1
        else:
            low -= 1
        step += 1
    return low, high


def block_shape(dev, need):
    x0 = dev["plc_cols"][0] + LEFT_STRIP
    per_row = AREA_MULTS // 2
    row_mults = sorted(x for x, y in dev["mults"] if y == dev["mult_rows"][1] and x >= x0)
    x1 = row_mults[per_row - 1]
    upper, lower = dev["mult_rows"][1], dev["mult_rows"][2]
    above = max(r for r in dev["ebr_rows"] if r < upper)
    below = min(r for r in dev["ebr_rows"] if r > lower)
    columns = x1 - x0 + 1
    # the bottom band keeps both lower EBR rows, so the block grows upward once it reaches them
    y0, y1 = grow(dev, upper, lower, above + 1, below - 1, columns, need, "down")
    area = {"shape": (x0, y0, x1, y1)}
    right = dev["plc_cols"][-1]
    top, bottom = dev["plc_rows"][0], dev["plc_rows"][-1]
    parts = collections.OrderedDict([
        ("left strip", (dev["plc_cols"][0], top, x0 - 1, bottom)),
        ("right strip", (x1 + 1, top, right, bottom)),
        ("top band", (x0, top, x1, y0 - 1)),
        ("bottom band", (x0, y1 + 1, x1, bottom)),
    ])

    # every filter takes 14 multipliers of each row, the shape in which it was timed out of context
    row_mults = row_mults[:per_row]
    share = per_row // FILTERS
    edges = [x0] + [(row_mults[share * i - 1] + row_mults[share * i]) // 2 + 1 for i in range(1, FILTERS)] + [x1 + 1]
    filters = collections.OrderedDict(
        (f"slice{i}", [(edges[i], y0, edges[i + 1] - 1, y1)]) for i in range(FILTERS))
    return area, parts, filters


def band_shape(dev, need):
    per_row = AREA_MULTS // 3
    groups_per_band = per_row // len(MULT_OFFSETS)
    # strip widths in the ratio of the LVDS pairs on each edge
    lanes_left, lanes_right = 27, 13
    best = None
    for start in range(len(dev["groups"]) - groups_per_band + 1):
        x0 = dev["groups"][start]
        x1 = dev["groups"][start + groups_per_band - 1] + 8
        left = x0 - dev["plc_cols"][0]
        right = dev["plc_cols"][-1] - x1
        if left < LEFT_STRIP or right < 1:
            continue
        score = abs(left / right - lanes_left / lanes_right)
        if best is None or score < best[0]:
            best = (score, x0, x1)
    _, x0, x1 = best
    columns = x1 - x0 + 1
    per_band = math.ceil(need / 3)
    bounds = [dev["plc_rows"][0]] + [r + 1 for r in dev["ebr_rows"][:2]]
    ceilings = [r - 1 for r in dev["ebr_rows"][:3]]
    area = collections.OrderedDict()
    for index, row in enumerate(dev["mult_rows"]):
        y0, y1 = grow(dev, row, row, bounds[index], ceilings[index], columns, per_band, "both")
        area[f"shape_band{index}"] = (x0, y0, x1, y1)

    # the middle band reaches down to the next EBR row when the bands hold too few EBRs
    if count(dev, list(area.values()))[2] < AREA_EBRS:
        x0, y0, x1, y1 = area["shape_band1"]
        area["shape_band1"] = (x0, y0, x1, dev["ebr_rows"][1])

    right = dev["plc_cols"][-1]
    low = max(b[3] for b in area.values())
    top, bottom = dev["plc_rows"][0], dev["plc_rows"][-1]
    parts = collections.OrderedDict([
        ("left strip", (dev["plc_cols"][0], top, x0 - 1, low)),
        ("right strip", (x1 + 1, top, right, low)),
        ("bottom band", (dev["plc_cols"][0], low + 1, right, bottom)),
    ])
    bands = [area[f"shape_band{i}"] for i in range(3)]
    if plc_rows_in(dev, top, bands[0][1] - 1):
        parts["top strip"] = (x0, top, x1, bands[0][1] - 1)
    for index in range(len(bands) - 1):
        gap = (x0, bands[index][3] + 1, x1, bands[index + 1][1] - 1)
        if plc_rows_in(dev, gap[1], gap[3]):
            parts[("upper", "lower")[index] + " inner strip"] = gap
    filters = collections.OrderedDict((f"band{i}", [box]) for i, box in enumerate(bands))
    return area, parts, filters


def pins():
    sites = collections.defaultdict(list)
    for line in open(PIN_TABLE):
        fields = line.split()
        if len(fields) >= 7 and re.match(r"P[LRTB]\d+[A-D]$", fields[6]):
            sites[fields[0]] = fields[6]
    return sites


def pin_tile(site):
    side, number = site[1], int(re.match(r"P[LRTB](\d+)", site).group(1))
    return {"L": (0, number), "R": (125, number), "T": (number, 0), "B": (number, 95)}[side]


def centroid(sites, prefix):
    points = [pin_tile(s) for p, s in sites.items() if re.match(prefix, p)]
    return (round(sum(x for x, _ in points) / len(points)), round(sum(y for _, y in points) / len(points)))


def anchors(dev, shape_name, area, sites):
    """Where each unit sits: beside its pins, or where its EBR rows and partners are."""
    a = collections.OrderedDict()
    a["capture_a"] = centroid(sites, r"adc_lane\[([0-9]|1[01])\]")
    a["capture_b"] = centroid(sites, r"adc_lane\[(1[2-9]|2[0-3])\]")
    a["capture_c"] = centroid(sites, r"adc_lane\[(29|3[0-5])\]|adc_dco\[2\]")
    a["capture_aux"] = centroid(sites, r"aux_data0|aux_clk")
    boxes = list(area.values())
    free = [m for m in dev["mults"] if not any(inside(*m, b) for b in boxes)]
    for merge, capture in (("merge_pmt0", "capture_a"), ("merge_pmt1", "capture_b"),
                           ("merge_pmt2", "capture_c"), ("merge_aux", "capture_aux")):
        x, y = a[capture]
        a[merge] = min(free, key=lambda m: abs(m[0] - x) + abs(m[1] - y))
    a["bus"] = centroid(sites, r"bus_")
    a["trig_out"] = pin_tile(sites["trig_out"])
    a["adc_serial"] = centroid(sites, r"adc_(sclk|sdata|csb)")
    a["pps"] = pin_tile(sites["gps_pps"])
    a["flash"] = centroid(sites, r"flash_")
    a["sdram"] = centroid(sites, r"sdram_")
    a["timestamp"] = a["bus"]
    a["slots"] = (50, 76)
    a["triggers"] = (40, 74)
    a["muon"] = (40, 20) if shape_name == "block" else (12, 22)
    for unit, (x, y) in a.items():
        a[unit] = nearest_outside(x, y, boxes)
    return a


def nearest_outside(x, y, boxes):
    x = min(max(x, 2), 124)
    y = min(max(y, 2), 93)
    best = None
    for dx in range(-125, 126):
        for px in (x + dx,):
            if not 2 <= px <= 124:
                continue
            for py in range(2, 94):
                if any(inside(px, py, b) for b in boxes):
                    continue
                d = abs(dx) + abs(py - y)
                if best is None or d < best[0]:
                    best = (d, px, py)
    return best[1], best[2]


def ring_distance(start, end, boxes):
    """Shortest Manhattan path in tiles that keeps out of the area and off the I/O ring."""
    width, height = 125, 94
    blocked = [[any(inside(x, y, b) for b in boxes) for x in range(width)] for y in range(height)]
    seen = {start: 0}
    queue = collections.deque([start])
    while queue:
        x, y = queue.popleft()
        if (x, y) == end:
            return seen[(x, y)]
        for nx, ny in ((x + 1, y), (x - 1, y), (x, y + 1), (x, y - 1)):
            if 2 <= nx < width and 2 <= ny < height and not blocked[ny][nx] and (nx, ny) not in seen:
                seen[(nx, ny)] = seen[(x, y)] + 1
                queue.append((nx, ny))
    return None


# signal groups between release-1 units: name, from, to, clock, bits
CROSSINGS = [
    ("merged samples, photomultiplier 0", "merge_pmt0", "triggers", "clk_sys", 18),
    ("merged samples, photomultiplier 1", "merge_pmt1", "triggers", "clk_sys", 18),
    ("merged samples, photomultiplier 2", "merge_pmt2", "triggers", "clk_sys", 18),
    ("calibrated auxiliary samples", "merge_aux", "triggers", "clk_sys", 28),
    ("merged samples to the muon buffer, photomultiplier 0", "merge_pmt0", "muon", "clk_sys", 18),
    ("merged samples to the muon buffer, photomultiplier 1", "merge_pmt1", "muon", "clk_sys", 18),
    ("merged samples to the muon buffer, photomultiplier 2", "merge_pmt2", "muon", "clk_sys", 18),
    ("raw samples, chip A", "capture_a", "slots", "clk_sys", 25),
    ("raw samples, chip B", "capture_b", "slots", "clk_sys", 25),
    ("raw samples, chip C", "capture_c", "slots", "clk_sys", 25),
    ("auxiliary samples", "capture_aux", "slots", "clk_sys", 52),
    ("trigger accept, type, samples", "triggers", "slots", "clk_sys", 72),
    ("trigger line", "triggers", "trig_out", "clk_sys", 1),
    ("trigger accept to the timestamp", "triggers", "timestamp", "clk_sys", 1),
    ("reference timestamp", "timestamp", "slots", "clk_sys", 70),
    ("configuration to capture A and B", "bus", "capture_b", "clk_sys", 64),
    ("configuration to capture C", "bus", "capture_c", "clk_sys", 64),
    ("configuration to merge and triggers", "bus", "triggers", "clk_sys", 400),
    ("configuration to merge, photomultiplier 2", "bus", "merge_pmt2", "clk_sys", 90),
    ("chip status, chip C", "capture_c", "bus", "clk_sys", 40),
    ("ADC serial port, chip C", "capture_c", "adc_serial", "clk_sys", 3),
    ("slot read data to the write DMA and SDRAM", "slots", "sdram", "clk_sdram", 40),
    ("SDRAM read data to the readout FIFO", "sdram", "bus", "clk_sdram", 34),
    ("muon and histogram reads", "muon", "bus", "clk_sys", 30),
    ("flash bridge", "bus", "flash", "clk_bus", 3),
]


def stages(distance, clock):
    reach = (PERIODS[clock] - CELL_NS) / NS_PER_TILE
    return max(0, math.ceil(distance / reach) - 1), reach


def share_filters(shares, merges):
    """Gives each photomultiplier the share of the area nearest its merge, keeping the longest feed short."""
    def gap(point, boxes):
        x, y = point
        return min(max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]) for b in boxes)
    names = list(shares)
    best = min(itertools.permutations(names),
               key=lambda order: (max(gap(m, shares[n]) for m, n in zip(merges, order)),
                                  sum(gap(m, shares[n]) for m, n in zip(merges, order))))
    return collections.OrderedDict((f"filter{p}", shares[n]) for p, n in enumerate(best))


def assign(parts, where):
    result = collections.OrderedDict()
    for unit, (x, y) in where.items():
        for name, box in parts.items():
            if inside(x, y, box):
                result[unit] = name
                break
        else:
            result[unit] = "-"
    return result


def evaluate(dev, name, area, parts, filters, filter_counts, sites):
    need = need_tiles(filter_counts)
    tiles, mults, ebrs = count(dev, list(area.values()))
    luts = FILTERS * (1 + SECOND_BANK) * filter_counts[0]
    ffs = FILTERS * (1 + SECOND_BANK) * filter_counts[1]
    where = anchors(dev, name, area, sites)
    placed = assign(parts, where)
    filters = share_filters(filters, [where[f"merge_pmt{p}"] for p in range(FILTERS)])
    scale = RELEASE1_LUTS / sum(u[1] for u in UNITS.values())
    load = collections.Counter()
    for unit, (_, lut, _, _) in UNITS.items():
        load[placed[unit]] += lut * scale
    part_rows = []
    for part, box in parts.items():
        p_tiles, p_mults, p_ebrs = count(dev, [box])
        part_rows.append((part, box, p_tiles * LUTS_PER_TILE, p_ebrs, p_mults, load[part]))
    boxes = list(area.values())
    crossing_rows = []
    for label, source, sink, clock, bits in CROSSINGS:
        distance = ring_distance(where[source], where[sink], boxes)
        added, reach = stages(distance, clock)
        straight = abs(where[source][0] - where[sink][0]) + abs(where[source][1] - where[sink][1])
        crossing_rows.append((label, placed[source], placed[sink], clock, bits, distance, added, straight))
    enclosed = [p for p, s in sites.items() if s[1] == "T" and any(
        b[0] <= pin_tile(s)[0] <= b[2] and b[1] <= 2 for b in boxes)]
    split = sum(1 for boxes_of in filters.values() if len({y for x, y in dev["mults"]
                if any(inside(x, y, b) for b in boxes_of)}) > 1)
    return {
        "name": name, "area": area, "parts": part_rows, "filters": filters, "need": need,
        "tiles": tiles, "mults": mults, "ebrs": ebrs,
        "lut_occupancy": luts / (tiles * LUTS_PER_TILE), "ff_occupancy": ffs / (tiles * LUTS_PER_TILE),
        "crossings": crossing_rows, "longest": max(r[5] for r in crossing_rows),
        "detour": max(r[5] - r[7] for r in crossing_rows),
        "enclosed": enclosed, "split": split, "placed": placed, "where": where,
    }


def report(result):
    print(f"shape {result['name']}")
    for key, box in result["area"].items():
        print(f"  {key:26s} columns {box[0]} to {box[2]}, rows {box[1]} to {box[3]}")
    print(f"  area tiles {result['tiles']} ({result['tiles'] * LUTS_PER_TILE} LUTs), need {result['need']} at "
          f"{OCCUPANCY:.0%}, {result['mults']} MULT18X18D, {result['ebrs']} EBR")
    print(f"  occupancy LUT {result['lut_occupancy']:.1%}, FF {result['ff_occupancy']:.1%}")
    print(f"  filters split over two multiplier rows: {result['split']}")
    print(f"  top-edge pins above the area: {len(result['enclosed'])}")
    for part, box, luts, ebrs, mults, load in result["parts"]:
        fill = f"{load / luts:.0%}" if luts else "-"
        print(f"  {part:34s} {str(box):20s} {luts:6d} LUT {ebrs:3d} EBR {mults:3d} MULT  load {load:6.0f} ({fill})")
    for unit, part in result["placed"].items():
        print(f"  unit {unit:12s} {part:20s} at {result['where'][unit]}")
    for label, source, sink, clock, bits, distance, added, straight in result["crossings"]:
        print(f"  {label:52s} {source:12s} -> {sink:12s} {clock:9s} {bits:4d} bits {distance:4d} tiles "
              f"({straight:3d} straight) {added} stages")
    print(f"  longest crossing {result['longest']} tiles, longest detour around the area {result['detour']} tiles")


def write_regions(path, chosen, counts, source):
    luts, ffs, ebrs, mults = counts
    lines = [
        f"# generated by flow/floorplan_derive.py from {source}, do not edit",
        f"# template filter out of context: {luts} LUT, {ffs} FF, {ebrs} EBR, {mults} MULT18X18D",
        f"# shape {chosen['name']}",
        "",
        "# area kept empty by release 1, tile coordinates (x0, y0, x1, y1) inclusive",
        "reserved = {",
    ]
    lines += [f'    "{k}": {v},' for k, v in chosen["area"].items()]
    lines += ["}", "", "# band of each photomultiplier's filter", "filters = {"]
    lines += [f'    "{k}": {v},' for k, v in chosen["filters"].items()]
    lines += ["}", "", "# release-1 ring", "parts = {"]
    lines += [f'    "{part}": {box},' for part, box, *_ in chosen["parts"]]
    lines += ["}", "", "# release-1 units by hierarchy prefix", "units = {"]
    lines += [f'    "{UNITS[u][0]}": "{p}",' for u, p in chosen["placed"].items() if u in UNITS]
    lines += ["}", ""]
    with open(path, "w") as f:
        f.write("\n".join(lines))


def read_record(path):
    """Takes the packed counts of the filter alone from the resources table of its run record."""
    columns = None
    for line in open(path):
        cells = [c.strip() for c in line.strip().strip("|").split("|")]
        if "TRELLIS_COMB" in cells:
            columns = cells
        elif columns and cells and cells[0].startswith("filter alone"):
            value = {name: int(cells[i].replace(",", "")) for i, name in enumerate(columns) if i}
            return value["TRELLIS_COMB"], value["TRELLIS_FF"], value["DP16KD"], value["MULT18X18D"]
    sys.exit(f"floorplan_derive: no resources row for the filter alone in {path}")


def choose(results, timed_split):
    """Release 1 decides: no pin cut off from its logic, the shortest detour around the area, the
    fullest part; a filter shape other than the one timed out of context breaks a tie."""
    def cost(name):
        r = results[name]
        fullest = max(load / luts for _, _, luts, _, _, load in r["parts"] if luts)
        untimed = 0 if timed_split is None else int((r["split"] == FILTERS) != timed_split)
        return (len(r["enclosed"]), r["detour"], round(fullest, 2), untimed)
    chosen = min(results, key=cost)
    for name in results:
        print(f"choice cost {name}: enclosed pins, detour, fullest part, untimed filter shape = {cost(name)}")
    print(f"chosen shape {chosen}")
    return chosen


def check(path):
    text = open(path).read()
    source = re.search(r"^# generated by flow/floorplan_derive.py from (.+), do not edit$", text, re.M)
    counts = re.search(r"^# template filter out of context: (\d+) LUT, (\d+) FF, (\d+) EBR, (\d+) MULT18X18D$",
                       text, re.M)
    shape = re.search(r"^# shape (\w+)$", text, re.M)
    if not (source and counts and shape):
        sys.exit(f"floorplan_derive: {path} lacks its generator lines")
    command = [sys.executable, sys.argv[0], "--shape", shape.group(1)]
    if source.group(1) == "placeholder counts":
        command += ["--lut", counts.group(1), "--ff", counts.group(2), "--ebr", counts.group(3),
                    "--mult", counts.group(4)]
    else:
        command += ["--record", os.path.join("runs", source.group(1))]
    with tempfile.TemporaryDirectory() as work:
        fresh = os.path.join(work, "regions.py")
        result = subprocess.run(command + ["--write", fresh], stdout=subprocess.DEVNULL)
        if result.returncode != 0:
            sys.exit(f"floorplan_derive: derivation for {path} failed")
        if open(fresh).read() != text:
            print(f"floorplan_derive: {path} differs from a fresh derivation", file=sys.stderr)
            return 1
    print(f"{path} matches its derivation")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", help="out-of-context run record of one template filter")
    parser.add_argument("--lut", type=int)
    parser.add_argument("--ff", type=int)
    parser.add_argument("--ebr", type=int)
    parser.add_argument("--mult", type=int)
    parser.add_argument("--shape", choices=("block", "bands"), help="override the choice")
    parser.add_argument("--write", help="regions file to generate")
    parser.add_argument("--check", help="regions file to compare with a fresh derivation from its own inputs")
    args = parser.parse_args()
    if args.check:
        return check(args.check)
    if args.record:
        counts = read_record(args.record)
        source = os.path.basename(args.record)
    elif None not in (args.lut, args.ff, args.ebr, args.mult):
        counts = (args.lut, args.ff, args.ebr, args.mult)
        source = "placeholder counts"
    else:
        sys.exit("floorplan_derive: give --record or all of --lut, --ff, --ebr, --mult")
    if counts[3] * FILTERS != AREA_MULTS or counts[2] * FILTERS > AREA_EBRS:
        sys.exit(f"floorplan_derive: {counts[3]} multipliers and {counts[2]} EBRs a filter do not fit "
                 f"{AREA_MULTS} and {AREA_EBRS}")

    dev = device()
    sites = pins()
    need = need_tiles(counts)
    results = {}
    for name, build in (("block", block_shape), ("bands", band_shape)):
        area, parts, filters = build(dev, need)
        results[name] = evaluate(dev, name, area, parts, filters, counts, sites)
        report(results[name])
        print()
    timed_split = None
    if args.record:
        timed_split = "split over multiplier rows" in open(args.record).read()
    chosen = results[args.shape or choose(results, timed_split)]
    if chosen["mults"] < AREA_MULTS or chosen["ebrs"] < AREA_EBRS:
        sys.exit(f"floorplan_derive: shape {chosen['name']} holds {chosen['mults']} multipliers and {chosen['ebrs']} EBRs")
    if args.write:
        write_regions(args.write, chosen, counts, source)
        print(f"wrote {args.write}")


if __name__ == "__main__":
    sys.exit(main())
