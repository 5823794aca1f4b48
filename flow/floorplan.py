# Floorplan of mildew_top, run by nextpnr-ecp5 --pre-place
#
# Regions confine each top-level block to its rectangle, and the shell's clock
# cells and EBRs get fixed sites, so both variants share one shell placement.
# The same tables are read by scripts/check_shell_lock.py.

import os
import sys

# regions as lists of rectangles in tiles (x0, y0, x1, y1), inclusive; logic rows are 2 to 93 without 10, 22,
# 34, 46, 58, 70 and 82. Regions may overlap, and a cell may take any site of its own region. The engine
# (about 20,000 LUTs) takes the whole upper half and shares it with the SDRAM controller and the upper shell,
# which keep their own rectangles. The collector takes a 32-bit digest link from each of the eight lanes and
# sends the engine its requests, so it gets a band just below the engine's region, shared with the hash region
# and the lower shell. The static placer's legaliser did not finish with the hash region at 80% of its LUTs, so
# the region reaches column 39 and the lower shell keeps columns 2 to 38. The upper shell starts at column 92,
# because the register block's event counters (about 1,400 carry LUTs) are its own since synthesis keeps
# each block's names, which fills columns 106 to 124 to 98% of their LUTs.
REGIONS = {
    "sdram": [(18, 2, 97, 6)],
    "upper_shell": [(92, 2, 124, 21)],
    "engine": [(2, 2, 124, 46)],
    "lower_shell": [(2, 47, 38, 93)],
    "hash": [(39, 47, 124, 93)],
    "collector": [(2, 47, 124, 58)],
    "engine_requests": [(84, 23, 124, 45)],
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

# Instances that take a region apart from their top-level block. The receive clock's reset synchronizers
# sit with the receiver, because their outputs load most of its flip-flops and the upper shell is a
# receive-clock period away. The register block's rx event input register sits there too, because the
# receiver's flops raise their events on every rx cycle, while the counters and their 168-bit snapshot stay in
# the upper shell, so that the snapshot does not cross the engine. So do the rx side of the rx soft-reset pulse and the rx reset
# request's OR gate. Left in the upper shell, that gate put a round trip across the device between the
# stretches and the rx reset synchronizer, which nextpnr times as a single rx cycle. The gate has no
# instance of its own, so it is matched by the name that synthesis gives it after its net (rx_request).
#
# The engine's request RAM (the reorder buffer's request fields, about 2,200 cells in 32-bit parts of
# distributed RAM) keeps to the east between EBR rows 22 and 46, beside the control centre that reads it. Left
# free, the placer put it straight above the collector's request register, over the strips of banks 0 to 2,
# where router2's last overused wires stayed.
INSTANCE_REGIONS = {
    "engine.g_request_part": "engine_requests",
    "receiver.logic_behind_pins.requests.": "collector",
    "registers.rx_counters.rx_event_seen": "lower_shell",
    "clock_reset.rx_reset_sync.": "lower_shell",
    "clock_reset.rx_core_reset_sync.": "lower_shell",
    "clock_reset.rx_soft_stretch.": "lower_shell",
    "clock_reset.link_loss_stretch.": "lower_shell",
    "clock_reset.rx_soft_pulse.toggle_sync.": "lower_shell",
    "clock_reset.rx_soft_pulse.toggle_last": "lower_shell",
    "clock_reset.rx_request": "lower_shell",
}

# Each block's reset stage sits in a shell rectangle of its own, two by two tiles at the edge of the region that
# it feeds, so the one long reset route is the single-cycle path from the domain's synchronizer to the stage.
# The stages are shell cells, so these rectangles are part of the locked shell in both variants.
RESET_STAGES = {
    "engine_reset_stage": (62, 44, 63, 45),
    "collector_reset_stage": (66, 47, 67, 48),
    "hash_reset_stage": (80, 47, 81, 48),
    "receiver_core_reset_stage": (37, 47, 38, 48),
    "receiver_rx_reset_stage": (2, 60, 3, 61),
    "receiver_rx_core_reset_stage": (2, 62, 3, 63),
    "registers_reset_stage": (98, 12, 99, 13),
    "framer_core_reset_stage": (98, 14, 99, 15),
    "framer_tx_reset_stage": (98, 16, 99, 17),
    "tx_phy_reset_stage": (123, 19, 124, 20),
    "sdram_core_reset_stage": (96, 3, 97, 4),
    "sdram_reset_stage": (96, 5, 97, 6),
    "sdram_cold_reset_stage": (94, 5, 95, 6),
}
for stage, rectangle in RESET_STAGES.items():
    REGIONS[stage] = [rectangle]
    INSTANCE_REGIONS[f"clock_reset.{stage}."] = stage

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
    "sdram_controller": [(x, 22) for x in EBR_COLUMNS[40:44]],
    "registers": [(x, 22) for x in EBR_COLUMNS[49:50]],
    "result_framer": [(x, 22) for x in EBR_COLUMNS[50:52]],
    "engine": [(x, row) for row in (22, 46) for x in EBR_COLUMNS],
}


