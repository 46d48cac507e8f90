# nextpnr pre-route step: routes each chip's write pointer nets, which feed its twelve phase-sampler
# flops, on the fastest free paths of the routing graph and locks them, after DCO A's route and
# before the router sees any other net
#
# Training takes a chip's phase where the pointer changes at the sampler flops, so the mean of
# these routes adds to the phase and half their spread to the sampling uncertainty. The router
# weighs each of them as one small arc and took up to 0.25 ns more than the fastest path on some
# of them, which moved the margin of one ROUND_TRIP for all three chips with the rest of the
# layout. Here the sampler sinks of all nine nets, then every other sink, are each reached by the
# fastest free path from the part of their net already routed, and every net is locked whole: the
# router leaves a net whose sinks are all locked as it is, and would skip the unrouted sinks of a
# net locked in part. The paths depend only on the sites of the pointers and their sinks (the
# samplers' fixed by place_samplers.py before this step), DCO A's route and the device graph; ties
# are broken by wire name, so the search is repeatable. Each sink's delay over the finished tree
# is written to sampler_routes.tsv, and the round-trip budget fails a run whose routed delays
# differ from it.

import heapq
import os
import re

sampler_name = re.compile(r"chip_capture\[(\d+)\]\.align\.sampler\.sample_(0|90|180|270)(_|$)")
chips = 3
nets_per_chip = 3
# a pointer net stays within a few tiles; the search gives up past this delay
search_limit = 5.0


def ports(cell):
    # the port map's iterator has no __iter__, so only a plain for statement can walk it
    found = {}
    for port, info in cell.ports:
        if info.net is not None:
            found[port] = info.net
    return found


def fastest_branch(tree, sink):
    """Fastest path to sink from any wire of the tree (wire name -> (wire, arrival in ns)), over
    wires and pips that are free. Returns the pips and the arrival at the sink."""
    best = {}
    came = {}
    queue = []
    for name, (wire, arrival) in tree.items():
        best[name] = arrival
        heapq.heappush(queue, (arrival, name, wire))
    target = str(sink)
    while queue:
        cost, name, wire = heapq.heappop(queue)
        if cost > best.get(name, 1e30):
            continue
        if name == target:
            break
        for pip in ctx.getPipsDownhill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            after = ctx.getPipDstWire(pip)
            key = str(after)
            if key in tree or not ctx.checkWireAvail(after):
                continue
            total = cost + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total < search_limit and total < best.get(key, 1e30) - 1e-9:
                best[key] = total
                came[key] = (pip, name)
                heapq.heappush(queue, (total, key, after))
    if target not in came:
        return None, None
    path = []
    name = target
    while name not in tree:
        pip, previous = came[name]
        path.append(pip)
        name = previous
    path.reverse()
    return path, best[target]


# pointer nets by chip, each with its sampler flops
pointer_nets = {}
for name, cell in ctx.cells:
    match = sampler_name.search(name)
    if cell.type != "TRELLIS_FF" or match is None:
        continue
    net = ports(cell).get("M")
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_FF":
        raise RuntimeError(f"sampler_routes: {name} is not fed on its bypass input by a flop")
    entry = pointer_nets.setdefault(net.name, (int(match.group(1)), net, set()))
    entry[2].add(name)
counts = [sum(1 for chip, _, _ in pointer_nets.values() if chip == index) for index in range(chips)]
if counts != [nets_per_chip] * chips:
    raise RuntimeError(f"sampler_routes: pointer nets per chip {counts}, expected {nets_per_chip} each")

# Sampler sinks are routed chip by chip, in name order. Two pointer nets that leave one tile for
# one sampler tile can need the same fast wire, so one of them takes a slower path than the
# fastest that the placement step ranked its site by. Where a sampler's locked delay lies more
# than OUTLIER from the middle of its chip's twelve, the chip's routes are taken up, the flop is
# tried on the free valid sites nearest that middle (place_samplers.py's candidates) and keeps the
# site that gives the chip the smallest spread, then the fastest slowest route; at most ROUNDS
# times per chip. Every other sink is routed afterwards.
OUTLIER = 0.03
ROUNDS = 6
TRIES = 6

if "sampler_sites" not in globals():
    raise RuntimeError("sampler_routes: place_samplers.py must run first in the same pre-route script")

sinks = []
for net_name in sorted(pointer_nets):
    chip, net, samplers = pointer_nets[net_name]
    for wire, _ in net.wires:
        raise RuntimeError(f"sampler_routes: {net_name} is already routed")
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            raise RuntimeError(f"sampler_routes: a sink of {net_name} is not placed")
        sinks.append((user.cell.name not in samplers, net_name, user.cell.name, user.port, user))
sinks.sort(key=lambda item: item[:4])
trees = {}
branches = {}


