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
BACKGROUND = (24, 24, 24)
TEXT = (230, 230, 230)

# one colour per region, in the order of the legend
COLOURS = {
    "lanes": (86, 180, 233),
    "output units": (0, 90, 181),
    "tile buffer": (170, 120, 230),
    "front end": (230, 159, 0),
    "back control": (120, 220, 200),
    "memory": (0, 158, 115),
    "host": (240, 228, 66),
    "control": (204, 121, 167),
    "resets": (213, 94, 0),
    "other": (160, 160, 160),
}
# The bridge links go with the memory system, whose region holds their
# receiving ends, and the divider with the reset control.
UNIT_PATHS = (
    (re.compile(r"subsystem\.back\.slice\[\d+\]\.unit\b"), "output units"),
    (re.compile(r"subsystem\.back\.(slice|buffer\.lane)\[\d+\]"), "lanes"),
    (re.compile(r"subsystem\.front\.buffer\b"), "tile buffer"),
    (re.compile(r"subsystem\.front\b"), "front end"),
    (re.compile(r"subsystem\.back\b"), "back control"),
    (re.compile(r"subsystem\.(memory\b|\w+_link\b)"), "memory"),
    (re.compile(r"subsystem\.host\b"), "host"),
    (re.compile(r"subsystem\.control\b"), "control"),
    (re.compile(r"subsystem\.(resets|divider)\b"), "resets"),
)
REGION_UNITS = {"lane0": "lanes", "lane1": "lanes", "lane2": "lanes", "tile": "tile buffer", "front": "front end",
                "back": "back control", "memory": "memory", "host": "host", "control": "control"}
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# 5 by 7 glyphs, one row of five bits each, top row first
GLYPHS = {"a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 30, 17, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
          "d": (1, 1, 15, 17, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
          "g": (0, 15, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
          "j": (2, 0, 6, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
          "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
          "p": (0, 30, 17, 17, 30, 16, 16), "q": (0, 15, 17, 17, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
          "s": (0, 0, 15, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
          "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
          "y": (0, 17, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31), "0": (14, 17, 19, 21, 25, 17, 14),
          "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
          "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14), "6": (6, 8, 16, 30, 17, 17, 14),
          "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12)}
TEXT_SCALE = 2


def unit_of(cell_name):
    for pattern, unit in UNIT_PATHS:
        if pattern.match(cell_name):
            return unit
    return "other"


def png(width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    return (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(rows, 9))
            + chunk(b"IEND", b""))


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def draw_text(pixels, left, top, text, colour):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character)
        if glyph is None:
            continue
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            pixels[top + row * TEXT_SCALE + dy][left + (index * 6 + column) * TEXT_SCALE + dx] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("image")
    parser.add_argument("--regions", help="region boxes written by the floorplan, outlined in the picture")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.routed).read_text())
        top = next(module for module in design["modules"].values()
                   if module.get("attributes", {}).get("top"))
        regions = json.loads(Path(arguments.regions).read_text())["regions"] if arguments.regions else []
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

    # each tile takes the colour of the unit with most cells in it
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width = columns * SCALE
    legend = [unit for unit in COLOURS if any(unit in counts for counts in tiles.values())]
    entries, line, left = [], 0, 4
    for unit in legend:
        step = 14 * TEXT_SCALE + text_width(unit) + 8 * TEXT_SCALE
        if left + step > width:
            line, left = line + 1, 4
        entries.append((unit, left, line))
        left += step
    line_height = 10 * TEXT_SCALE
    height = rows * SCALE + (line + 1) * line_height + 4
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), units in tiles.items():
        colour = COLOURS[units.most_common(1)[0][0]]
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = colour

    # region boxes, outlined in the colour of their unit
    for region in regions:
        x0, y0, x1, y1 = region["box"]
        colour = COLOURS.get(REGION_UNITS.get(region["region"]), TEXT)
        left_edge, right_edge = x0 * SCALE - 1, min(width - 1, (x1 + 1) * SCALE - 1)
        top_edge, bottom_edge = max(0, y0 * SCALE - 1), min(rows * SCALE - 1, (y1 + 1) * SCALE - 1)
        for column in range(max(0, left_edge), right_edge + 1):
            pixels[top_edge][column] = pixels[bottom_edge][column] = colour
        for row in range(top_edge, bottom_edge + 1):
            pixels[row][max(0, left_edge)] = pixels[row][right_edge] = colour

    # legend, a swatch and the unit's name
    for unit, left, line in entries:
        top_edge = rows * SCALE + 4 + line * line_height
        for row in range(top_edge, top_edge + 7 * TEXT_SCALE):
            for column in range(left, left + 10 * TEXT_SCALE):
                pixels[row][column] = COLOURS[unit]
        draw_text(pixels, left + 14 * TEXT_SCALE, top_edge, unit, TEXT)

    Path(arguments.image).write_bytes(png(width, height, pixels))
    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {width}x{height} pixels, "
          f"{len(regions)} region boxes")
    print("legend: " + ", ".join(f"{unit} ({totals[unit]} cells)" for unit in legend))
    return 0


if __name__ == "__main__":
    sys.exit(main())
