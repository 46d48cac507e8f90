#!/usr/bin/env python3
"""Lists every clock-domain crossing of a routed run, bounds its routed delay and checks its driver."""
import glob
import json
import os
import re
import sys

sys.path.insert(0, "scripts")
from launches import CONSTANT_NETS, LUT_INPUTS, OUTPUT_INPUTS, Launches, base_name, clock_of, connections, domain_of, lut_support, read_drivers  # noqa: E402
from timing_summary import clock_targets  # noqa: E402

# a crossing must land on a synchronizer, on a register loaded under a synchronized
# enable (xfer_), on the capture phase sampler, or on an asynchronous reset input
SYNC_PATTERN = re.compile(r"(\.sync_meta|\.sync_stage|\.sync_reset|\.xfer_|\.sampler\.sample_)")
FIRST_STAGE = re.compile(r"\.sync_meta")
HELD_DATA = re.compile(r"\.xfer_")
ASYNC_PORTS = {"LSR"}
# the delay lines' controls are not sampled by the capture clock; training waits out their settling
DELAY_PORTS = {"MOVE", "LOADN", "DIRECTION"}
# clk_sys90 is clk_sys shifted by a quarter period, so their edges are 2.083 ns apart at the closest
RELATED_BOUND_NS = {("clk_sys90", "clk_sys"): 2.083, ("clk_sys", "clk_sys90"): 2.083}
# a capture's elastic buffer, written in its chip's clk_adc and read by the capture's clk_sys logic (align)
ELASTIC_RAM = re.compile(r"(.+)\.front\.buffer\.[0-9.]+\$DPRAM_COMB[0-3]")
CELLS_PATTERN = "/usr/*/share/trellis/database/ECP5/timing/speed_8/cells.json"


def driver_problem(net, drivers):
    """Why the driver of a crossing net can glitch, or None.

    An asynchronous reset input may be the OR of several reset sources, because a glitch
    there can only come from a source that changes and the synchronizer behind it releases
    the domain in its own clock. Every other crossing must be driven by a flop, or by a LUT
    of one flop.
    """
    fields = drivers.get(net)
    if fields is None:
        return "no driver recorded"
    if fields[2] == "TRELLIS_FF" and fields[3] == "Q":
        return None
    if fields[2] != "TRELLIS_COMB":
        return f"driven by {fields[2]}.{fields[3]}"
    support = lut_support(fields)
    if support is None:
        return "driven by a carry, mux or RAM output"
    if len(support) != 1:
        return f"LUT of {len(support)} inputs ({' '.join(support)})"
    source = drivers.get(support[0])
    if source is None or source[2] != "TRELLIS_FF":
        return f"LUT of {support[0]}, which no flop drives"
    return None


def stored_word(net, source, drivers, launches, depth=3):
    """True when the source clock reaches a net only through words of a LUT RAM addressed
    in another clock, read directly or through a LUT that selects among them."""
    fields = drivers.get(net)
    if fields is None or fields[2] != "TRELLIS_COMB" or fields[3] not in OUTPUT_INPUTS:
        return False
    ports = connections(fields)
    if fields[4] == "DPRAM" and fields[3] == "F":
        return all(source not in {clock_of(domain) for domain in launches.of(ports[port])[0]}
                   for port in LUT_INPUTS if port in ports)
    if fields[4] != "LOGIC" or depth == 0:
        return False
    inputs = [ports[port] for port in OUTPUT_INPUTS[fields[3]] if port in ports]
    carrying = [item for item in inputs if source in {clock_of(domain) for domain in launches.of(item)[0]}]
    return bool(carrying) and all(stored_word(item, source, drivers, launches, depth - 1) for item in carrying)


def buffer_rams(net, source, destination, drivers, launches, depth=3):
    """Elastic-buffer RAMs through which alone the source clock reaches a net, each written in
    the source clock and read at an address that only the destination clock changes, or None."""
    fields = drivers.get(net)
    if fields is None or fields[2] != "TRELLIS_COMB" or fields[3] not in OUTPUT_INPUTS:
        return None
    ports = connections(fields)
    if fields[4] == "DPRAM" and fields[3] == "F":
        address = [ports[port] for port in LUT_INPUTS if port in ports and ports[port] not in CONSTANT_NETS]
        if (not ELASTIC_RAM.fullmatch(fields[1]) or base_name(ports.get("WCK", "")) != source or not address
                or any({clock_of(domain) for domain in launches.of(item)[0]} != {destination} for item in address)):
            return None
        return {fields[1]}
    if fields[4] != "LOGIC" or depth == 0:
        return None
    rams = set()
    inputs = [ports[port] for port in OUTPUT_INPUTS[fields[3]] if port in ports]
    for item in inputs:
        if source in {clock_of(domain) for domain in launches.of(item)[0]}:
            found = buffer_rams(item, source, destination, drivers, launches, depth - 1)
            if found is None:
                return None
            rams |= found
    return rams or None


