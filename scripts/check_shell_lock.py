#!/usr/bin/env python3
"""Compare the locked shell of two routed images (variant A and variant B).

Fails unless every fixed cell of the shell (I/O, IOLOGIC, PLL, edge clock,
clock buffer, EBR) sits at the same site in both images, the two images have
the same set of such cells, and every shell cell lies inside its region.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import SHELL_BLOCKS, block_of, inside, region_of_name  # noqa: E402

FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA",
               "TRELLIS_ECLKBUF", "DP16KD"}
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def load(path):
    netlist = json.loads(Path(path).read_text())
    modules = list(netlist["modules"].values())
    if len(modules) != 1:
        sys.exit(f"check_shell_lock: {path}: expected one flattened module")
    cells = {}
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            sys.exit(f"check_shell_lock: {path}: {name} is not placed")
        kind = cell["type"]
        # distributed RAM is left out of the regions by the floorplan
        if kind == "TRELLIS_RAMW" or cell.get("parameters", {}).get("MODE") == "DPRAM":
            kind = "DPRAM"
        cells[name] = (kind, bel)
    return cells


def is_fixed_shell_cell(name, kind):
    if kind not in FIXED_TYPES:
        return False
    block = block_of(name)
    if block is None:
        # pins, their I/O logic and the global clock buffers belong to the shell
        return kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "TRELLIS_ECLKBUF")
    return block in SHELL_BLOCKS or (block == "engine" and kind == "DP16KD")


def outside_region(cells):
    problems = []
    for name, (kind, bel) in cells.items():
        block = block_of(name)
        if block not in SHELL_BLOCKS or kind in FIXED_TYPES or kind == "DPRAM":
            continue
        match = BEL.match(bel)
        region = region_of_name(name)
        if not inside(region, int(match[1]), int(match[2])):
            problems.append(f"{name} at {bel} is outside region {region}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="routed JSON of one variant")
    parser.add_argument("second", help="routed JSON of the other variant")
    args = parser.parse_args()

    first, second = load(args.first), load(args.second)
    fixed_first = {n: c for n, c in first.items() if is_fixed_shell_cell(n, c[0])}
    fixed_second = {n: c for n, c in second.items() if is_fixed_shell_cell(n, c[0])}
    errors = []

    for name in sorted(set(fixed_first) | set(fixed_second)):
        if name not in fixed_second:
            errors.append(f"{name}: only in {args.first}")
        elif name not in fixed_first:
            errors.append(f"{name}: only in {args.second}")
        elif fixed_first[name] != fixed_second[name]:
            errors.append(f"{name}: {fixed_first[name][1]} in one image, {fixed_second[name][1]} in the other")

    for path, cells in ((args.first, first), (args.second, second)):
        shell = sum(1 for n in cells if block_of(n) in SHELL_BLOCKS)
        if shell == 0:
            errors.append(f"{path}: no shell cells found, so the hierarchy names do not match the floorplan")
        for problem in outside_region(cells):
            errors.append(f"{path}: {problem}")

    for error in errors[:200]:
        print(f"check_shell_lock: {error}")
    print(f"check_shell_lock: {len(fixed_first)} fixed shell cells compared, {len(errors)} differences")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
