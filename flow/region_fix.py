# Pre-route script: moves cells that placement left outside their floorplan region back inside.
#
# nextpnr's static placer legalises a cell by searching around where it stands, and it can leave a few
# cells past the edge of their region (184 of 87,138 on variant A). Each such cell that is not tied to
# others by a cluster goes to the nearest free site of its own type inside its region where the tile is
# still legal. A cell that cannot be moved is reported, and the shell-lock check then fails on it.
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan import assign_regions, cluster_links, group_clusters, inside, say  # noqa: E402

MOVABLE = {"TRELLIS_COMB", "TRELLIS_FF"}

cells = []
for name, cell in ctx.cells:
    cells.append((name, cell.type))
groups = group_clusters(cluster_links(ctx))
region_of, _ = assign_regions(cells, groups)
clustered = {name for group in groups if len(group) > 1 for name in group}

outside = []
for name, region in region_of.items():
    cell = ctx.cells[name]
    if cell.type not in MOVABLE or not cell.bel:
        continue
    location = ctx.getBelLocation(cell.bel)
    if not inside(region, location.x, location.y):
        outside.append((name, region, location))

sites = {}
if outside:
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in MOVABLE:
            location = ctx.getBelLocation(bel)
            sites.setdefault(kind, []).append((location.x, location.y, bel))

moved = 0
stuck = []
for name, region, location in outside:
    cell = ctx.cells[name]
    if name in clustered:
        stuck.append(name)
        continue
    old = cell.bel
    candidates = [(abs(x - location.x) + abs(y - location.y), x, y, bel) for x, y, bel in sites[cell.type]
                  if inside(region, x, y)]
    candidates.sort()
    done = False
    for _, _, _, bel in candidates[:4000]:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, PlaceStrength.STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            done = True
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, PlaceStrength.STRENGTH_WEAK)
    if done:
        moved += 1
    else:
        stuck.append(name)

say(f"{len(outside)} cells outside their regions after placement, {moved} moved inside, {len(stuck)} left")
for name in stuck[:20]:
    say(f"left outside its region: {name}")
