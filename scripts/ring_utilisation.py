#!/usr/bin/env python3
"""Utilisation of each part of the release-1 ring and of the shape-trigger area in a routed run."""
import argparse
import json
import os
import sys

sys.path.insert(0, "flow")
from floorplan_derive import count, device, inside  # noqa: E402
from floorplan_regions import filters, parts, reserved  # noqa: E402

TRIAL_PREFIX = "u_shape_trial."
KINDS = {"TRELLIS_COMB": "lut", "TRELLIS_FF": "ff", "DP16KD": "ebr", "MULT18X18D": "mult"}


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


def trial_cells(folder):
    """Cells that the trial floorplan gave to the filters or left free, as its pre-place script recorded them."""
    path = os.path.join(folder, "floorplan_cells.tsv")
    if not os.path.isfile(path):
        sys.exit(f"ring_utilisation: {path} is missing, so trial cells cannot be told from release-1 cells")
    cells = set()
    for line in open(path):
        name, target = line.rstrip("\n").split("\t")
        if target.startswith("filter") or target in ("shape", "free"):
            cells.add(name)
    return cells


def fmax(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    report = json.load(open(path))
    return {clock: (v["achieved"], v["constraint"]) for clock, v in report.get("fmax", {}).items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed run with placement.tsv (and report.json)")
    parser.add_argument("--trial", action="store_true", help="the run holds the trial filters")
    args = parser.parse_args()

    dev = device()
    cells = read_placement(args.folder)
    area = list(reserved.values())
    groups = {f"part {name}": ([box], False) for name, box in parts.items()}
    groups["area"] = (area, True)
    if args.trial:
        groups.update({f"area {name}": (boxes, True) for name, boxes in filters.items()})

    shape_cells = trial_cells(args.folder) if args.trial else set()
    used = {g: dict.fromkeys(KINDS.values(), 0) for g in groups}
    intruders = []
    trial_outside = 0
    for name, kind, x, y in cells:
        if kind not in KINDS and kind not in ("TRELLIS_RAMW", "ALU54B"):
            continue
        in_area = any(inside(x, y, b) for b in area)
        trial_cell = name in shape_cells or (args.trial and TRIAL_PREFIX in name)
        if in_area and not trial_cell:
            intruders.append((name, kind, x, y))
        if trial_cell and not in_area:
            trial_outside += 1
        if kind not in KINDS:
            continue
        for group, (boxes, _) in groups.items():
            if any(inside(x, y, b) for b in boxes):
                used[group][KINDS[kind]] += 1

    print(f"{'part':28s} {'LUT':>15s} {'FF':>15s} {'EBR':>11s} {'MULT':>9s}")
    for group, (boxes, _) in groups.items():
        cap = capacity(dev, boxes, () if group.startswith("area") else area)
        row = []
        for kind in ("lut", "ff", "ebr", "mult"):
            share = f"{used[group][kind] / cap[kind]:.0%}" if cap[kind] else "-"
            row.append(f"{used[group][kind]}/{cap[kind]} {share}")
        print(f"{group:28s} {row[0]:>15s} {row[1]:>15s} {row[2]:>11s} {row[3]:>9s}")

    if args.trial:
        print(f"trial cells outside the area (transport and pad stages): {trial_outside}")
    clocks = fmax(args.folder)
    if clocks:
        for clock, (achieved, target) in sorted(clocks.items()):
            verdict = "met" if achieved >= target else "MISSED"
            print(f"fmax {clock:32s} {achieved:8.2f} MHz against {target:.2f} MHz, {verdict}")

    if intruders:
        print(f"ring_utilisation: {len(intruders)} release-1 cells inside the shape-trigger area", file=sys.stderr)
        for name, kind, x, y in intruders[:10]:
            print(f"  {kind} {name} at ({x}, {y})", file=sys.stderr)
        return 1
    print("no release-1 cell inside the shape-trigger area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
