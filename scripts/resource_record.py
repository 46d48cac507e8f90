#!/usr/bin/env python3
"""LUTs, flip-flops, EBRs and multipliers of a routed release-2 run against the architecture's estimates."""
import argparse
import os
import sys

KINDS = (("TRELLIS_COMB", "LUTs"), ("TRELLIS_FF", "flip-flops"), ("DP16KD", "EBRs"), ("MULT18X18D", "multipliers"))
STORE_PREFIX = "u_bus.shape.u_shape_store."

# the architecture's unit table, LUT / EBR / MULT; it gives no flip-flop figures
UNIT_ESTIMATES = {
    "capture and alignment": (2800, 0, 0),
    "calibration and dual-gain merge": (4800, 0, 8),
    "threshold, time-over-threshold and multiplicity triggers": (7000, 4, 0),
    "trace buffers": (2000, 64, 0),
    "muon buffer and charge histograms": (3000, 20, 0),
    "SDRAM controller, write DMA and read DMA": (3900, 8, 0),
    "host bus, registers, readout, timestamps, flash bridge": (2500, 4, 0),
    "shape trigger, release 2": (19500, 12, 84),
}
DEVICE = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def read_table(path, fields):
    if not os.path.isfile(path):
        sys.exit(f"resource_record: {path} is missing")
    rows = []
    for number, line in enumerate(open(path), 1):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != fields:
            sys.exit(f"resource_record: {path}:{number}: expected {fields} fields, got {len(parts)}")
        rows.append(parts)
    if not rows:
        sys.exit(f"resource_record: {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed release-2 run folder (placement.tsv, floorplan_cells.tsv)")
    args = parser.parse_args()

    kind_of = {row[0]: row[1] for row in read_table(os.path.join(args.run, "placement.tsv"), 5)}
    region_of = {row[0]: row[1] for row in read_table(os.path.join(args.run, "floorplan_cells.tsv"), 2)}
    if "shape" not in region_of.values():
        sys.exit(f"resource_record: {args.run} holds no shape-unit cell, so it is not a release-2 run")

    counts = {name: dict.fromkeys(kind for kind, _ in KINDS) for name in ("unit", "store", "image")}
    for group in counts.values():
        for kind in group:
            group[kind] = 0
    for cell, kind in kind_of.items():
        if kind not in counts["image"]:
            continue
        counts["image"][kind] += 1
        if region_of.get(cell) == "shape":
            counts["unit"][kind] += 1
        elif cell.startswith(STORE_PREFIX):
            counts["store"][kind] += 1

    lut_total = sum(v[0] for v in UNIT_ESTIMATES.values())
    ebr_total = sum(v[1] for v in UNIT_ESTIMATES.values())
    mult_total = sum(v[2] for v in UNIT_ESTIMATES.values())
    shape = UNIT_ESTIMATES["shape trigger, release 2"]

    print(f"Resources of {args.run}, counted from placement.tsv (cell kinds) and floorplan_cells.tsv (regions)")
    print()
    print("| part | " + " | ".join(label for _, label in KINDS) + " |")
    print("|---|" + "---|" * len(KINDS))
    for name, label in (("unit", "shape_trigger (cells held in the area)"),
                        ("store", "shape_store (in the bus unit)"), ("image", "whole image")):
        print(f"| {label} | " + " | ".join(f"{counts[name][kind]:,}" for kind, _ in KINDS) + " |")
    unit_luts = counts["unit"]["TRELLIS_COMB"] + counts["store"]["TRELLIS_COMB"]
    unit_ebrs = counts["unit"]["DP16KD"] + counts["store"]["DP16KD"]
    unit_mults = counts["unit"]["MULT18X18D"] + counts["store"]["MULT18X18D"]
    print()
    print("| figure | built | estimate | built / estimate |")
    print("|---|---|---|---|")
    rows = (("shape trigger LUTs", unit_luts, shape[0]), ("shape trigger EBRs", unit_ebrs, shape[1]),
            ("shape trigger multipliers", unit_mults, shape[2]),
            ("image LUTs", counts["image"]["TRELLIS_COMB"], lut_total),
            ("image EBRs", counts["image"]["DP16KD"], ebr_total),
            ("image multipliers", counts["image"]["MULT18X18D"], mult_total))
    for label, built, estimate in rows:
        ratio = f"{built / estimate:.2f}" if estimate else "no estimate"
        print(f"| {label} | {built:,} | {estimate:,} | {ratio} |")
    print()
    print(f"The image estimate is the sum of the eight units of the architecture's table: "
          f"{' + '.join(f'{v[0]:,}' for v in UNIT_ESTIMATES.values())} = {lut_total:,} LUTs, "
          f"{' + '.join(str(v[1]) for v in UNIT_ESTIMATES.values())} = {ebr_total} EBRs and "
          f"{' + '.join(str(v[2]) for v in UNIT_ESTIMATES.values())} = {mult_total} multipliers. "
          f"A LUT is one TRELLIS_COMB cell, which counts carry-chain and distributed-RAM LUTs as well; "
          f"the architecture gives no flip-flop estimate.")
    print()
    print("| device share | " + " | ".join(label for _, label in KINDS) + " |")
    print("|---|" + "---|" * len(KINDS))
    print("| whole image | " + " | ".join(f"{100 * counts['image'][kind] / DEVICE[kind]:.1f}%"
                                         for kind, _ in KINDS) + " |")


if __name__ == "__main__":
    main()