# Hash region EBRs (variant B's message RAMs, four a lane): lanes 0 to 3 on row 70 and lanes 4 to 7 on row 82,
# each on four consecutive sites in the middle of its own quarter of the row east of the staging RAMs, so that
# every lane is placed around its RAMs and reads its staging lane along the same row. Variant A has none.
HASH_EBR_LANES = {lane: (70 if lane < 4 else 82, 16 + 9 * (lane % 4) + 3) for lane in range(8)}
EBR_SITES["hash_region"] = [(EBR_COLUMNS[first + unit], row)
                            for row, first in HASH_EBR_LANES.values() for unit in range(4)]


def hash_ebr_sites(names):
    chosen = {}
    for lane, (row, first) in HASH_EBR_LANES.items():
        members = sorted(name for name in names if name.startswith(f"hash_region.g_lane[{lane}]."))
        if len(members) > 4:
            raise RuntimeError(f"floorplan: hash lane {lane} has {len(members)} EBRs and 4 sites")
        chosen.update((name, (EBR_COLUMNS[first + unit], row)) for unit, name in enumerate(members))
    rest = sorted(set(names) - set(chosen))
    if rest:
        raise RuntimeError(f"floorplan: hash region EBRs outside every lane: {', '.join(rest)}")
    return chosen


# Engine EBRs by hierarchy (EBR column indices). Each bank is a strip of five EBR columns with half of its RAMs
# on row 22 and half on row 46, so that every bank has the fabric between the two rows and none is pressed against
# the region's edge. Bank 0 sits next to the control centre's RAMs at the east end of row 22, below the upper shell
# that takes the results, and the chain runs west to bank 7, whose way back carries only the victim words and the
# token.
ENGINE_EBR_ORDER = [(name, 22, [column]) for column, name in enumerate(
    ["fill_ram", "writeback_ram", "tag_ram", "g_count[0]", "g_count[1]"], start=44)]
ENGINE_EBR_ORDER += [("g_count[2]", 46, [40]), ("g_count[3]", 46, [41])]
for way in range(8):
    strip = range(35 - 5 * way, 40 - 5 * way)
    ENGINE_EBR_ORDER += [(f"g_bank[{way}]", 22, strip), (f"g_bank[{way}]", 46, strip)]


def engine_ebr_sites(names, free):
    chosen = {}
    free = list(free)
    for group, row, columns in ENGINE_EBR_ORDER:
        members = [name for name in names if name.startswith(f"engine.{group}.") and name not in chosen]
        sites = [(EBR_COLUMNS[index], row) for index in columns]
        for name, site in zip(members, sites):
            if site not in free:
                raise RuntimeError(f"floorplan: EBR site {site} of {name} is not free")
            chosen[name] = site
            free.remove(site)
    rest = [name for name in names if name not in chosen]
    if len(rest) > len(free):
        raise RuntimeError(f"floorplan: engine has {len(names)} EBRs and {len(chosen) + len(free)} sites")
    chosen.update(zip(rest, free))
    return chosen


def ebr_bel(x, y):
    # EBR sites come in groups of four per tile group, named EBR0 to EBR3
    return f"X{x}/Y{y}/EBR{EBR_COLUMNS.index(x) % 4}"


def block_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else None


def region_of_name(name):
    name = name.lstrip("\\")
    for prefix, region in INSTANCE_REGIONS.items():
        if name.startswith(prefix):
            return region
    return BLOCKS.get(block_of(name))


