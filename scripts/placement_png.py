#!/usr/bin/env python3
"""Draws the placement dump of a routed run as a small PNG, one colour a unit, with the area and ring outlined."""
import os
import struct
import sys
import zlib

sys.path.insert(0, "flow")
from floorplan_regions import filters, parts, reserved  # noqa: E402

SCALE = 4
WIDTH, HEIGHT = 128, 96
colours = {
    "capture": (230, 80, 60),
    "dsp": (60, 120, 230),
    "store": (60, 180, 90),
    "sdram": (200, 160, 40),
    "bus": (160, 80, 200),
    "muon": (20, 160, 170),
    "shape": (240, 120, 0),
    "top": (120, 120, 120),
}
order = ["capture", "dsp", "store", "sdram", "bus", "muon"]
AREA_LINE = (0, 0, 0)
PART_LINE = (150, 150, 150)
FILTER_LINE = (200, 0, 0)


def unit_of(name):
    if name.startswith("release2.u_shape_trigger."):
        return "shape"
    for unit in order:
        if f"u_{unit}" in name:
            return unit
    return "top"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(v for px in row for v in px) for row in pixels)
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def outline(pixels, box, colour):
    x0, y0, x1, y1 = box
    for x in range(x0 * SCALE, (x1 + 1) * SCALE):
        pixels[y0 * SCALE][x] = pixels[(y1 + 1) * SCALE - 1][x] = colour
    for y in range(y0 * SCALE, (y1 + 1) * SCALE):
        pixels[y][x0 * SCALE] = pixels[y][(x1 + 1) * SCALE - 1] = colour


def main(dump, png):
    # the pre-place script records which cells it gave to the shape trigger
    shape_cells = set()
    record = os.path.join(os.path.dirname(dump), "floorplan_cells.tsv")
    if os.path.isfile(record):
        for line in open(record):
            name, target = line.rstrip("\n").split("\t")
            if target == "shape":
                shape_cells.add(name)
    counts = {}
    for line in open(dump):
        name, kind, x, y, _ = line.rstrip("\n").split("\t")
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
            continue
        key = (int(x), int(y))
        unit = "shape" if name in shape_cells else unit_of(name)
        counts.setdefault(key, {}).setdefault(unit, 0)
        counts[key][unit] += 1
    w, h = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [[(250, 250, 250)] * w for _ in range(h)]
    for (x, y), units in counts.items():
        unit = max(units, key=units.get)
        shade = min(1.0, 0.35 + sum(units.values()) / 24)
        base = colours[unit]
        px = tuple(int(255 - (255 - c) * shade) for c in base)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = px
    outlines = [(box, PART_LINE) for box in parts.values()]
    if any(units.get("shape") for units in counts.values()):
        outlines += [(box, FILTER_LINE) for boxes in filters.values() for box in boxes]
    outlines += [(box, AREA_LINE) for box in reserved.values()]
    for box, colour in outlines:
        outline(pixels, box, colour)
    write_png(png, pixels, w, h)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
