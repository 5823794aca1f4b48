# Pre-place script for a unit run alone: every cell goes into one region of the floorplan
import os
import sys

sys.path.insert(0, "flow")
from floorplan import create_regions

region = os.environ["REGION"]
create_regions(ctx)
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, region)