def elastic_read(net, source, destination, cell, drivers, launches):
    """True when a register of a capture's clk_sys logic takes words of that capture's elastic buffer."""
    rams = buffer_rams(net, source, destination, drivers, launches)
    return bool(rams) and all(cell.startswith(ELASTIC_RAM.fullmatch(ram).group(1) + ".align.") for ram in rams)


def write_clock_to_output():
    """Slowest LUT RAM write clock to output of speed grade 8, in ns."""
    found = sorted(glob.glob(CELLS_PATTERN))
    if not found:
        sys.exit(f"crossings: no Trellis speed 8 timing database matches {CELLS_PATTERN}")
    delays = [value for item in json.load(open(found[0])).get("SDPRAME", [])
              if item.get("type") == "IOPath" and item.get("from_pin") == "WCK"
              for value in item["rising"] + item["falling"]]
    if not delays:
        sys.exit(f"crossings: {found[0]} has no SDPRAME WCK to F delay")
    return max(delays) / 1000


class NetNames:
    """Every net name that the synthesized netlist gives the output of a flop."""

    def __init__(self, path, drivers):
        self.path = path
        self.drivers = drivers
        self.names = None
        self.missing = False

    def of(self, cell):
        if self.names is None:
            self.load()
        return self.names.get(self.flops.get(cell), [])

    def load(self):
        self.names, self.flops = {}, {}
        if not os.path.isfile(self.path):
            self.missing = True
            return
        modules = json.load(open(self.path)).get("modules", {})
        top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            sys.exit(f"crossings: {self.path} has no single top module")
        cells = top[0].get("cells", {})
        self.flops = {name: cell["connections"]["Q"][0] for name, cell in cells.items() if cell.get("type") == "TRELLIS_FF"}
        # the netlist must be the one that was routed
        routed = {fields[1] for fields in self.drivers.values() if fields[2] == "TRELLIS_FF"}
        missing = sorted(routed - set(self.flops))
        if missing:
            sys.exit(f"crossings: {self.path} lacks {len(missing)} routed flops ({missing[0]}, ...), so it is not the routed netlist")
        for name, item in top[0].get("netnames", {}).items():
            for bit in item.get("bits", []):
                self.names.setdefault(bit, []).append(name)


def synchronizer_name(cell, net_names):
    """The cell's name if it is a synchronizer's, else a net name of its flop that is, else None.

    Synthesis names a flop after one of the nets that its output drives, which can be a port
    that a FIFO's xfer_rdata feeds directly, so the netlist's other names of that net count too.
    """
    if SYNC_PATTERN.search(cell):
        return cell
    for name in net_names.of(cell):
        if SYNC_PATTERN.search("." + name):
            return name
    return None


def endpoint_arrivals(net):
    """Arrivals of a net per endpoint and capture event: (count, longest delay)."""
    ends = {}
    for end in net["endpoints"]:
        key = (end["cell"], end["port"], end["event"])
        count, longest = ends.get(key, (0, 0.0))
        ends[key] = (count + 1, max(longest, end["delay"][1]))
    return ends


