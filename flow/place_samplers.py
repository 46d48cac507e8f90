# nextpnr pre-route script: puts each chip's first phase-sampler flops beside the write pointer
# flop that drives them
#
# Training takes a chip's phase where the clk_adc write pointer changes at these twelve flops, so
# the mean of the pointer's routes adds to the phase and half their spread to the sampling
# uncertainty. The placer weighs each route as one small net and left them 0.30 to 0.94 ns. Each
# sampler flop goes here to a free flop site within four tiles of its pointer, ranked by the
# fastest path from the pointer's output over the wires that DCO A's locked route leaves free, and
# the chips take the assignment whose fastest paths spread least (below); sampler_routes.py then
# locks the routes on those paths. A site whose slice or tile rejects the flop's clock, clock edge, enable or reset is
# passed over, and only sites on the flop's own side of the reserved area's edge are taken. Every
# flop of a tile shares one clock net, clock edge and reset, so the pointer's own tile (clk_adc)
# takes none and each of the four sampling phases needs tiles of its own. The pointer flops stay
# where they are, because each is packed with the LUT that feeds it and the top bit also
# addresses the buffer's writes.

import heapq
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", os.path.join(os.getcwd(), "flow")))
from floorplan_regions import reserved  # noqa: E402

sampler_name = re.compile(r"chip_capture\[(\d+)\]\.align\.sampler\.sample_(0|90|180|270)(_|$)")
chips = 3
flops_per_chip = 12
# tiles either side of the pointer's own
reach = 4
# the search stops past this delay, far beyond any hop to a neighbouring tile
search_limit = 1.0


def ports(cell):
    # the port map's iterator has no __iter__, so only a plain for statement can walk it
    found = {}
    for port, info in cell.ports:
        if info.net is not None:
            found[port] = info.net
    return found


def in_area(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in reserved.values())


def fastest_delays(source):
    best = {str(source): 0.0}
    queue = [(0.0, str(source), source)]
    while queue:
        cost, name, wire = heapq.heappop(queue)
        if cost > best.get(name, 1e30):
            continue
        for pip in ctx.getPipsDownhill(wire):
            # wires and pips taken by the locked DCO A route are passed over
            if not ctx.checkPipAvail(pip):
                continue
            after = ctx.getPipDstWire(pip)
            key = str(after)
            if not ctx.checkWireAvail(after):
                continue
            total = cost + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total < search_limit and total < best.get(key, 1e30) - 1e-9:
                best[key] = total
                heapq.heappush(queue, (total, key, after))
    return best


def candidates(pointer, side):
    place = ctx.getBelLocation(pointer.bel)
    for x in range(place.x - reach, place.x + reach + 1):
        for y in range(place.y - reach, place.y + reach + 1):
            if x < 2 or y < 2 or in_area(x, y) != side:
                continue
            for slice_name in "ABCD":
                for index in (0, 1):
                    yield f"X{x}/Y{y}/SLICE{slice_name}.FF{index}"


# sampler flops by chip, each with its pointer flop
samplers = []
for name, cell in ctx.cells:
    match = sampler_name.search(name)
    if cell.type != "TRELLIS_FF" or match is None:
        continue
    data = ports(cell).get("M")
    if data is None or data.driver.cell is None or data.driver.cell.type != "TRELLIS_FF":
        raise RuntimeError(f"place_samplers: {name} is not fed on its bypass input by a flop, so it cannot move alone")
    samplers.append((int(match.group(1)), cell, data.driver.cell))
samplers.sort(key=lambda item: (item[0], item[2].name, item[1].name))
counts = [sum(1 for chip, _, _ in samplers if chip == index) for index in range(chips)]
if counts != [flops_per_chip] * chips:
    raise RuntimeError(f"place_samplers: sampler flops per chip {counts}, expected {flops_per_chip} each, "
                       f"the netlist's names have changed")

delays = {}
for _, _, pointer in samplers:
    if pointer.name not in delays:
        delays[pointer.name] = fastest_delays(ctx.getBelPinWire(pointer.bel, "Q"))

# every sampler's old site is free to the others
starts = {}
for _, cell, _ in samplers:
    start = ctx.getBelLocation(cell.bel)
    starts[cell.name] = (cell.bel, start)
    ctx.unbindBel(cell.bel)


def valid_sites(cell, ranked):
    found = []
    for delay, bel in ranked:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            found.append((delay, bel))
        ctx.unbindBel(bel)
    return found


# sites by fastest path from the pointer
pending = []
for chip, cell, pointer in samplers:
    old, start = starts[cell.name]
    reached = delays[pointer.name]
    ranked = []
    for bel in candidates(pointer, in_area(start.x, start.y)):
        try:
            if not ctx.checkBelAvail(bel):
                continue
        except Exception:
            continue
        delay = reached.get(str(ctx.getBelPinWire(bel, "M")))
        if delay is not None:
            ranked.append((delay, bel))
    ranked.sort()
    pending.append((chip, cell, pointer, ranked))


