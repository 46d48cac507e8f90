# nextpnr pre-place script: keeps release-1 logic out of the shape-trigger area, and with
# FLOORPLAN_RELEASE=2 holds the shape trigger in it

import collections
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", os.path.join(os.getcwd(), "flow")))
from floorplan_regions import filters, reserved  # noqa: E402
from multiplier_sites import sites  # noqa: E402

placeable = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
outputs = ("F", "Q", "OFX", "FCO", "DO0", "P0")
shape_prefix = "release2.u_shape_trigger."
multiplier_name = re.compile(r"^release2\.u_shape_trigger\.pmt\[(\d)\]\.u_filter\..*tap\[(\d+)\]")

release = os.environ.get("FLOORPLAN_RELEASE", "")
if release not in ("1", "2"):
    raise RuntimeError(f"floorplan: FLOORPLAN_RELEASE must be 1 or 2, not '{release}'")


def inside(loc, boxes):
    return any(x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in boxes)


def region(name, boxes, keep):
    ctx.createRectangularRegion(name, 0, 0, 0, 0)
    count = 0
    for bel in ctx.getBels():
        if ctx.getBelType(bel) not in placeable:
            continue
        loc = ctx.getBelLocation(bel)
        if inside(loc, boxes) == keep:
            ctx.addBelToRegion(name, bel)
            count += 1
    return count


def hierarchy_name(name, cell):
    """Packed carry cells lose their hierarchy, so their output net names stand in for it."""
    if not name.startswith("$nextpnr"):
        return name
    nets = []
    # the port map's iterator has no __iter__, so only a plain for statement can walk it
    for port, info in cell.ports:
        if info.net is not None:
            nets.append((port, info.net.name))
    nets.sort(key=lambda item: (item[0] not in outputs, item[1].startswith("$")))
    return nets[0][1] if nets else name


# the whole shape unit, its coefficient transport and banks with it, shares the area
def target_of(label):
    return "shape" if label.startswith(shape_prefix) else "release1"


# cells that nextpnr keeps in one slice stay in one region: carry chains, a flop with the
# LUT on its DI input, and distributed RAM with its write port
group = {}


def root(key):
    while group.get(key, key) != key:
        key = group[key]
    return key


def join(first, second):
    group[root(first)] = root(second)


ram_ports = ("WAD0", "WAD1", "WAD2", "WAD3", "WD")
for name, cell in ctx.cells:
    for port, info in cell.ports:
        if info.net is None:
            continue
        driver = info.net.driver.cell
        if cell.type == "TRELLIS_COMB" and port in ("FCI", "FCO"):
            join(name, "net " + info.net.name)
        elif cell.type == "TRELLIS_FF" and port == "DI" and driver is not None and driver.type == "TRELLIS_COMB":
            join(name, driver.name)
        elif cell.type == "TRELLIS_COMB" and port in ram_ports and driver is not None and driver.type == "TRELLIS_RAMW":
            join(name, driver.name)


# regions
area = list(reserved.values())
open_bels = region("release1", area, keep=False)
if release == "2":
    region("shape", area, keep=True)

targets = {}
votes = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    if cell.type not in placeable:
        continue
    targets[name] = target_of(hierarchy_name(name, cell))
    votes[root(name)][targets[name]] += 1

# the region of every cell goes beside the run for the utilisation report
# A group split evenly goes to the ring, so the shape unit's first register after a
# release-1 LUT sits beside that LUT, and the area takes no release-1 logic.
counts = collections.Counter()
record = open(os.path.join(os.environ.get("PNR_OUT", "."), "floorplan_cells.tsv"), "w")
for name in targets:
    vote = votes[root(name)]
    target = "shape" if vote["shape"] > vote["release1"] else "release1"
    counts[target] += 1
    record.write(f"{name}\t{target}\n")
    ctx.constrainCellToRegion(name, target)
record.close()

if release == "1" and counts["shape"]:
    raise RuntimeError(f"floorplan: {counts['shape']} cells of {shape_prefix} in a release-1 netlist")
if release == "2" and not counts["shape"]:
    raise RuntimeError(f"floorplan: no cell of {shape_prefix} in a release-2 netlist")

# The multipliers go on the sites of the filter's own out-of-context band run, one band per
# photomultiplier, because the placer's refinement did not finish with every multiplier
# site of the area in use and free to move.
if release == "2":
    pinned = set()
    for name, cell in ctx.cells:
        if cell.type != "MULT18X18D" or not name.startswith(shape_prefix):
            continue
        found = multiplier_name.search(name)
        if found is None:
            raise RuntimeError(f"floorplan: shape multiplier {name} has no photomultiplier or tap index")
        pmt, tap = int(found.group(1)), int(found.group(2))
        if f"filter{pmt}" not in filters or tap not in sites or (pmt, tap) in pinned:
            raise RuntimeError(f"floorplan: shape multiplier {name} has no site of its own")
        x0, y0, x1, y1 = filters[f"filter{pmt}"][0]
        row = next(y for y in (10, 34, 58) if y0 <= y <= y1)
        column, index = sites[tap]
        cell.setAttr("BEL", f"X{column}/Y{row}/MULT18_{index}")
        pinned.add((pmt, tap))
    if len(pinned) != len(filters) * len(sites):
        raise RuntimeError(f"floorplan: {len(pinned)} shape multipliers pinned, expected {len(filters) * len(sites)}")

summary = ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
print(f"floorplan: release {release}, area {area}, {open_bels} bels open to release 1; cells by region: {summary}")
