# Pre-place script for a unit run alone: every cell goes into one region of the floorplan
import os
import sys

sys.path.insert(0, "flow")
from floorplan import REGIONS

region = os.environ["REGION"]
x0, y0, x1, y1 = REGIONS[region]
ctx.createRectangularRegion(region, x0, y0, x1, y1)
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, region)
