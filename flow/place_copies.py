# nextpnr pre-route script: moves each replicated reset flop to the middle of its own loads
#
# The analytical placer weighs a net by one over its fanout, so a flop that drives a whole
# unit from one input lands beside that input, which is the shared flop it copies. Each
# copy is moved here to the centre of its loads' bounding box, which halves its longest
# route, and each shared flop to the centre of its copies. Only free flop sites on the
# flop's own side of the reserved area's edge are taken, because the shape trigger's
# copies are held in the area and release 1's outside it, and a site whose slice rejects
# the flop's clock, enable or reset is passed over.

import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", os.path.join(os.getcwd(), "flow")))
from floorplan_regions import reserved  # noqa: E402

# copies by the net that feeds them, and the shared flops by their own output
# A flop fed by a LUT is packed beside it and cannot move alone, so only flops
# fed by a flop are taken.
shared_net = re.compile(r"^(u_clock\.\w+_reset\.part_reset(\[\d+\])?|u_capture_aux\.aux_sync\[1\])$")
search_radius = 12


def ports(cell):
    # the port map's iterator has no __iter__, so only a plain for statement can walk it
    found = {}
    for port, info in cell.ports:
        if info.net is not None:
            found[port] = info.net
    return found


def loads(net):
    cells = []
    for user in net.users:
        if user.cell is not None and user.cell.bel is not None:
            cells.append(user.cell)
    return cells


def in_area(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in reserved.values())


def centre(cells):
    points = [ctx.getBelLocation(cell.bel) for cell in cells]
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    return (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2, max(xs) - min(xs), max(ys) - min(ys)


def move(cell, x, y):
    old = cell.bel
    start = ctx.getBelLocation(old)
    side = in_area(start.x, start.y)
    ctx.unbindBel(old)
    for radius in range(search_radius + 1):
        ring = [(x + dx, y + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        for tx, ty in ring:
            if tx < 2 or ty < 2 or in_area(tx, ty) != side:
                continue
            for slice_name in "ABCD":
                for index in (0, 1):
                    bel = f"X{tx}/Y{ty}/SLICE{slice_name}.FF{index}"
                    try:
                        if not ctx.checkBelAvail(bel):
                            continue
                    except Exception:
                        continue
                    ctx.bindBel(bel, cell, STRENGTH_USER)
                    if ctx.isBelLocationValid(bel, False):
                        return bel
                    ctx.unbindBel(bel)
    ctx.bindBel(old, cell, STRENGTH_USER)
    return old


copies = []
shared = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell.bel is None:
        continue
    connected = ports(cell)
    # a flop fed by a flop takes its data on the slice's bypass input
    data = connected.get("M")
    output = connected.get("Q")
    if data is None or data.driver.cell is None or data.driver.cell.type != "TRELLIS_FF":
        continue
    if shared_net.match(data.name):
        copies.append(cell)
    if output is not None and shared_net.match(output.name):
        shared.append(cell)

record = open(os.path.join(os.environ.get("PNR_OUT", "."), "copies.tsv"), "w")
record.write("cell\tfrom\tto\tloads\tload box\n")
moved = 0
for group in (copies, shared):
    for cell in group:
        users = loads(ports(cell)["Q"])
        if not users:
            continue
        x, y, width, height = centre(users)
        before = ctx.getBelLocation(cell.bel)
        bel = move(cell, x, y)
        after = ctx.getBelLocation(bel)
        moved += (before.x, before.y) != (after.x, after.y)
        record.write(f"{cell.name}\t{before.x},{before.y}\t{after.x},{after.y}\t{len(users)}\t{width}x{height}\n")
record.close()
print(f"place_copies: {len(copies)} copies and {len(shared)} shared flops, {moved} moved")
if not copies or not shared:
    raise RuntimeError("place_copies: no reset copy or shared flop found, the netlist's names have changed")
