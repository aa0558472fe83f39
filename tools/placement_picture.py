#!/usr/bin/env python3
# =============================================================================
# placement_picture.py : placement map of a routed design as PNG
# =============================================================================
"""Colour every tile of the device by the unit that owns most of its cells.

Usage: placement_picture.py ROUTED_JSON OUT_PNG [LEGEND_TXT] [--regions PNR_LOG]

ROUTED_JSON is the netlist written by nextpnr-ecp5 --write.  Cells are mapped
to units by their hierarchical names; the legend lists colours and counts.
With --regions, the floorplan regions that syn/full/floorplan.py printed into
the nextpnr log are drawn as outlines and listed in the legend.
"""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

SCALE = 6

UNITS = [
    ("MAC",                 r"\.g_mac\[",                      (230, 159, 0)),
    ("upstream ingress",    r"g_pipe\[0\]\.(arbiter|buffer|parser)", (86, 180, 233)),
    ("upstream egress",     r"g_pipe\[0\]\.(admit|rebuild)",  (0, 114, 178)),
    ("upstream lookup",     r"g_pipe\[0\]\.lookup",           (0, 158, 115)),
    ("downstream ingress",  r"g_pipe\[1\]\.(arbiter|buffer|parser)", (240, 228, 66)),
    ("downstream egress",   r"g_pipe\[1\]\.(admit|rebuild)",  (213, 94, 0)),
    ("downstream lookup",   r"g_pipe\[1\]\.lookup",           (204, 121, 167)),
    ("crossing FIFOs",      r"g_pipe\[[01]\]\.\w+_(fifo|join|split)\.", (120, 120, 120)),
    ("exception table",     r"\.exceptions\.",                 (150, 40, 40)),
    ("register bus",        r"\.registers\.",                  (60, 60, 160)),
]
OTHER = ("other", (0, 0, 0))
EMPTY = (245, 245, 245)
OUTLINE = (255, 255, 255)
REGION_LINE = re.compile(r"floorplan: (\w+) +X *(\d+)\.\. *(\d+) Y *(\d+)\.\. *(\d+) ")


def unit_of(name):
    for label, pattern, colour in UNITS:
        if re.search(pattern, name):
            return label, colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_regions(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("placement_picture: cannot read %s: %s" % (path, error))
    regions = []
    for line in lines:
        match = REGION_LINE.search(line)
        if match:
            regions.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    if not regions:
        sys.exit("placement_picture: no floorplan regions in " + path)
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("legend", nargs="?")
    parser.add_argument("--regions", help="nextpnr log with the floorplan region lines")
    args = parser.parse_args()
    netlist = json.load(open(args.netlist))
    out_png = args.png
    legend_path = args.legend
    regions = read_regions(args.regions) if args.regions else []

    tiles = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    placed = 0
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                continue
            label, colour = unit_of(name)
            tiles[(int(match.group(1)), int(match.group(2)))][(label, colour)] += 1
            totals[label] += 1
            placed += 1

    if not placed:
        sys.exit("placement_picture: no placed cells in " + args.netlist)

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            counter = tiles.get((x, y))
            colour = counter.most_common(1)[0][0][1] if counter else EMPTY
            row.extend(colour * SCALE)
        for _ in range(SCALE):
            pixels.append(list(row))

    # Region outlines on the tile edges
    for _, x0, x1, y0, y1 in regions:
        for x in range(x0 * SCALE, min(width, x1 + 1) * SCALE):
            for y in (y0 * SCALE, min(height, y1 + 1) * SCALE - 1):
                if 0 <= y < len(pixels):
                    pixels[y][3 * x:3 * x + 3] = OUTLINE
        for y in range(y0 * SCALE, min(height, y1 + 1) * SCALE):
            for x in (x0 * SCALE, min(width, x1 + 1) * SCALE - 1):
                if 0 <= x < width * SCALE:
                    pixels[y][3 * x:3 * x + 3] = OUTLINE
    write_png(out_png, width * SCALE, height * SCALE, pixels)

    if legend_path:
        with open(legend_path, "w") as legend:
            legend.write("%-20s %-13s %s\n" % ("unit", "colour", "cells"))
            for label, _, colour in UNITS + [(OTHER[0], None, OTHER[1])]:
                legend.write("%-20s %-13s %d\n" % (label, "#%02x%02x%02x" % colour, totals[label]))
            if regions:
                legend.write("\n%-20s %s\n" % ("region", "tiles (white outline)"))
                for name, x0, x1, y0, y1 in regions:
                    legend.write("%-20s X%d..%d Y%d..%d\n" % (name, x0, x1, y0, y1))


if __name__ == "__main__":
    main()
