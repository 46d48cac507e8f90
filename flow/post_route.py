# nextpnr post-route script: dumps every placed cell for the floorplan check and picture
import os
import re

out = os.environ.get("PNR_OUT", ".")
with open(os.path.join(out, "placement.tsv"), "w") as f:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        f.write(f"{name}\t{cell.type}\t{loc.x}\t{loc.y}\t{loc.z}\n")

# driver of every net, with each LUT's function and inputs, for the crossings check
PASS_INPUTS = {"TRELLIS_RAMW": r"[ABCD][01]", "MULT18X18D": r"[AB][0-9]+", "TRELLIS_FF": r"CLK"}
with open(os.path.join(out, "drivers.tsv"), "w") as f:
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        cell = driver.cell
        fields = [name, cell.name, cell.type, driver.port]
        if cell.type == "TRELLIS_COMB":
            # the map iterators have no __iter__, so only plain for statements can walk them
            params = {}
            for key, value in cell.params:
                params[key] = value
            connected = {}
            for port, info in cell.ports:
                if info.net is not None:
                    connected[port] = info.net.name
            fields.append(str(params.get("MODE", "LOGIC")))
            fields.append(str(params.get("INITVAL", "")))
            fields += [f"{port}={connected[port]}" for port in sorted(connected) if port != driver.port]
        elif cell.type in PASS_INPUTS:
            # a RAM write slice passes its inputs on, an unregistered multiplier computes from
            # them, and a flop whose inputs are all constant shows its clock nowhere else
            for port, info in cell.ports:
                if info.net is not None and re.fullmatch(PASS_INPUTS[cell.type], port):
                    fields.append(f"{port}={info.net.name}")
            for key, value in cell.params:
                if key == "CLKMUX" and str(value).strip() == "INV":
                    fields.append("CLKMUX=INV")
        f.write("\t".join(fields) + "\n")

