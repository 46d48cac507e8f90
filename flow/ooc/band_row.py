# nextpnr pre-place script: the filter in one band of the reserved area, all 28 multipliers in row 58

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan_regions import reserved  # noqa: E402

x0, y0, x1, y1 = reserved["shape_band2"]
ctx.createRectangularRegion("band", x0, y0, x1, y1)

# the wrapper's boundary registers stand in for transport stages, which lie outside the band
boundary = ("rst_in", "load_in", "sample_in", "baseline_in", "tag_in", "threshold_in",
            "coefficient_in", "sum_out", "decision_out", "valid_out", "tag_out")

placed = 0
multipliers = 0
for name, cell in ctx.cells:
    if name.startswith(boundary) or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D"):
        continue
    ctx.constrainCellToRegion(name, "band")
    placed += 1
    multipliers += cell.type == "MULT18X18D"

if multipliers != 28:
    raise RuntimeError(f"band_row: expected 28 multipliers, found {multipliers}")
print(f"band_row: {placed} cells in columns {x0} to {x1}, rows {y0} to {y1}")
