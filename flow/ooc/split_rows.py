# nextpnr pre-place script: the filter split over multiplier rows 34 and 58, as release 2 may place it

import re

ctx.createRectangularRegion("filter", 22, 30, 70, 62)
ctx.createRectangularRegion("row34", 22, 34, 70, 34)
ctx.createRectangularRegion("row58", 22, 58, 70, 58)

placed = {"filter": 0, "row34": 0, "row58": 0}
for name, cell in ctx.cells:
    tap = re.search(r"tap\[(\d+)\]", name)
    if cell.type == "MULT18X18D":
        if tap is None:
            raise RuntimeError(f"split_rows: multiplier {name} has no tap index")
        region = "row34" if int(tap.group(1)) < 14 else "row58"
    else:
        region = "filter"
    ctx.constrainCellToRegion(name, region)
    placed[region] += 1

if placed["row34"] != 14 or placed["row58"] != 14:
    raise RuntimeError(f"split_rows: expected 14 multipliers a row, found {placed}")
print(f"split_rows: {placed}")
