#!/usr/bin/env python3
"""Draw a routed nextpnr-ecp5 netlist as a small PNG, one colour per top-level block, the collector and the reset
stages."""

import argparse
import colorsys
import json
import re
import struct
import sys
import zlib
from pathlib import Path

COLUMNS, ROWS = 127, 96
SCALE = 4
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import INSTANCE_REGIONS, RESET_STAGES  # noqa: E402

# parts placed apart from their block get a colour of their own
PARTS = {prefix: ("reset stages" if region in RESET_STAGES else region)
         for prefix, region in INSTANCE_REGIONS.items() if region == "collector" or region in RESET_STAGES}


def block_of(name):
    # flattened names keep the instance path; cells of the top itself have none
    name = name.lstrip("\\")
    for prefix, part in PARTS.items():
        if name.startswith(prefix):
            return part
    if "." not in name:
        return "top"
    return name.split(".", 1)[0]


def palette(blocks):
    colours = {}
    for index, block in enumerate(sorted(blocks)):
        red, green, blue = colorsys.hsv_to_rgb((index * 0.618) % 1.0, 0.75, 0.95)
        colours[block] = (int(red * 255), int(green * 255), int(blue * 255))
    return colours


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def region_rectangles(path):
    # the floorplan runs inside nextpnr, so only its table is taken here
    scope = {}
    exec(compile(Path(path).read_text(), path, "exec"), scope)
    return [rectangle for rectangles in scope["REGIONS"].values() for rectangle in rectangles]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--legend", help="text file listing the colour of each block")
    parser.add_argument("--floorplan", help="floorplan script whose region rectangles are drawn as white outlines")
    args = parser.parse_args()

    netlist = json.loads(Path(args.routed).read_text())
    modules = list(netlist["modules"].values())
    if len(modules) != 1:
        sys.exit("placement_png: expected one flattened module")
    cells = modules[0]["cells"]

    tiles = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_png: cannot read BEL {bel}")
        x, y = int(match[1]), int(match[2])
        tiles.setdefault((x, y), {}).setdefault(block_of(name), 0)
        tiles[(x, y)][block_of(name)] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells")

    blocks = {block for counts in tiles.values() for block in counts}
    colours = palette(blocks)
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [(24, 24, 24)] * (width * height)
    for (x, y), counts in tiles.items():
        block = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colours[block]
    if args.floorplan:
        for x0, y0, x1, y1 in region_rectangles(args.floorplan):
            left, top, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
            for x in range(left, right + 1):
                pixels[top * width + x] = pixels[bottom * width + x] = (255, 255, 255)
            for y in range(top, bottom + 1):
                pixels[y * width + left] = pixels[y * width + right] = (255, 255, 255)
    write_png(args.png, pixels, width, height)

    if args.legend:
        lines = [f"{block}: #{r:02x}{g:02x}{b:02x}" for block, (r, g, b) in sorted(colours.items())]
        Path(args.legend).write_text("\n".join(lines) + "\n")
    print(f"placement_png: {len(tiles)} tiles, {len(blocks)} blocks")


if __name__ == "__main__":
    main()
