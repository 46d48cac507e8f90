# nextpnr pre-route script: puts each chip's first phase-sampler flops beside the write pointer
# flop that drives them
#
# Training takes a chip's phase where the clk_adc write pointer changes at these twelve flops, so
# the mean of the pointer's routes adds to the phase and half their spread to the sampling
# uncertainty. The placer weighs each route as one small net and left them 0.30 to 0.94 ns. Each
# sampler flop goes here to the free flop site within three tiles of the pointer with the fastest
# path from the pointer's output in the routing graph. A site whose slice or tile rejects the
# flop's clock, clock edge, enable or reset is passed over, and only sites on the flop's own side
# of the reserved area's edge are taken. Every flop of a tile shares one clock net, clock edge and
# reset, so the pointer's own tile (clk_adc) takes none, each of the four sampling phases needs
# tiles of its own, and the tiles next to the pointer alone are too few. The pointer flops stay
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
reach = 3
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
            after = ctx.getPipDstWire(pip)
            key = str(after)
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

# The flop with the fewest sites left goes first, because every flop of a tile must share one
# clock net, clock edge and reset, so the first sampler in a tile closes it to the other three
# phases.
def row(chip, cell, pointer, bel, delay):
    old, start = starts[cell.name]
    before = delays[pointer.name].get(str(ctx.getBelPinWire(old, "M")))
    after = ctx.getBelLocation(bel)
    pointer_place = ctx.getBelLocation(pointer.bel)
    distance = max(abs(after.x - pointer_place.x), abs(after.y - pointer_place.y))
    return (f"{chip}\t{cell.name}\t{pointer.name}\t{pointer_place.x},{pointer_place.y}\t{start.x},{start.y}\t"
            f"{after.x},{after.y}\t{distance}\t{bel}\t"
            f"{'-' if before is None else f'{before:.3f}'}\t{'-' if delay is None else f'{delay:.3f}'}")


def attempt(excluded):
    work = [item for item in pending if item[0] not in excluded]
    placed = []
    while work:
        choices = []
        for index, (chip, cell, pointer, ranked) in enumerate(work):
            sites = valid_sites(cell, ranked)
            if not sites:
                return placed, chip
            choices.append((len(sites), sites[0][0], index, sites[0]))
        _, _, index, (delay, bel) = min(choices)
        chip, cell, pointer, _ = work.pop(index)
        ctx.bindBel(bel, cell, STRENGTH_USER)
        placed.append(row(chip, cell, pointer, bel, delay))
    return placed, None


# A chip with a flop left without a site keeps the placer's sites for all its samplers, which
# were legal, and the other chips are placed again around them. The budgets take the routed
# delays either way.
excluded = set()
while True:
    placed, failed = attempt(excluded)
    if failed is None:
        break
    excluded.add(failed)
    for _, cell, _, _ in pending:
        if cell.bel is not None:
            ctx.unbindBel(cell.bel)
    for chip, cell, _, _ in pending:
        if chip in excluded:
            ctx.bindBel(starts[cell.name][0], cell, STRENGTH_USER)
            if not ctx.isBelLocationValid(starts[cell.name][0], False):
                raise RuntimeError(f"place_samplers: {cell.name} does not fit back on its own site")
rows = placed
for chip, cell, pointer, _ in pending:
    if chip in excluded:
        bel = starts[cell.name][0]
        rows.append(row(chip, cell, pointer, bel, delays[pointer.name].get(str(ctx.getBelPinWire(bel, "M")))))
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
    kept = ", left on the placer's sites" if chip in excluded else ""
    print(f"place_samplers: chip {chip}, {len(fields)} sampler flops placed{kept}, {near} in or next to their "
          f"pointer's tile, fastest path {span}")
