#!/usr/bin/env python3
"""Compare the locked shell of two routed images (variant A and variant B).

Fails unless every fixed cell of the shell (I/O, IOLOGIC, PLL, edge clock,
clock buffer, EBR) sits at the same site in both images, the two images have
the same set of such cells, and every cell lies inside the region that the
floorplan gave it. With one image, only the regions are checked.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import CLUSTER_PORTS, SHELL_BLOCKS, assign_regions, block_of, group_clusters, inside  # noqa: E402,E501

FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA",
               "TRELLIS_ECLKBUF", "DP16KD"}
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def load(path):
    netlist = json.loads(Path(path).read_text())
    modules = list(netlist["modules"].values())
    if len(modules) != 1:
        sys.exit(f"check_shell_lock: {path}: expected one flattened module")
    cells = {}
    users = {}
    drivers = []
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            sys.exit(f"check_shell_lock: {path}: {name} is not placed")
        kind = cell["type"]
        # distributed RAM is left out of the regions by the floorplan
        if kind == "TRELLIS_RAMW" or cell.get("parameters", {}).get("MODE") == "DPRAM":
            kind = "DPRAM"
        cells[name] = (kind, bel)
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if port in CLUSTER_PORTS:
                    drivers.append((name, port, bit))
                else:
                    users.setdefault(bit, []).append((name, port))

    # the floorplan's clusters, rebuilt from the routed image
    links = [(name, user) for name, port, bit in drivers for user, user_port in users.get(bit, [])
             if user_port in CLUSTER_PORTS[port]]
    regions, _ = assign_regions([(name, kind) for name, (kind, bel) in cells.items()], group_clusters(links))
    return cells, regions


def is_fixed_shell_cell(name, kind):
    if kind not in FIXED_TYPES:
        return False
    block = block_of(name)
    if block is None:
        # pins, their I/O logic and the global clock buffers belong to the shell
        return kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "TRELLIS_ECLKBUF")
    return block in SHELL_BLOCKS or (block == "engine" and kind == "DP16KD")


def outside_region(cells, regions):
    problems = []
    for name, (kind, bel) in cells.items():
        region = regions.get(name)
        if region is None or kind in FIXED_TYPES or kind == "DPRAM":
            continue
        match = BEL.match(bel)
        if not inside(region, int(match[1]), int(match[2])):
            problems.append(f"{name} at {bel} is outside region {region}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="routed JSON of one variant")
    parser.add_argument("second", nargs="?", help="routed JSON of the other variant")
    args = parser.parse_args()

    images = [(args.first, *load(args.first))]
    if args.second:
        images.append((args.second, *load(args.second)))
    errors = []

    fixed = [{n: c for n, c in cells.items() if is_fixed_shell_cell(n, c[0])} for _, cells, _ in images]
    if args.second:
        fixed_first, fixed_second = fixed
        for name in sorted(set(fixed_first) | set(fixed_second)):
            if name not in fixed_second:
                errors.append(f"{name}: only in {args.first}")
            elif name not in fixed_first:
                errors.append(f"{name}: only in {args.second}")
            elif fixed_first[name] != fixed_second[name]:
                errors.append(f"{name}: {fixed_first[name][1]} in one image, {fixed_second[name][1]} in the other")

    for path, cells, regions in images:
        shell = sum(1 for n in cells if block_of(n) in SHELL_BLOCKS)
        if shell == 0:
            errors.append(f"{path}: no shell cells found, so the hierarchy names do not match the floorplan")
        outside = outside_region(cells, regions)
        print(f"check_shell_lock: {path}: {len(regions)} cells in regions, {len(outside)} outside")
        for problem in outside:
            errors.append(f"{path}: {problem}")

    for error in errors[:200]:
        print(f"check_shell_lock: {error}")
    compared = f"{len(fixed[0])} fixed shell cells compared" if args.second else "regions only"
    print(f"check_shell_lock: {compared}, {len(errors)} differences")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