def main(folder, limit_fraction=1.0, netlist=None):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"crossings: {report_path} is missing")
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        sys.exit("crossings: report has no detailed net timings")
    targets = clock_targets()
    try:
        drivers = read_drivers(folder)
    except ValueError as error:
        sys.exit(f"crossings: {error}")
    nets = report["detailed_net_timings"]
    launches = Launches(nets, drivers)
    if netlist is None:
        netlist = os.path.join(folder, "netlist.json")
        if not os.path.isfile(netlist):
            netlist = os.path.join(folder, "..", "..", "synth", "digitizer_top.json")
    net_names = NetNames(netlist, drivers)
    write_delay = None
    groups = {}
    unsynchronized = []
    glitching = {}
    reset_gates = {}
    unresolved = {}
    mismatched = []
    aliases = set()
    failed = False
    for net in nets:
        try:
            changing, timed, open_nets = launches.of(net["net"])
        except ValueError as error:
            sys.exit(f"crossings: {error}")
        if open_nets:
            unresolved[net["net"]] = sorted(open_nets)
            continue
        for (cell, port, event), (count, delay) in sorted(endpoint_arrivals(net).items()):
            # nextpnr reports one arrival per launch domain, so the netlist must give as many
            if count != len(timed):
                mismatched.append(f'{net["net"]} -> {cell}.{port}: {count} in the report, '
                                  f'{len(timed)} from the netlist ({" ".join(sorted(timed)) or "none"})')
            destination = clock_of(domain_of(event))
            if destination is None:
                continue
            # the report does not say which launch an arrival belongs to, so an endpoint
            # with several launches is given the longest of its arrivals
            where = f'{net["net"]} -> {cell}.{port}' + (f" (longest of {count} arrivals)" if count > 1 else "")
            for source in sorted({clock_of(domain) for domain in changing} - {None, destination}):
                if source not in targets or destination not in targets:
                    print(f"crossings: no FREQUENCY for {source if source not in targets else destination}")
                    failed = True
                    continue
                arrival = delay
                if (source, destination) in RELATED_BOUND_NS:
                    rule, bound = "related", RELATED_BOUND_NS[(source, destination)]
                elif port not in ASYNC_PORTS and elastic_read(net["net"], source, destination, cell, drivers, launches):
                    # the report times the read address only, so the RAM's write clock to output is added
                    if write_delay is None:
                        write_delay = write_clock_to_output()
                    rule, bound, arrival = "elastic", 1000.0 / targets[destination] * limit_fraction, delay + write_delay
                elif FIRST_STAGE.search(cell):
                    rule = "sync_meta"
                    bound = 1000.0 / max(targets[source], targets[destination]) * limit_fraction
                else:
                    rule, bound = "other", 1000.0 / targets[destination] * limit_fraction
                key = (source, destination, rule)
                worst, worst_where, number, _ = groups.get(key, (-1.0, "", 0, bound))
                if arrival > worst:
                    worst, worst_where = arrival, where
                groups[key] = (worst, worst_where, number + 1, bound)
                if rule in ("related", "elastic") or port in DELAY_PORTS:
                    continue
                problem = driver_problem(net["net"], drivers)
                if port in ASYNC_PORTS:
                    if problem:
                        reset_gates[net["net"]] = problem
                    continue
                name = synchronizer_name(cell, net_names)
                # a FIFO word in distributed RAM is held by the FIFO's protocol while it is read
                if problem and name and HELD_DATA.search(name) and stored_word(net["net"], source, drivers, launches):
                    problem = None
                if problem:
                    glitching[(source, destination, net["net"])] = problem
                if name is None:
                    unsynchronized.append((source, destination, net["net"], cell))
                elif name != cell:
                    aliases.add(f"{cell} as {name}")
    print(f"{'from':<12} {'to':<12} {'into':<9} {'ends':>5} {'worst ns':>9} {'bound ns':>9}  worst connection")
    for (source, destination, rule), (delay, where, count, bound) in sorted(groups.items()):
        state = "" if delay <= bound else "  EXCEEDS"
        failed |= delay > bound
        print(f"{source:<12} {destination:<12} {rule:<9} {count:>5} {delay:>9.3f} {bound:>9.3f}  {where}{state}")
    if not groups:
        print("crossings: no crossing found in the report")
        failed = True
    for line in sorted(aliases):
        print(f"synchronizer by net name: {line}")
    if net_names.missing:
        print(f"crossings: {net_names.path} is missing, so no net name of a flop was read")
        failed = True
    for source, destination, net, cell in unsynchronized:
        print(f"unsynchronized: {source} -> {destination} {net} -> {cell}")
        failed = True
    for net, problem in sorted(reset_gates.items()):
        print(f"reset gate: {net}, {problem}")
    for (source, destination, net), problem in sorted(glitching.items()):
        print(f"glitch-prone driver: {source} -> {destination} {net}, {problem}")
        failed = True
    for net, open_nets in sorted(unresolved.items()):
        print(f"launch not found: {net}, through {', '.join(open_nets)}")
        failed = True
    for line in mismatched:
        print(f"launch count differs: {line}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: crossings.py RUN_FOLDER [SYNTHESIZED_NETLIST]")
    sys.exit(main(sys.argv[1], netlist=sys.argv[2] if len(sys.argv) == 3 else None))
