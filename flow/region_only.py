# Pre-place script for a unit run alone: every cell goes into one region of the floorplan
import os
import sys

sys.path.insert(0, "flow")
from floorplan import EBR_SITES, create_regions, ebr_bel, engine_ebr_sites, hash_ebr_sites

region = os.environ["REGION"]
create_regions(ctx)
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, region)

# With UNIT_INSTANCE set, the unit's block RAMs take the sites that the full floorplan gives that instance of
# mildew_top. The unit's cell names lack the instance prefix, so it is added for the lookup and taken off again.
instance = os.environ.get("UNIT_INSTANCE", "")
if instance:
    if instance not in EBR_SITES:
        raise RuntimeError(f"region_only: the floorplan has no EBR sites for {instance}")
    names = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            names.append(f"{instance}.{name}")
    names.sort()
    if instance == "engine":
        taken = {site for block, sites in EBR_SITES.items() if block != "engine" for site in sites}
        sites = engine_ebr_sites(names, [site for site in EBR_SITES["engine"] if site not in taken])
    elif instance == "hash_region":
        sites = hash_ebr_sites(names)
    else:
        if len(names) > len(EBR_SITES[instance]):
            raise RuntimeError(f"region_only: {instance} has {len(names)} EBRs and {len(EBR_SITES[instance])} sites")
        sites = dict(zip(names, EBR_SITES[instance]))
    for name, (x, y) in sites.items():
        ctx.cells[name[len(instance) + 1:]].setAttr("BEL", ebr_bel(x, y))
    print(f"region_only: {len(sites)} EBRs of {instance} on their floorplan sites", file=sys.stderr)