def row(chip, cell, pointer, bel, delay):
    old, start = starts[cell.name]
    before = delays[pointer.name].get(str(ctx.getBelPinWire(old, "M")))
    after = ctx.getBelLocation(bel)
    pointer_place = ctx.getBelLocation(pointer.bel)
    distance = max(abs(after.x - pointer_place.x), abs(after.y - pointer_place.y))
    return (f"{chip}\t{cell.name}\t{pointer.name}\t{pointer_place.x},{pointer_place.y}\t{start.x},{start.y}\t"
            f"{after.x},{after.y}\t{distance}\t{bel}\t"
            f"{'-' if before is None else f'{before:.3f}'}\t{'-' if delay is None else f'{delay:.3f}'}")


# One chip's twelve flops for a target delay: the flop with the fewest sites left goes first,
# because every flop of a tile must share one clock net, clock edge and reset, so the first
# sampler in a tile closes it to the other three phases, and each takes its valid site nearest
# the target (the faster one on a tie). Returns the sites taken, or None when a flop is left
# without one; the flops are unbound again either way.
def attempt(work, target):
    work = list(work)
    placed = []
    found = True
    while work:
        choices = []
        for index, (chip, cell, pointer, ranked) in enumerate(work):
            sites = valid_sites(cell, ranked)
            if not sites:
                found = False
                break
            delay, bel = min(sites, key=lambda site: (abs(site[0] - target), site[0]))
            choices.append((len(sites), abs(delay - target), delay, index, bel))
        if not found:
            break
        _, _, delay, index, bel = min(choices)
        chip, cell, pointer, _ = work.pop(index)
        ctx.bindBel(bel, cell, STRENGTH_USER)
        placed.append((chip, cell, pointer, bel, delay))
    for _, cell, _, _, _ in placed:
        ctx.unbindBel(cell.bel)
    return placed if found else None


# The budgets take half the spread of the pointer's arrival over a chip's twelve flops into the
# sampling uncertainty, and the middle of it into the chip's phase, so a difference between the
# chips' middles moves one chip against the others. The step therefore tries one target delay
# for all three chips, every delay (to 10 ps) that one of the flops can reach, and takes the
# target whose assignments have the smallest spread in the worst chip, then the fastest slowest
# path. When no target places every flop of all three chips, each chip takes its own best target
# by the same rule, and a chip with no assignment at all keeps the placer's sites for all its
# samplers, which were legal. The routes are locked on these paths afterwards
# (sampler_routes.py).
def score(assignments):
    values = [[delay for _, _, _, _, delay in placed] for placed in assignments]
    return (round(max(max(chip) - min(chip) for chip in values), 2), round(max(max(chip) for chip in values), 3))


work_by_chip = [[item for item in pending if item[0] == chip] for chip in range(chips)]
targets = sorted({round(delay, 2) for _, _, _, ranked in pending for delay, _ in ranked})
chosen = None
for target in targets:
    assignments = []
    for chip in range(chips):
        placed = attempt(work_by_chip[chip], target)
        if placed is None:
            break
        assignments.append(placed)
    if len(assignments) == chips and (chosen is None or score(assignments) < score(chosen)):
        chosen = assignments
common = chosen is not None
if not common:
    chosen = []
    for chip in range(chips):
        best = None
        for target in targets:
            placed = attempt(work_by_chip[chip], target)
            if placed is not None and (best is None or score([placed]) < score([best])):
                best = placed
        chosen.append(best)

rows = []
excluded = set()
for chip in range(chips):
    if chosen[chip] is None:
        excluded.add(chip)
        for _, cell, pointer, _ in work_by_chip[chip]:
            bel = starts[cell.name][0]
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if not ctx.isBelLocationValid(bel, False):
                raise RuntimeError(f"place_samplers: {cell.name} does not fit back on its own site")
            rows.append(row(chip, cell, pointer, bel, delays[pointer.name].get(str(ctx.getBelPinWire(bel, "M")))))
        continue
    for _, cell, pointer, bel, delay in chosen[chip]:
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if not ctx.isBelLocationValid(bel, False):
            raise RuntimeError(f"place_samplers: {cell.name} is not valid on {bel} once its chip is placed")
        rows.append(row(chip, cell, pointer, bel, delay))
rows.sort()

with open(os.path.join(os.environ.get("PNR_OUT", "."), "samplers.tsv"), "w") as record:
    record.write("chip\tcell\tpointer\tpointer tile\tfrom\tto\ttiles away\tbel\tfastest before (ns)\t"
                 "fastest after (ns)\n")
    record.write("\n".join(rows) + "\n")
for chip in range(chips):
    fields = [row.split("\t") for row in rows if row.startswith(f"{chip}\t")]
    fastest = [float(field[-1]) for field in fields if field[-1] != "-"]
    near = sum(1 for field in fields if int(field[6]) <= 1)
    span = f"{min(fastest):.3f} to {max(fastest):.3f} ns" if fastest else "none within the search"
    kept = ", left on the placer's sites" if chip in excluded else (", one target for all chips" if common
                                                                    else ", a target of its own")
    print(f"place_samplers: chip {chip}, {len(fields)} sampler flops placed{kept}, {near} in or next to their "
          f"pointer's tile, fastest path {span}")

# each sampler flop's candidate sites with their fastest paths, for sampler_routes.py, which moves
# a flop whose locked route falls far from its chip's others
sampler_sites = {cell.name: ranked for _, cell, _, ranked in pending}