def route_sink(net_name, port, user):
    chip, net, _ = pointer_nets[net_name]
    tree = trees.setdefault(net_name, {})
    if not tree:
        source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
        ctx.bindWire(source, net, STRENGTH_LOCKED)
        tree[str(source)] = (source, 0.0)
    sink = ctx.getBelPinWire(user.cell.bel, port)
    if str(sink) in tree:
        return 0
    path, _ = fastest_branch(tree, sink)
    if path is None:
        raise RuntimeError(f"sampler_routes: no free path from {net_name} to {user.cell.name}.{port}")
    for pip in path:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
        after = ctx.getPipDstWire(pip)
        tree[str(after)] = (after, tree[str(ctx.getPipSrcWire(pip))][1] +
                            ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay()))
    return len(path)


def chip_samplers(chip):
    return [item for item in sinks if not item[0] and pointer_nets[item[1]][0] == chip]


def route_chip(chip):
    for _, net_name, cell_name, port, user in chip_samplers(chip):
        branches[(net_name, cell_name, port)] = route_sink(net_name, port, user)
    return {cell_name: ctx.getDelayNS(ctx.getNetinfoRouteDelay(pointer_nets[net_name][1], user))
            for _, net_name, cell_name, _, user in chip_samplers(chip)}


def clear_chip(chip):
    for net_name in sorted(pointer_nets):
        if pointer_nets[net_name][0] != chip:
            continue
        net = pointer_nets[net_name][1]
        wires = []
        for wire, _ in net.wires:
            wires.append(wire)
        for wire in wires:
            ctx.unbindWire(wire)
        trees.pop(net_name, None)


def spread(delays):
    values = list(delays.values())
    return (round(max(values) - min(values), 3), round(max(values), 3))


def middle(delays):
    values = sorted(delays.values())
    return (values[(len(values) - 1) // 2] + values[len(values) // 2]) / 2


moves = []
for chip in range(chips):
    delays = route_chip(chip)
    tried = set()
    for _ in range(ROUNDS):
        centre = middle(delays)
        outliers = sorted((abs(delay - centre), cell_name) for cell_name, delay in delays.items()
                          if cell_name not in tried and abs(delay - centre) > OUTLIER)
        if not outliers:
            break
        cell_name = outliers[-1][1]
        tried.add(cell_name)
        cell = ctx.cells[cell_name]
        old = cell.bel
        best = (spread(delays), old)
        clear_chip(chip)
        ctx.unbindBel(old)
        options = []
        for delay, bel in sampler_sites[cell_name]:
            if bel == old or not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False):
                options.append((abs(delay - centre), delay, bel))
            ctx.unbindBel(bel)
        for _, _, bel in sorted(options)[:TRIES]:
            ctx.bindBel(bel, cell, STRENGTH_USER)
            trial = route_chip(chip)
            clear_chip(chip)
            ctx.unbindBel(bel)
            if spread(trial) < best[0]:
                best = (spread(trial), bel)
        ctx.bindBel(best[1], cell, STRENGTH_USER)
        if best[1] != old:
            moves.append(f"{chip}\t{cell_name}\t{old}\t{best[1]}")
        delays = route_chip(chip)

rows = []
for other, net_name, cell_name, port, user in sinks:
    if other:
        branches[(net_name, cell_name, port)] = route_sink(net_name, port, user)
    chip, net, _ = pointer_nets[net_name]
    rows.append((chip, net_name, cell_name, port, other, branches[(net_name, cell_name, port)], net, user))

with open(os.path.join(os.environ.get("PNR_OUT", "."), "sampler_moves.tsv"), "w") as record:
    record.write("chip\tcell\tfrom\tto\n")
    record.write("".join(move + "\n" for move in moves))

# A pip's delay grows with the number of pips bound downhill of its source wire, so a branch added
# later slows the branches before it that leave the same wire. The record gives each sink's delay
# over the finished, locked tree, which the router keeps and the timer reports.
rows = [f"{chip}\t{net_name}\t{cell_name}\t{port}\t{'other' if other else 'sampler'}\t{pips}\t"
        f"{ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)):.3f}"
        for chip, net_name, cell_name, port, other, pips, net, user in rows]
rows.sort(key=lambda row: (row.split("\t")[0], row.split("\t")[1], row.split("\t")[4] != "sampler", row))

with open(os.path.join(os.environ.get("PNR_OUT", "."), "sampler_routes.tsv"), "w") as record:
    record.write("chip\tnet\tsink cell\tport\tsink\tnew pips\tslow-corner arrival (ns)\n")
    record.write("\n".join(rows) + "\n")
for chip in range(chips):
    values = [float(row.split("\t")[6]) for row in rows if row.startswith(f"{chip}\t") and "\tsampler\t" in row]
    others = [float(row.split("\t")[6]) for row in rows if row.startswith(f"{chip}\t") and "\tother\t" in row]
    print(f"sampler_routes: chip {chip}, {len(values)} sampler sinks locked at {min(values):.3f} to "
          f"{max(values):.3f} ns, {len(others)} other sinks at "
          f"{(f'{min(others):.3f} to {max(others):.3f} ns') if others else 'none'}")
