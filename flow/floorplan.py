# Floorplan of mildew_top, run by nextpnr-ecp5 --pre-place
#
# Regions confine each top-level block to its rectangle, and the shell's clock
# cells and EBRs get fixed sites, so both variants share one shell placement.
# The same tables are read by scripts/check_shell_lock.py.

import os

# regions as lists of rectangles in tiles (x0, y0, x1, y1), inclusive; logic rows are 2 to 93 without 10, 22,
# 34, 46, 58, 70 and 82. The engine synthesizes to about 20,600 LUTs, more than the rows between the EBR rows
# 22 and 46 hold at a placeable density, so it also takes rows 11 to 21 west of the upper shell. The static
# placer's legaliser did not finish with the hash region at 80% of its LUTs, so the region reaches column 39
# and the lower shell, at about 4,700 LUTs, keeps columns 2 to 38.
REGIONS = {
    "sdram": [(18, 2, 97, 9)],
    "upper_shell": [(98, 2, 124, 21)],
    "engine": [(2, 22, 124, 46), (2, 11, 97, 21)],
    "lower_shell": [(2, 47, 38, 93)],
    "hash": [(39, 47, 124, 93)],
}

# top-level instances of mildew_top and the region of each
BLOCKS = {
    "clock_reset": "upper_shell",
    "registers": "upper_shell",
    "result_framer": "upper_shell",
    "tx_phy": "upper_shell",
    "sdram_controller": "sdram",
    "receiver": "lower_shell",
    "hash_region": "hash",
    "engine": "engine",
}

SHELL_BLOCKS = ["clock_reset", "registers", "result_framer", "tx_phy", "sdram_controller", "receiver"]

# fixed sites of the clock cells
CLOCK_SITES = {
    "clock_reset.sdram_pll": "X1/Y4/EHXPLL_UL",
    "clock_reset.tx_pll": "X125/Y4/EHXPLL_UR",
    "clock_reset.core_pll": "X2/Y94/EHXPLL_LL",
    "clock_reset.tx_eclk_sync": "X126/Y46/ECLKSYNC0_BK2",
    "clock_reset.tx_divider": "X126/Y46/CLKDIV0",
    "receiver.phy.eclk_sync": "X0/Y47/ECLKSYNC0_BK6",
    "receiver.phy.eclk_divider": "X0/Y46/CLKDIV0",
}

# EBR columns of the device, the same in every EBR row
EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58,
               60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109,
               111, 114, 116, 118, 120]

# EBR sites handed out in order, by block; the staging RAMs take the left halves of rows 70 and 82
EBR_SITES = {
    "receiver": [(x, row) for row in (70, 82) for x in EBR_COLUMNS[:16]],
    "sdram_controller": [(x, 22) for x in EBR_COLUMNS[24:28]],
    "registers": [(x, 22) for x in EBR_COLUMNS[49:50]],
    "result_framer": [(x, 22) for x in EBR_COLUMNS[50:52]],
    "engine": [(x, row) for row in (22, 46) for x in EBR_COLUMNS],
}


def ebr_bel(x, y):
    # EBR sites come in groups of four per tile group, named EBR0 to EBR3
    return f"X{x}/Y{y}/EBR{EBR_COLUMNS.index(x) % 4}"


def block_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else None


# cells whose sites sit outside every logic region: pins, I/O logic, clock cells, and block RAMs, which
# get sites of their own below
UNREGIONED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA",
                    "TRELLIS_ECLKBUF", "DP16KD"}


# ports that tie cells into one placement cluster: carry chains, distributed RAM and wide multiplexers
CLUSTER_PORTS = {"FCO": "FCI", "OFX": ("FXA", "FXB"), "WDO0": "WD0", "WDO1": "WD1", "WDO2": "WD0", "WDO3": "WD1",
                 "WADO0": "WAD0", "WADO1": "WAD1", "WADO2": "WAD2", "WADO3": "WAD3"}


def clusters(ctx):
    """Groups of cells that nextpnr places together, by union over their cluster-forming nets."""
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port_name not in CLUSTER_PORTS or port.net is None:
                continue
            for user in port.net.users:
                parent.setdefault(name, name)
                parent.setdefault(user.cell.name, user.cell.name)
                parent[find(user.cell.name)] = find(name)

    groups = {}
    for name in parent:
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def inside(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in REGIONS[region])


def create_regions(ctx):
    extra = {}
    for region, rectangles in REGIONS.items():
        ctx.createRectangularRegion(region, *rectangles[0])
        if len(rectangles) > 1:
            extra[region] = rectangles[1:]
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        for region, rectangles in extra.items():
            if any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in rectangles):
                ctx.addBelToRegion(region, bel)


def apply(ctx):
    create_regions(ctx)

    # Synthesis names some cells after a net of the top, without their instance path. A cluster takes
    # the region of its named members, because one member outside the others' region cannot be placed.
    region_of = {}
    for name, cell in ctx.cells:
        block = block_of(name)
        if block in BLOCKS and cell.type not in UNREGIONED_TYPES:
            region_of[name] = BLOCKS[block]
    for group in clusters(ctx):
        # A distributed RAM needs three free slices of one tile, which a dense region runs out of late in
        # strict legalisation, so it is left free and lands next to the logic that uses it.
        if any(ctx.cells[name].type == "TRELLIS_RAMW" for name in group):
            for name in group:
                region_of.pop(name, None)
            continue
        regions = [region_of[name] for name in group if name in region_of]
        if regions:
            chosen = max(set(regions), key=regions.count)
            for name in group:
                region_of[name] = chosen

    # FLOORPLAN_REGIONS=0 keeps the fixed sites and drops the rectangles, to tell the two apart
    if os.environ.get("FLOORPLAN_REGIONS", "1") != "0":
        for name, region in region_of.items():
            ctx.constrainCellToRegion(name, region)

    fixed = set()
    ebrs = {}
    for name, cell in ctx.cells:
        block = block_of(name)
        if name in CLOCK_SITES:
            cell.setAttr("BEL", CLOCK_SITES[name])
            fixed.add(name)
        if cell.type == "DP16KD" and block is not None:
            ebrs.setdefault(block, []).append(name)

    # engine EBRs fill rows 22 and 46 from the left, after the sites other blocks hold in row 22
    taken = {site for block, sites in EBR_SITES.items() if block != "engine" for site in sites}
    for block, names in sorted(ebrs.items()):
        sites = [site for site in EBR_SITES.get(block, []) if block != "engine" or site not in taken]
        if block not in EBR_SITES:
            continue
        if len(names) > len(sites):
            raise RuntimeError(f"floorplan: {block} has {len(names)} EBRs and {len(sites)} sites")
        for name, (x, y) in zip(sorted(names), sites):
            ctx.cells[name].setAttr("BEL", ebr_bel(x, y))

    missing = sorted(set(CLOCK_SITES) - fixed)
    if missing:
        raise RuntimeError(f"floorplan: clock cells not found: {', '.join(missing)}")
    print(f"floorplan: {len(region_of)} cells in regions, {sum(len(n) for n in ebrs.values())} EBRs")


if "ctx" in globals():
    apply(ctx)