# routed delays of every top-level port to its first cells and of the clocks of its registers,
# for the interface budgets
REGISTER_TYPES = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
LOGIC_HOPS = 2
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def cell_port_net(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


def route_delay(net, user):
    # the bindings give only the slow figure, so the fast one comes from walking the pips back to the driver
    pips = {}
    for wire, pip_map in net.wires:
        pips[str(wire)] = pip_map.pip
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    fastest = slowest = 0
    while wire is not None and str(wire) in pips and pips[str(wire)] is not None:
        delay = ctx.getPipDelay(pips[str(wire)])
        fastest += delay.minDelay()
        slowest += delay.maxDelay()
        wire = ctx.getPipSrcWire(pips[str(wire)])
    if wire is None or str(wire) not in pips:
        return "-", f"{ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)):.3f}"
    return f"{ctx.getDelayNS(fastest):.3f}", f"{ctx.getDelayNS(slowest):.3f}"


def pad_port(cell):
    pad = cell_port_net(cell, "B")
    return pad.name if pad is not None else cell.name.replace("$tr_io", "")


def cell_mode(cell):
    for key, value in cell.params:
        if key == "MODE":
            return str(value).strip()
    return "-"


def io_rows(kind, port, site, io_type, hop, net, driver, user):
    fastest, slowest = route_delay(net, user)
    return [kind, port, site, io_type, str(hop), net.name,
            driver.cell.name, driver.cell.type, driver.port,
            user.cell.name, user.cell.type, user.port, cell_mode(user.cell if kind == "input" else driver.cell),
            fastest, slowest]


def fanout_rows(port, site, io_type, net, hop, rows, registers):
    for user in net.users:
        rows.append(io_rows("input", port, site, io_type, hop, net, net.driver, user))
        if user.cell.type in REGISTER_TYPES:
            registers.append((port, user.cell))
        elif user.cell.type == "TRELLIS_COMB" and hop < LOGIC_HOPS:
            for output in ("F", "OFX"):
                next_net = cell_port_net(user.cell, output)
                if next_net is not None:
                    fanout_rows(port, site, io_type, next_net, hop + 1, rows, registers)


def fanin_rows(kind, port, site, io_type, net, user, hop, rows, registers):
    driver = net.driver
    if driver.cell is None:
        return
    rows.append(io_rows(kind, port, site, io_type, hop, net, driver, user))
    if driver.cell.type in REGISTER_TYPES:
        registers.append((port, driver.cell))
    elif driver.cell.type == "TRELLIS_COMB" and hop < LOGIC_HOPS:
        for input_port in ("A", "B", "C", "D", "M"):
            next_net = cell_port_net(driver.cell, input_port)
            if next_net is None or next_net.driver.cell is None or next_net.name in CONSTANT_NETS:
                continue
            for next_user in next_net.users:
                if next_user.cell.name == driver.cell.name and next_user.port == input_port:
                    fanin_rows(kind, port, site, io_type, next_net, next_user, hop + 1, rows, registers)


def clock_row(port, cell, clock_port):
    # through the global buffers back to the PLL output or pin, summing each net's route
    nets = 0
    fastest = slowest = 0.0
    net = cell_port_net(cell, clock_port)
    sink_cell, sink_port = cell, clock_port
    while net is not None and net.driver.cell is not None:
        user = None
        for candidate in net.users:
            if candidate.cell.name == sink_cell.name and candidate.port == sink_port:
                user = candidate
        if user is None:
            return None
        low, high = route_delay(net, user)
        if low == "-":
            return None
        fastest += float(low)
        slowest += float(high)
        nets += 1
        if net.driver.cell.type != "DCCA":
            root = net.driver
            return ["clock", port, "-", "-", str(nets), cell_port_net(cell, clock_port).name,
                    root.cell.name, root.cell.type, root.port, cell.name, cell.type, clock_port, cell_mode(cell),
                    f"{fastest:.3f}", f"{slowest:.3f}"]
        sink_cell, sink_port = net.driver.cell, "CLKI"
        net = cell_port_net(sink_cell, sink_port)
    return None


io_table = []
io_registers = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    port = pad_port(cell)
    site = "-"
    io_type = "-"
    for key, value in cell.attrs:
        if key == "LOC":
            site = str(value).strip()
        if key == "IO_TYPE":
            io_type = str(value).strip()
    received = cell_port_net(cell, "O")
    if received is not None:
        fanout_rows(port, site, io_type, received, 1, io_table, io_registers)
    for kind, pin_ports in (("output", ("I", "IOLDO")), ("enable", ("T", "IOLTO"))):
        for pin_port in pin_ports:
            driven = cell_port_net(cell, pin_port)
            if driven is None:
                continue
            for user in driven.users:
                if user.cell.name == name and user.port == pin_port:
                    fanin_rows(kind, port, site, io_type, driven, user, 1, io_table, io_registers)

clocked = set()
for port, cell in io_registers:
    if (port, cell.name) in clocked:
        continue
    clocked.add((port, cell.name))
    row = clock_row(port, cell, "CLK")
    if row is not None:
        io_table.append(row)

# each chip's write pointer into the first flops of its phase sampler, with the clocks of both,
# for the round trip (the phase is taken where the pointer changes at these flops)
sampler_name = re.compile(r"chip_capture\[(\d+)\]\.align\.sampler\.sample_(0|90|180|270)(_|$)")
for name, cell in ctx.cells:
    match = sampler_name.search(name)
    if cell.type != "TRELLIS_FF" or match is None:
        continue
    port = f"adc_dco[{match.group(1)}]"
    pointer_registers = [(port, cell)]
    for data_port in ("M", "DI"):
        data = cell_port_net(cell, data_port)
        if data is None or data.name in CONSTANT_NETS:
            continue
        for user in data.users:
            if user.cell.name == name and user.port == data_port:
                fanin_rows("pointer", port, "-", "-", data, user, 1, io_table, pointer_registers)
    for port, register in pointer_registers:
        if (port, register.name) in clocked:
            continue
        clocked.add((port, register.name))
        row = clock_row(port, register, "CLK")
        if row is not None:
            io_table.append(row)

# each PLL's reference and feedback pins, for the phase that its compensation gives
for name, cell in ctx.cells:
    if cell.type != "EHXPLLL":
        continue
    reference = clock_row("-", cell, "CLKI")
    if reference is None:
        continue
    reference[1] = pad_port(ctx.cells[reference[6]]) if reference[7] == "TRELLIS_IO" else "-"
    io_table.append(reference)
    feedback = clock_row(reference[1], cell, "CLKFB")
    if feedback is not None:
        io_table.append(feedback)

with open(os.path.join(out, "io_delays.tsv"), "w") as f:
    f.write("\t".join(["kind", "port", "site", "io_type", "hop", "net", "from_cell", "from_type", "from_port",
                       "to_cell", "to_type", "to_port", "mode", "min_ns", "max_ns"]) + "\n")
    for row in sorted(io_table, key=lambda fields: (fields[1], fields[0], int(fields[4]), fields[9], fields[11])):
        f.write("\t".join(row) + "\n")
