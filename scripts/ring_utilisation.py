#!/usr/bin/env python3
"""Utilisation of each part of the release-1 ring and of each band of the shape-trigger area in a routed run."""
import argparse
import json
import os
import sys

sys.path.insert(0, "flow")
from floorplan_derive import count, device, inside  # noqa: E402
from floorplan_regions import parts, reserved  # noqa: E402

SHAPE_PREFIX = "release2.u_shape_trigger."
KINDS = {"TRELLIS_COMB": "lut", "TRELLIS_FF": "ff", "DP16KD": "ebr", "MULT18X18D": "mult"}
PLACEABLE = tuple(KINDS) + ("TRELLIS_RAMW", "ALU54B")


def capacity(dev, boxes, minus=()):
    tiles, mults, ebrs = count(dev, boxes)
    if minus:
        overlap = [(max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
                   for a in boxes for b in minus]
        overlap = [o for o in overlap if o[0] <= o[2] and o[1] <= o[3]]
        if overlap:
            t, m, e = count(dev, overlap)
            tiles, mults, ebrs = tiles - t, mults - m, ebrs - e
    return {"lut": tiles * 8, "ff": tiles * 8, "ebr": ebrs, "mult": mults}


def read_placement(folder):
    path = os.path.join(folder, "placement.tsv")
    if not os.path.isfile(path):
        sys.exit(f"ring_utilisation: {path} is missing")
    cells = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"ring_utilisation: {path}:{number}: expected 5 fields, got {len(fields)}")
        name, kind, x, y, _ = fields
        cells.append((name, kind, int(x), int(y)))
    if not cells:
        sys.exit(f"ring_utilisation: {path} holds no cells")
    return cells


def read_regions(folder):
    """Region of every cell as the pre-place script gave it, because packed cells are
    named after nets and the name alone does not tell the shape trigger from release 1."""
    path = os.path.join(folder, "floorplan_cells.tsv")
    if not os.path.isfile(path):
        sys.exit(f"ring_utilisation: {path} is missing, so shape-trigger cells cannot be told from release-1 cells")
    regions = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or fields[1] not in ("release1", "shape"):
            sys.exit(f"ring_utilisation: {path}:{number}: expected a cell and release1 or shape")
        regions[fields[0]] = fields[1]
    return regions


def fmax(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    report = json.load(open(path))
    return {clock: (v["achieved"], v["constraint"]) for clock, v in report.get("fmax", {}).items()}


def measure(folder, release):
    """Use of every part and band, and the placement problems of the run."""
    dev = device()
    cells = read_placement(folder)
    regions = read_regions(folder)
    area = list(reserved.values())
    groups = {f"part {name}": ([box], area) for name, box in parts.items()}
    groups["area"] = (area, ())
    groups.update({f"area {name}": ([box], ()) for name, box in reserved.items()})

    used = {group: dict.fromkeys(KINDS.values(), 0) for group in groups}
    intruders = []
    outside = []
    unrecorded = []
    shape_cells = 0
    for name, kind, x, y in cells:
        if kind not in PLACEABLE:
            continue
        region = regions.get(name)
        if region is None:
            unrecorded.append(name)
        in_area = any(inside(x, y, box) for box in area)
        if region == "shape" or name.startswith(SHAPE_PREFIX):
            shape_cells += 1
        if in_area and region != "shape":
            intruders.append((name, kind, x, y))
        if region == "shape" and not in_area:
            outside.append((name, kind, x, y))
        if kind in KINDS:
            for group, (boxes, _) in groups.items():
                if any(inside(x, y, box) for box in boxes):
                    used[group][KINDS[kind]] += 1

    rows = []
    for group, (boxes, minus) in groups.items():
        rows.append((group, used[group], capacity(dev, boxes, minus)))

    problems = []
    if unrecorded:
        problems.append((f"{len(unrecorded)} placed cells are missing from floorplan_cells.tsv, "
                         "which was written for another netlist", []))
    if release == 1 and shape_cells:
        problems.append((f"{shape_cells} shape-trigger cells in a release-1 run", []))
    if release == 2 and not shape_cells:
        problems.append(("no shape-trigger cell in a release-2 run", []))
    if intruders:
        problems.append((f"{len(intruders)} release-1 cells inside the shape-trigger area", intruders))
    if outside:
        problems.append((f"{len(outside)} shape-trigger cells outside the shape-trigger area", outside))
    return {"rows": rows, "shape_cells": shape_cells, "problems": problems, "fmax": fmax(folder)}


def share(used, available):
    return f"{used / available:.0%}" if available else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed run with placement.tsv, floorplan_cells.tsv (and report.json)")
    parser.add_argument("--release", type=int, choices=(1, 2), default=1, help="release of the run's netlist")
    args = parser.parse_args()

    result = measure(args.folder, args.release)
    print(f"{'part':28s} {'LUT':>15s} {'FF':>15s} {'EBR':>11s} {'MULT':>9s}")
    for group, used, available in result["rows"]:
        row = [f"{used[kind]}/{available[kind]} {share(used[kind], available[kind])}"
               for kind in ("lut", "ff", "ebr", "mult")]
        print(f"{group:28s} {row[0]:>15s} {row[1]:>15s} {row[2]:>11s} {row[3]:>9s}")
    print(f"shape-trigger cells: {result['shape_cells']}")
    for clock, (achieved, target) in sorted((result["fmax"] or {}).items()):
        verdict = "met" if achieved >= target else "MISSED"
        print(f"fmax {clock:32s} {achieved:8.2f} MHz against {target:.2f} MHz, {verdict}")

    if result["problems"]:
        for problem, examples in result["problems"]:
            print(f"ring_utilisation: {problem}", file=sys.stderr)
            for name, kind, x, y in examples[:10]:
                print(f"  {kind} {name} at ({x}, {y})", file=sys.stderr)
        return 1
    if args.release == 2:
        print("no release-1 cell inside the shape-trigger area, no shape-trigger cell outside it")
    else:
        print("no release-1 cell inside the shape-trigger area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
