#!/usr/bin/env python3
"""Summarizes routed runs: clock targets, hold, floorplan and utilization, failing on any gap."""
import json
import os
import re
import sys

sys.path.insert(0, "flow")
from floorplan_regions import reserved  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from launches import ASYNC, Launches, base_name, domain_of, read_drivers  # noqa: E402

LPF = "constraints/digitizer.lpf"
CELLS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
# nextpnr models the primary clock network without skew; this allowance stands in for it
SKEW_ALLOWANCE_NS = 0.30


def clock_targets():
    targets = {}
    for line in open(LPF):
        m = re.match(r'\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
        if m:
            targets[m.group(2)] = float(m.group(3))
    if not targets:
        sys.exit(f"timing: no FREQUENCY constraints found in {LPF}")
    return targets


def hold_figures():
    cells = json.load(open(CELLS))
    worst = {}
    for kind, entries in cells.items():
        for entry in entries:
            if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
                worst[(kind.split(":")[0], entry["pin"])] = max(
                    worst.get((kind.split(":")[0], entry["pin"]), 0), max(entry["hold"]) / 1000.0)
    return worst


def hold_of(holds, cell_type, port):
    if cell_type == "TRELLIS_FF":
        pin = {"M": "M0", "DI": "DI0"}.get(port, port)
        return holds.get(("SLOGICB", pin), holds[("SLOGICB", "DI0")])
    kind = {"IOLOGIC": "IOLOGIC", "SIOLOGIC": "IOLOGIC", "DP16KD": "DP16KD",
            "MULT18X18D": "MULT18X18D", "TRELLIS_RAMW": "SRAMWB"}.get(cell_type, "SLOGICB")
    if (kind, port) in holds:
        return holds[(kind, port)]
    return max(v for (k, _), v in holds.items() if k == kind)


def worst_hold(nets, drivers, types, holds):
    """Smallest hold slack over every endpoint that its own capture domain launches and changes.

    The report does not say which launch an arrival belongs to, so an endpoint that other
    domains reach as well is given the smallest of its arrivals.
    """
    launches = Launches(nets, drivers)
    worst = None
    count = 0
    unresolved = {}
    for net in nets:
        changing, timed, open_nets = launches.of(net["net"])
        arrivals = {}
        for end in net["endpoints"]:
            key = (end["cell"], end["port"], end["event"])
            arrivals.setdefault(key, []).append(end["delay"][0])
        for (cell, port, event), delays in arrivals.items():
            if event == ASYNC:
                continue
            if domain_of(event) not in changing & timed:
                if open_nets:
                    unresolved[net["net"]] = sorted(open_nets)
                continue
            cell_type = types.get(cell, "TRELLIS_FF")
            if cell_type in ("TRELLIS_COMB", "CCU2C", "TRELLIS_IO"):
                continue
            count += 1
            slack = min(delays) - hold_of(holds, cell_type, port) - SKEW_ALLOWANCE_NS
            if worst is None or slack < worst[0]:
                worst = (slack, net["net"], cell, port, len(delays))
    return {"slack": worst, "count": count, "unresolved": unresolved}


def check_run(folder, targets, holds):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    for path in (report_path, log_path):
        if not os.path.isfile(path):
            return [f"{folder}: {path} is missing"], {}
    report = json.load(open(report_path))
    problems = []
    result = {"clocks": {}, "hold_worst": None, "utilization": {}}
    if "fmax" not in report or "utilization" not in report:
        return [f"{folder}: report has no fmax or utilization section"], result
    seen = set()
    for net, figures in report["fmax"].items():
        name = base_name(net)
        target = targets.get(name)
        if target is None:
            problems.append(f"{folder}: clock {net} has no FREQUENCY constraint in the LPF")
            continue
        seen.add(name)
        achieved = figures["achieved"]
        result["clocks"][name] = (achieved, target)
        if achieved < target:
            problems.append(f"{folder}: clock {name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
    for name in targets:
        if name not in seen and not any(name in base_name(n) for n in report["fmax"]):
            result["clocks"].setdefault(name, (None, targets[name]))
    for kind, figures in report["utilization"].items():
        result["utilization"][kind] = (figures["used"], figures["available"])

    types = {}
    dump = os.path.join(folder, "placement.tsv")
    if os.path.isfile(dump):
        for line in open(dump):
            fields = line.rstrip("\n").split("\t")
            types[fields[0]] = fields[1]

    # hold on every endpoint that a launch of its own capture clock reaches, through any
    # logic, from the routed minimum delays
    nets = report.get("detailed_net_timings")
    if nets is None:
        problems.append(f"{folder}: report has no detailed net timings, hold can not be checked")
    elif nets:
        try:
            worst = worst_hold(nets, read_drivers(folder), types, holds)
        except ValueError as error:
            problems.append(f"{folder}: {error}, hold can not be checked")
        else:
            result["hold_worst"] = worst["slack"]
            result["hold_endpoints"] = worst["count"]
            if worst["slack"] is not None and worst["slack"][0] < 0:
                slack, net, cell, port, _ = worst["slack"]
                problems.append(f"{folder}: hold slack {slack:.3f} ns on {net} -> {cell}.{port}")
            if worst["unresolved"]:
                net, open_nets = sorted(worst["unresolved"].items())[0]
                problems.append(f"{folder}: launch of {len(worst['unresolved'])} nets not found, "
                                f"the first {net} through {', '.join(open_nets)}")

    # nothing of release 1 inside the shape-trigger regions
    dump = os.path.join(folder, "placement.tsv")
    if not os.path.isfile(dump):
        problems.append(f"{folder}: placement dump is missing")
    else:
        inside = 0
        for line in open(dump):
            name, kind, x, y, _ = line.rstrip("\n").split("\t")
            if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"):
                continue
            for x0, y0, x1, y1 in reserved.values():
                if x0 <= int(x) <= x1 and y0 <= int(y) <= y1:
                    inside += 1
        result["reserved_cells"] = inside
        if inside:
            problems.append(f"{folder}: {inside} cells placed inside the reserved regions")
    errors = [line.strip() for line in open(log_path) if line.startswith("ERROR")]
    result["errors"] = errors
    return problems, result


def main(folders):
    targets = clock_targets()
    holds = hold_figures()
    failed = False
    for folder in folders:
        problems, result = check_run(folder, targets, holds)
        print(f"run {folder}")
        for name, (achieved, target) in sorted(result.get("clocks", {}).items()):
            state = "clocks no register (PLL input or merged with its port)" if achieved is None else ("met" if achieved >= target else "FAIL")
            shown = "-" if achieved is None else f"{achieved:.2f}"
            print(f"  clock {name:<12} {shown:>8} MHz  target {target:.2f}  {state}")
        if result.get("hold_worst"):
            slack, net, cell, port, arrivals = result["hold_worst"]
            shared = f", smallest of {arrivals} arrivals" if arrivals > 1 else ""
            print(f"  hold worst slack {slack:.3f} ns ({net} -> {cell}.{port}{shared}, skew allowance "
                  f"{SKEW_ALLOWANCE_NS} ns, {result['hold_endpoints']} endpoints)")
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "DCCA"):
            if kind in result.get("utilization", {}):
                used, available = result["utilization"][kind]
                print(f"  {kind:<13} {used:>6} / {available}")
        if "reserved_cells" in result:
            print(f"  cells in reserved regions: {result['reserved_cells']}")
        for problem in problems:
            print(f"  problem: {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