# cells whose sites sit outside every logic region: pins, I/O logic, clock cells, and block RAMs, which
# get sites of their own below
UNREGIONED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA",
                    "TRELLIS_ECLKBUF", "DP16KD"}


# ports that tie cells into one placement cluster, with the user ports they drive: carry chains, a LUT and the
# flip-flop on its direct input, distributed RAM and wide multiplexers
CLUSTER_PORTS = {"FCO": ("FCI",), "F": ("DI",), "OFX": ("FXA", "FXB"), "WDO0": ("WD0",), "WDO1": ("WD1",),
                 "WDO2": ("WD0",), "WDO3": ("WD1",), "WADO0": ("WAD0",), "WADO1": ("WAD1",), "WADO2": ("WAD2",),
                 "WADO3": ("WAD3",)}


def group_clusters(links):
    """Groups of cells joined by (driver cell, user cell) links, by union."""
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for driver, user in links:
        parent.setdefault(driver, driver)
        parent.setdefault(user, user)
        parent[find(user)] = find(driver)

    groups = {}
    for name in parent:
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def cluster_links(ctx):
    """Cluster-forming links of the packed design in nextpnr."""
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port_name not in CLUSTER_PORTS or port.net is None:
                continue
            for user in port.net.users:
                if user.port in CLUSTER_PORTS[port_name]:
                    yield name, user.cell.name


def assign_regions(cells, groups):
    """Region of every regioned cell, from its name and then its cluster.

    Synthesis names a register after its output net, so a LUT and the flip-flop on its direct input can
    carry the names of two blocks. nextpnr places such a pair in one slice, and a cluster whose members are
    confined to two regions never legalises: the static placer's strict legaliser keeps retrying it. A
    cluster takes the region of its shell cells, so that the shell stays in its own regions, and otherwise
    the region of most of its named cells. Returns the regions and the number of clusters that straddled.
    """
    region_of = {}
    for name, kind in cells:
        region = region_of_name(name)
        if region is not None and kind not in UNREGIONED_TYPES:
            region_of[name] = region
    straddling = 0
    for group in groups:
        regions = [region_of[name] for name in group if name in region_of]
        if not regions:
            continue
        shell = [region_of[name] for name in group if name in region_of and block_of(name) in SHELL_BLOCKS]
        candidates = shell or regions
        chosen = max(sorted(set(candidates)), key=candidates.count)
        straddling += len(set(regions)) > 1
        for name in group:
            region_of[name] = chosen
    return region_of, straddling


def reserved(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in RESET_STAGES.values())


def inside(region, x, y):
    # The reset stages' rectangles belong to their stages alone. Shared with a block, its LUT and flip-flop
    # pairs, which the static placer legalises first and never rips up, took every tile of a rectangle,
    # and the stage's flip-flops, whose clock and reset differ, then found no legal site and the strict
    # legaliser searched for ever.
    if region not in RESET_STAGES and reserved(x, y):
        return False
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in REGIONS[region])


def create_regions(ctx):
    # nextpnr has no holes in a rectangle, so each region starts from one tile of its own and takes the rest
    # bel by bel
    regions_of_tile = {}
    for region, rectangles in REGIONS.items():
        tiles = [(x, y) for x0, y0, x1, y1 in rectangles for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)
                 if inside(region, x, y)]
        ctx.createRectangularRegion(region, *tiles[0], *tiles[0])
        for tile in tiles[1:]:
            regions_of_tile.setdefault(tile, []).append(region)
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        for region in regions_of_tile.get((location.x, location.y), []):
            ctx.addBelToRegion(region, bel)


def parameter(cell, key, default):
    return str(cell.params[key]).strip() if key in cell.params else default


