# nextpnr pre-place script: keeps release-1 logic out of the shape-trigger area
# FLOORPLAN_TRIAL=1 holds each trial filter in its own share of the area, and
# FLOORPLAN_SHARED=1 with it holds all three filters in the whole area instead.

import collections
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", os.path.join(os.getcwd(), "flow")))
from floorplan_regions import filters, reserved  # noqa: E402

placeable = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
trial = os.environ.get("FLOORPLAN_TRIAL") == "1"
shared = os.environ.get("FLOORPLAN_SHARED") == "1"
trial_prefix = "u_shape_trial."
transport = (".transport_in.", ".transport_out.", ".pad.", ".decision_late", ".bank")
outputs = ("F", "Q", "OFX", "FCO", "DO0", "P0")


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


def target_of(label):
    if trial_prefix in label:
        if not trial or any(stage in label for stage in transport):
            return "release1"
        for index in range(len(filters)):
            if f"{trial_prefix}pmt[{index}]." in label:
                return "shape" if shared else f"filter{index}"
        return None
    return "release1"


# carry chains stay in one region
chain = {}


def root(key):
    while chain.get(key, key) != key:
        key = chain[key]
    return key


for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port, info in cell.ports:
        if port in ("FCI", "FCO") and info.net is not None:
            chain[root(name)] = root("net " + info.net.name)

# release-1 space
area = list(reserved.values())
open_bels = region("release1", area, keep=False)
if trial:
    if shared:
        region("shape", area, keep=True)
    else:
        for name, boxes in filters.items():
            region(name, boxes, keep=True)

targets = {}
votes = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    if cell.type not in placeable:
        continue
    targets[name] = target_of(hierarchy_name(name, cell))
    votes[root(name)][targets[name]] += 1

# the region of every cell goes beside the run for the utilisation report
counts = collections.Counter()
record = open(os.path.join(os.environ.get("PNR_OUT", "."), "floorplan_cells.tsv"), "w")
for name, target in targets.items():
    target = votes[root(name)].most_common(1)[0][0]
    counts[target or "free"] += 1
    record.write(f"{name}\t{target or 'free'}\n")
    if target is not None:
        ctx.constrainCellToRegion(name, target)
record.close()

# the trial's multipliers go on the sites of the filter's own out-of-context band run,
# one band per photomultiplier, because the placer's refinement did not finish with
# every multiplier site of the area in use and free to move
if trial:
    import re
    from trial.multiplier_sites import sites

    bands = [box for name, box in sorted(reserved.items())]
    pinned = 0
    for name, cell in ctx.cells:
        found = re.search(r"u_shape_trial\.pmt\[(\d)\]\..*tap\[(\d+)\]", name)
        if cell.type != "MULT18X18D" or found is None:
            continue
        x0, y0, x1, y1 = bands[int(found.group(1))]
        row = next(y for y in (10, 34, 58) if y0 <= y <= y1)
        column, index = sites[int(found.group(2))]
        cell.setAttr("BEL", f"X{column}/Y{row}/MULT18_{index}")
        pinned += 1
    if pinned != 84:
        raise RuntimeError(f"floorplan: {pinned} trial multipliers pinned, expected 84")

summary = ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
print(f"floorplan: area {area}, {open_bels} bels open to release 1; cells by region: {summary}")
