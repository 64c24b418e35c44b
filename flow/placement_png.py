#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 6
LEGEND_HEIGHT = 16
BACKGROUND = (24, 24, 24)
COLOURS = {
    "front": (230, 159, 0),
    "back": (86, 180, 233),
    "memory": (0, 158, 115),
    "host": (240, 228, 66),
    "control": (204, 121, 167),
    "resets": (213, 94, 0),
    "divider": (160, 160, 160),
    "top": (255, 255, 255),
}
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(cell_name):
    parts = cell_name.split(".")
    if len(parts) >= 3 and parts[0] == "subsystem":
        return parts[1] if parts[1] in COLOURS else "top"
    return "top"


def png(width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    return (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(rows, 9))
            + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("image")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.routed).read_text())
        top = next(module for module in design["modules"].values()
                   if module.get("attributes", {}).get("top"))
    except (OSError, json.JSONDecodeError, StopIteration, KeyError) as error:
        print(f"placement_png: cannot read {arguments.routed}: {error}", file=sys.stderr)
        return 1

    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if match is None:
            print(f"placement_png: cannot parse location '{bel}' of {name}", file=sys.stderr)
            return 1
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
        placed += 1
    if placed == 0:
        print("placement_png: no placed cells", file=sys.stderr)
        return 1

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE + LEGEND_HEIGHT
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # each tile takes the colour of the unit with most cells in it
    for (x, y), units in tiles.items():
        colour = COLOURS[units.most_common(1)[0][0]]
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = colour

    # legend swatches, in the order printed below
    legend = [unit for unit in COLOURS if any(unit in counts for counts in tiles.values())]
    for index, unit in enumerate(legend):
        left = 4 + index * 24
        for row in range(rows * SCALE + 4, rows * SCALE + 12):
            for column in range(left, min(left + 16, width)):
                pixels[row][column] = COLOURS[unit]

    Path(arguments.image).write_bytes(png(width, height, pixels))
    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {width}x{height} pixels")
    print("legend, left to right: " + ", ".join(f"{unit} ({totals[unit]} cells)" for unit in legend))
    return 0


if __name__ == "__main__":
    sys.exit(main())