def net_name(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net.name if info.net is not None else None
    return None


def region_tiles(ctx):
    tiles = {region: set() for region in REGIONS}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_COMB":
            continue
        location = ctx.getBelLocation(bel)
        for region in REGIONS:
            if inside(region, location.x, location.y):
                tiles[region].add((location.x, location.y))
    return {region: len(found) for region, found in tiles.items()}


def fill(ctx, region_of):
    """LUTs, flip-flops and the tiles their control sets need, per region."""
    counts = {region: {"luts": 0, "carry": 0, "ffs": 0, "tile_sets": {}} for region in REGIONS}
    for name, region in region_of.items():
        cell = ctx.cells[name]
        entry = counts[region]
        if cell.type == "TRELLIS_COMB":
            entry["luts"] += 1
            entry["carry"] += parameter(cell, "MODE", "LOGIC") == "CCU2"
        elif cell.type == "TRELLIS_FF":
            entry["ffs"] += 1
            # Every flip-flop of a tile shares its clock and set/reset, and the two of a slice share their
            # clock enable, so a region can run out of compatible tiles long before it runs out of LUTs.
            tile_set = (net_name(cell, "CLK"), parameter(cell, "CLKMUX", "CLK"), net_name(cell, "LSR"),
                        parameter(cell, "LSRMUX", "LSR"), parameter(cell, "SRMODE", "LSR_OVER_CE"))
            slice_set = (net_name(cell, "CE"), parameter(cell, "CEMUX", "CE"), parameter(cell, "GSR", "ENABLED"))
            slices = entry["tile_sets"].setdefault(tile_set, {})
            slices[slice_set] = slices.get(slice_set, 0) + 1

    tiles = region_tiles(ctx)
    for region, entry in counts.items():
        entry["tiles"] = tiles[region]
        entry["ff_tiles"] = sum(-(-sum(-(-count // 2) for count in slices.values()) // 4)
                                for slices in entry["tile_sets"].values())
        entry["slice_sets"] = sum(len(slices) for slices in entry["tile_sets"].values())
    return counts


def say(text):
    # nextpnr's stdout is usually discarded, so the floorplan reports on stderr
    print(f"floorplan: {text}", file=sys.stderr)


def report_fill(counts):
    say(f"{'region':<28} tiles    LUTs  LUT%     FFs  FF%  carry  tile sets  slice sets  FF tiles  tile%")
    for region, entry in counts.items():
        tiles = max(entry["tiles"], 1)
        say(f"{region:<28} {entry['tiles']:5d} {entry['luts']:7d} {100 * entry['luts'] / (8 * tiles):4.0f}% "
              f"{entry['ffs']:7d} {100 * entry['ffs'] / (8 * tiles):3.0f}% {entry['carry']:6d} "
              f"{len(entry['tile_sets']):10d} {entry['slice_sets']:11d} {entry['ff_tiles']:9d} "
              f"{100 * entry['ff_tiles'] / tiles:5.0f}%")


def apply(ctx):
    create_regions(ctx)

    # nextpnr's cell map iterates only in a plain for loop
    cells = []
    for name, cell in ctx.cells:
        cells.append((name, cell.type))
    region_of, straddling = assign_regions(cells, group_clusters(cluster_links(ctx)))
    say(f"{straddling} clusters had cells of two regions")

    counts = fill(ctx, region_of)
    report_fill(counts)
    full = [region for region, entry in counts.items()
            if max(entry["luts"], entry["ffs"]) > 8 * entry["tiles"] or entry["ff_tiles"] > entry["tiles"]]
    if full:
        raise RuntimeError(f"floorplan: {', '.join(full)} cannot hold its LUTs or flip-flops")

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

    # shell EBRs first, then the engine's on the sites of rows 22 and 46 that the shell leaves
    taken = {site for block, sites in EBR_SITES.items() if block != "engine" for site in sites}
    for block, names in sorted(ebrs.items()):
        if block not in EBR_SITES:
            continue
        if block == "engine":
            sites = engine_ebr_sites(sorted(names), [site for site in EBR_SITES[block] if site not in taken])
        elif block == "hash_region":
            sites = hash_ebr_sites(names)
        else:
            if len(names) > len(EBR_SITES[block]):
                raise RuntimeError(f"floorplan: {block} has {len(names)} EBRs and {len(EBR_SITES[block])} sites")
            sites = dict(zip(sorted(names), EBR_SITES[block]))
        for name, (x, y) in sites.items():
            ctx.cells[name].setAttr("BEL", ebr_bel(x, y))

    missing = sorted(set(CLOCK_SITES) - fixed)
    if missing:
        raise RuntimeError(f"floorplan: clock cells not found: {', '.join(missing)}")
    say(f"{len(region_of)} cells in regions, {sum(len(n) for n in ebrs.values())} EBRs")


if "ctx" in globals():
    apply(ctx)
