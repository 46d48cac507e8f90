"""Launch clocks of the nets of a routed run, from its driver table and nextpnr's net timings."""
import os
import re

ASYNC = "<async>"
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
LUT_INPUTS = ("A", "B", "C", "D")

# inputs of a logic cell that each of its outputs depends on
OUTPUT_INPUTS = {
    "F": ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB"),
}

# the input that each output of a RAM write slice passes on
WRITE_SLICE_INPUTS = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
                      "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}

# cells whose outputs nextpnr does not time (a PLL's lock, for example); as data they are asynchronous
UNTIMED_TYPES = {"EHXPLLL", "ALU54B"}


def base_name(net):
    name = net.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = re.sub(r"\$.*$", "", name)
    return name


def domain_of(event):
    """A nextpnr clock event with the clock net reduced to its clock's name."""
    if event == ASYNC:
        return ASYNC
    edge, net = event.split(" ", 1)
    return f"{edge} {base_name(net)}"


def clock_of(domain):
    if domain == ASYNC:
        return None
    return domain.split(" ", 1)[1]


def read_drivers(folder):
    path = os.path.join(folder, "drivers.tsv")
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    drivers = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4 or (fields[2] == "TRELLIS_COMB" and len(fields) < 6):
            raise ValueError(f"{path}:{number} cannot be parsed")
        if any("=" not in item for item in fields[6 if fields[2] == "TRELLIS_COMB" else 4:]):
            raise ValueError(f"{path}:{number} cannot be parsed")
        drivers[fields[0]] = fields
    return drivers


def connections(fields):
    return dict(item.split("=", 1) for item in fields[6 if fields[2] == "TRELLIS_COMB" else 4:])


def lut_support(fields):
    """Nets that a plain LUT's F output depends on, or None for a carry, RAM or mux output."""
    mode, initval = fields[4], fields[5]
    if fields[3] != "F" or mode != "LOGIC" or not re.fullmatch(r"[01]{16}", initval):
        return None
    inputs = connections(fields)
    table = [int(bit) for bit in reversed(initval)]
    support = []
    for index, port in enumerate(LUT_INPUTS):
        if inputs.get(port) in (None, *CONSTANT_NETS):
            continue
        if any(table[row] != table[row ^ (1 << index)] for row in range(16)):
            support.append(inputs[port])
    return support


class Launches:
    """Follows every net back through logic cells to the flops, RAMs and pads that launch it.

    For each net it gives the clock domains that can change it (through the inputs that
    the cell's function depends on, and a LUT RAM's write clock) and the domains that
    nextpnr times on it (every connected input), which the report's count of arrivals
    per endpoint must equal.
    """

    def __init__(self, nets, drivers):
        self.drivers = drivers
        self.reported = {}
        self.cell_domains = {}
        self.arrivals = {}
        for net in nets:
            counts = {}
            for end in net["endpoints"]:
                key = (end["cell"], end["port"], end["event"])
                counts[key] = counts.get(key, 0) + 1
                if end["event"] != ASYNC:
                    self.cell_domains.setdefault(end["cell"], {})[end["port"]] = domain_of(end["event"])
            self.arrivals[net["net"]] = counts
            self.reported[net["net"]] = domain_of(net["event"])
        self.memo = {}
        self.expanded = {}

    def arrival_count(self, net):
        """Launch domains that nextpnr reports on a net, equal at every endpoint, or None."""
        counts = set(self.arrivals.get(net, {}).values())
        return counts.pop() if len(counts) == 1 else None

    def of(self, net):
        """(changing domains, timed domains, unresolved nets) of a net."""
        stack = [net]
        while stack:
            name = stack[-1]
            if name in self.memo:
                stack.pop()
                continue
            if name not in self.expanded:
                self.expanded[name] = self.cell_inputs(name)
                waiting = [item for _, _, item in self.expanded[name][0] if item not in self.memo]
                for item in waiting:
                    if item in self.expanded:
                        raise ValueError(f"combinational loop through {item}")
                stack.extend(waiting)
                continue
            inputs, own_real, own_timed, unresolved = self.expanded.pop(name)
            real_set, timed_set, open_set = set(own_real), set(own_timed), set(unresolved)
            for changing, timed, item in inputs:
                real, timed_domains, open_nets = self.memo[item]
                if changing:
                    real_set |= real
                if timed:
                    timed_set |= timed_domains
                open_set |= open_nets
            self.memo[name] = (frozenset(real_set), frozenset(timed_set), frozenset(open_set))
            stack.pop()
        return self.memo[net]

    def cell_inputs(self, net):
        """Input nets (whether they change it, whether nextpnr times them) and the cell's own launches."""
        if net in CONSTANT_NETS:
            return [], (), (), ()
        fields = self.drivers.get(net)
        if fields is None:
            return self.sequential(net, None)
        cell_type, port = fields[2], fields[3]
        if cell_type == "TRELLIS_IO":
            return [], (ASYNC,), (ASYNC,), ()
        if cell_type in UNTIMED_TYPES:
            return [], (ASYNC,), (), ()
        if cell_type == "TRELLIS_RAMW":
            source = connections(fields).get(WRITE_SLICE_INPUTS.get(port))
            if source is None:
                return self.sequential(net, fields)
            return ([] if source in CONSTANT_NETS else [(True, True, source)]), (), (), ()
        if cell_type != "TRELLIS_COMB":
            inputs, real, timed, unresolved = self.sequential(net, fields)
            if port == "INDD":
                # the delay line's output is pad data, which nextpnr gives the I/O register's clock
                real = (ASYNC,)
            return inputs, real, timed, unresolved
        if port not in OUTPUT_INPUTS:
            return [], (), (), (f"{net} (output {port} of a logic cell)",)
        ports = connections(fields)
        timed_ports = [p for p in OUTPUT_INPUTS[port] if p in ports and ports[p] not in CONSTANT_NETS]
        support = lut_support(fields)
        changing = set(support) if support is not None else {ports[p] for p in timed_ports}
        own_real = ()
        if fields[4] == "DPRAM" and "WCK" in ports:
            # the RAM's contents change on its write clock, which nextpnr does not carry to F
            own_real = (f"posedge {base_name(ports['WCK'])}",)
        return [(ports[p] in changing, True, ports[p]) for p in timed_ports], own_real, (), ()

    def sequential(self, net, fields):
        """A flop, RAM, multiplier or I/O register output: one launch, read from the report."""
        if self.arrival_count(net) == 1:
            domain = self.reported[net]
            return [], (domain,), (domain,), ()
        if fields is None:
            return [], (), (), (f"{net} (no driver recorded)",)
        domains = set(self.cell_domains.get(fields[1], {}).values())
        if fields[2] in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D") and len(domains) == 1:
            domain = domains.pop()
            return [], (domain,), (domain,), ()
        ports = connections(fields)
        if fields[2] == "TRELLIS_FF" and not domains and "CLK" in ports:
            edge = "negedge" if ports.get("CLKMUX") == "INV" else "posedge"
            domain = f"{edge} {base_name(ports['CLK'])}"
            return [], (domain,), (domain,), ()
        if fields[2] == "MULT18X18D" and not domains and len(fields) > 4:
            # a multiplier without registers: its product follows its operands
            operands = [item for item in ports.values() if item not in CONSTANT_NETS]
            return [(True, True, item) for item in sorted(set(operands))], (), (), ()
        return [], (), (), (f"{net} ({fields[2]}.{fields[3]}, clock not found in the report)",)
