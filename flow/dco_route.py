# nextpnr pre-route step: routes DCO A from its ball to PLL1 on the fastest path of the routing
# graph and locks it, before the router sees any other net
#
# DCO A has no dedicated path to PLL1, and the router's own choice for it moved between 6.3 and
# 7.1 ns with the placement, more than the round-trip tolerance allows once the other terms are
# counted. The path found here depends only on the ball, the PLL site and the device graph, so
# every build and every seed gets the same delay. Ties are broken by wire name, so the search is
# repeatable. The route is written to dco_route.tsv for the round-trip budget.

import heapq
import os

DCO_NET = "adc_dco[0]$TRELLIS_IO_IN"
# lower bound of the delay per tile of distance, which keeps the search pointed at the PLL
TILE_DELAY = 0.04


def only_user(net):
    users = []
    for user in net.users:
        users.append(user)
    if len(users) != 1 or users[0].cell is None or users[0].cell.type != "EHXPLLL" or users[0].port != "CLKI":
        raise RuntimeError(f"dco_route: {DCO_NET} must drive one PLL CLKI alone")
    return users[0]


def fastest_path(source, sink, target):
    best = {str(source): 0.0}
    came = {}
    queue = [(0.0, 0.0, str(source), source)]
    expanded = 0
    while queue:
        _, cost, name, wire = heapq.heappop(queue)
        if cost > best.get(name, 1e30):
            continue
        if name == str(sink):
            break
        expanded += 1
        if expanded > 2000000:
            raise RuntimeError("dco_route: no path within two million wires")
        for pip in ctx.getPipsDownhill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            after = ctx.getPipDstWire(pip)
            key = str(after)
            if not ctx.checkWireAvail(after) and key != str(sink):
                continue
            step = ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            total = cost + step
            if total < best.get(key, 1e30) - 1e-9:
                best[key] = total
                came[key] = (pip, wire, name)
                location = ctx.getPipLocation(pip)
                guess = TILE_DELAY * (abs(location.x - target.x) + abs(location.y - target.y))
                heapq.heappush(queue, (total + guess, total, key, after))
    if str(sink) not in came:
        raise RuntimeError("dco_route: PLL1's CLKI cannot be reached from DCO A")
    path = []
    name = str(sink)
    while name != str(source):
        pip, wire, previous = came[name]
        path.append(pip)
        name = previous
    path.reverse()
    return path, expanded


net = ctx.nets[DCO_NET]
# the map iterator has no __iter__, so only a plain for statement can walk it
for wire, _ in net.wires:
    raise RuntimeError(f"dco_route: {DCO_NET} is already routed")
user = only_user(net)
source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
sink = ctx.getBelPinWire(user.cell.bel, user.port)
target = ctx.getBelLocation(user.cell.bel)
path, expanded = fastest_path(source, sink, target)

ctx.bindWire(source, net, STRENGTH_LOCKED)
fastest = slowest = 0.0
rows = []
for pip in path:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)
    delay = ctx.getPipDelay(pip)
    fastest += ctx.getDelayNS(delay.minDelay())
    slowest += ctx.getDelayNS(delay.maxDelay())
    rows.append(f"{pip}\t{ctx.getDelayNS(delay.minDelay()):.3f}\t{ctx.getDelayNS(delay.maxDelay()):.3f}")

with open(os.path.join(os.environ.get("PNR_OUT", "."), "dco_route.tsv"), "w") as record:
    record.write(f"# {DCO_NET} from {net.driver.cell.bel} to {user.cell.bel}, {len(path)} pips, "
                 f"{fastest:.3f} to {slowest:.3f} ns\n")
    record.write("pip\tmin_ns\tmax_ns\n")
    record.write("\n".join(rows) + "\n")
print(f"dco_route: {DCO_NET} locked on {len(path)} pips from {net.driver.cell.bel} to {user.cell.bel}, "
      f"{fastest:.3f} to {slowest:.3f} ns, {expanded} wires searched")
