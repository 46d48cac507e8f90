#!/usr/bin/env python3
"""Lists every clock-domain crossing of a routed run, bounds its routed delay and checks its driver."""
import json
import os
import re
import sys

sys.path.insert(0, "scripts")
from timing_summary import base_name, clock_targets  # noqa: E402

# a crossing must land on a synchronizer, on a register loaded under a synchronized
# enable (xfer_), on the capture phase sampler, or on an asynchronous reset input
SYNC_PATTERN = re.compile(r"(\.sync_meta|\.sync_stage|\.sync_reset|\.xfer_|\.sampler\.sample_)")
ASYNC_PORTS = {"LSR"}
# the delay lines' controls are not sampled by the capture clock; training waits out their settling
DELAY_PORTS = {"MOVE", "LOADN", "DIRECTION"}
# an asynchronous reset input may be the OR of several reset sources, because a glitch there
# can only come from a source that changes and the synchronizer behind it releases the domain
# in its own clock. every other crossing must be driven by a flop, or by a LUT of one flop
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
LUT_INPUTS = ("A", "B", "C", "D")
# clk_sys90 is clk_sys shifted by a quarter period, so their edges are 2.083 ns apart at the closest
RELATED_BOUND_NS = {("clk_sys90", "clk_sys"): 2.083, ("clk_sys", "clk_sys90"): 2.083}


def clock_of(event):
    if event == "<async>":
        return None
    return base_name(event.split(" ", 1)[1])


def read_drivers(folder):
    path = os.path.join(folder, "drivers.tsv")
    if not os.path.isfile(path):
        sys.exit(f"crossings: {path} is missing")
    drivers = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4 or (fields[2] == "TRELLIS_COMB" and len(fields) < 6):
            sys.exit(f"crossings: {path}:{number} cannot be parsed")
        drivers[fields[0]] = fields
    return drivers


def lut_support(fields):
    """Inputs that the LUT's output depends on, or None for anything but a plain LUT."""
    mode, initval = fields[4], fields[5]
    inputs = dict(item.split("=", 1) for item in fields[6:])
    if mode != "LOGIC" or set(inputs) - set(LUT_INPUTS) or not re.fullmatch(r"[01]{16}", initval):
        return None
    table = [int(bit) for bit in reversed(initval)]
    support = []
    for index, port in enumerate(LUT_INPUTS):
        if inputs.get(port) in (None, *CONSTANT_NETS):
            continue
        if any(table[row] != table[row ^ (1 << index)] for row in range(16)):
            support.append(inputs[port])
    return support


def driver_problem(net, drivers):
    """Why the driver of a crossing net can glitch, or None."""
    fields = drivers.get(net)
    if fields is None:
        return "no driver recorded"
    if fields[2] == "TRELLIS_FF" and fields[3] == "Q":
        return None
    if fields[2] != "TRELLIS_COMB":
        return f"driven by {fields[2]}.{fields[3]}"
    support = lut_support(fields)
    if support is None:
        return "driven by a carry or RAM cell"
    if len(support) != 1:
        return f"LUT of {len(support)} inputs ({' '.join(support)})"
    source = drivers.get(support[0])
    if source is None or source[2] != "TRELLIS_FF":
        return f"LUT of {support[0]}, which no flop drives"
    return None


def main(folder, limit_fraction=1.0):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"crossings: {report_path} is missing")
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        sys.exit("crossings: report has no detailed net timings")
    targets = clock_targets()
    drivers = read_drivers(folder)
    groups = {}
    unsynchronized = []
    glitching = {}
    reset_gates = {}
    for net in report["detailed_net_timings"]:
        source = clock_of(net["event"])
        for end in net["endpoints"]:
            destination = clock_of(end["event"])
            if source is None or destination is None or source == destination:
                continue
            key = (source, destination)
            worst = groups.get(key, (0.0, "", 0))
            count = worst[2] + 1
            if end["delay"][1] > worst[0]:
                worst = (end["delay"][1], f'{net["net"]} -> {end["cell"]}.{end["port"]}', count)
            groups[key] = (worst[0], worst[1], count)
            if (source, destination) in RELATED_BOUND_NS or end["port"] in DELAY_PORTS:
                continue
            problem = driver_problem(net["net"], drivers)
            if end["port"] in ASYNC_PORTS:
                if problem:
                    reset_gates[net["net"]] = problem
                continue
            if problem:
                glitching[(source, destination, net["net"])] = problem
            if not SYNC_PATTERN.search(end["cell"]):
                unsynchronized.append((source, destination, net["net"], end["cell"]))
    failed = False
    print(f"{'from':<12} {'to':<12} {'nets':>5} {'worst ns':>9} {'bound ns':>9}  worst connection")
    for (source, destination), (delay, where, count) in sorted(groups.items()):
        if destination not in targets:
            print(f"crossings: no FREQUENCY for {destination}")
            failed = True
            continue
        bound = RELATED_BOUND_NS.get((source, destination), 1000.0 / targets[destination] * limit_fraction)
        state = "" if delay <= bound else "  EXCEEDS"
        failed |= delay > bound
        print(f"{source:<12} {destination:<12} {count:>5} {delay:>9.3f} {bound:>9.3f}  {where}{state}")
    for source, destination, net, cell in unsynchronized:
        print(f"unsynchronized: {source} -> {destination} {net} -> {cell}")
        failed = True
    for net, problem in sorted(reset_gates.items()):
        print(f"reset gate: {net}, {problem}")
    for (source, destination, net), problem in sorted(glitching.items()):
        print(f"glitch-prone driver: {source} -> {destination} {net}, {problem}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
