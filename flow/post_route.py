# nextpnr post-route script: dumps every placed cell for the floorplan check and picture
import os

out = os.environ.get("PNR_OUT", ".")
with open(os.path.join(out, "placement.tsv"), "w") as f:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        f.write(f"{name}\t{cell.type}\t{loc.x}\t{loc.y}\t{loc.z}\n")

# driver of every net, with each LUT's function and inputs, for the crossings check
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
        f.write("\t".join(fields) + "\n")
