#!/usr/bin/env python3
"""Drop map of a static IR voltage file (analyze_power_grid -voltage_file) as a palette PNG."""

import argparse
import csv
import math
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GROUND_PINS = ("VSS", "GND")
LEVELS = 240
NO_DATA, OUTLINE, BACKGROUND, INK = 250, 251, 252, 253
MARGIN = 10
SCALE = 2

GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "G": ".###. #...# #.... #.### #...# #...# .###.",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "d": "....# ....# .##.# ##..# #...# #...# .####",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ####. #...# #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
}


def fail(text):
    sys.exit(f"ir_map: FAIL, {text}")


def read_points(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    points = []
    terminals = set()
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number} has {len(row)} fields, not {len(HEADER)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number} has a field that is not a number")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path} line {number} has a value that is not finite")
            points.append((x, y, volts))
            terminals.add(row[1])
    if not points:
        fail(f"{path} has no data rows")
    return points, terminals


def color(level):
    stops = [(0.0, (24, 28, 96)), (0.25, (30, 110, 200)), (0.5, (40, 190, 160)),
             (0.75, (240, 200, 40)), (1.0, (200, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def draw_text(pixels, text, left, top):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "]).split()
        for row in range(7):
            for column in range(5):
                if glyph[row][column] != "#":
                    continue
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        y = top + row * SCALE + dy
                        x = left + (index * 6 + column) * SCALE + dx
                        if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                            pixels[y][x] = INK


def write_png(path, pixels, palette, note):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", b"".join(bytes(entry) for entry in palette))
    data += chunk(b"tEXt", b"Software\x00" + note.encode("ascii", "replace"))
    data += chunk(b"IDAT", zlib.compress(raw, 9))
    data += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage file of one net")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die outline in um, with its origin at 0 0")
    parser.add_argument("--supply", type=float,
                        help="net voltage in V; needed for a power net, 0 for a ground net")
    parser.add_argument("--full-scale", type=float, metavar="MV",
                        help="drop at the top of the color scale (default: the largest)")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    args = parser.parse_args()

    width_um, height_um = args.die
    if width_um <= 0 or height_um <= 0:
        fail("the die outline must have a positive width and height")
    if args.pixels_per_um <= 0:
        fail("--pixels-per-um must be positive")
    if args.full_scale is not None and args.full_scale <= 0:
        fail("--full-scale must be positive")
    points, terminals = read_points(args.voltages)
    net = "/".join(sorted(terminals))
    supply = args.supply
    if supply is None:
        if not all(name.upper().startswith(GROUND_PINS) for name in terminals):
            fail(f"{net} is not a ground net, so --supply must be given")
        supply = 0.0

    # Worst drop in each pixel, north up
    pixels_per_um = args.pixels_per_um
    columns = max(1, math.ceil(width_um * pixels_per_um))
    rows = max(1, math.ceil(height_um * pixels_per_um))
    worst = [[None] * columns for _ in range(rows)]
    peak = (-1.0, 0.0, 0.0)
    for x, y, volts in points:
        if not (0 <= x <= width_um and 0 <= y <= height_um):
            fail(f"point ({x}, {y}) lies outside the {width_um} x {height_um} um die")
        drop = abs(supply - volts)
        column = min(columns - 1, int(x * pixels_per_um))
        row = min(rows - 1, int((height_um - y) * pixels_per_um))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
        if drop > peak[0]:
            peak = (drop, x, y)

    # Rails of one net lie a row pitch apart, which can leave a pixel row between
    # two rows of data empty. Such a gap takes the worse of its neighbors.
    for row in range(1, rows - 1):
        above, here, below = worst[row - 1], worst[row], worst[row + 1]
        for column in range(columns):
            if here[column] is None and above[column] is not None and below[column] is not None:
                here[column] = max(above[column], below[column])
    full_mv = args.full_scale or max(peak[0] * 1e3, 1e-6)

    # Palette: the drop scale, then fixed colors
    palette = [color(level / (LEVELS - 1)) for level in range(LEVELS)]
    palette += [(0, 0, 0)] * (256 - LEVELS)
    palette[NO_DATA] = (200, 200, 200)
    palette[OUTLINE] = (0, 0, 0)
    palette[BACKGROUND] = (255, 255, 255)
    palette[INK] = (20, 20, 20)

    # Title, map with its outline, scale bar
    title_height = 7 * SCALE + 8
    bar_height = 12
    map_top = MARGIN + title_height
    image_width = max(columns + 2 * MARGIN + 2, 2 * MARGIN + LEVELS + 200)
    image_height = map_top + rows + 2 + 8 + bar_height + 4 + 7 * SCALE + MARGIN
    pixels = [bytearray([BACKGROUND] * image_width) for _ in range(image_height)]
    for row in range(rows + 2):
        for column in range(columns + 2):
            pixels[map_top + row][MARGIN + column] = OUTLINE
    for row in range(rows):
        line = pixels[map_top + 1 + row]
        for column, drop in enumerate(worst[row]):
            if drop is None:
                level = NO_DATA
            else:
                level = min(LEVELS - 1, round(drop * 1e3 / full_mv * (LEVELS - 1)))
            line[MARGIN + 1 + column] = level
    bar_top = map_top + rows + 2 + 8
    for row in range(bar_height):
        for level in range(LEVELS):
            pixels[bar_top + row][MARGIN + level] = level
    label_top = bar_top + bar_height + 4
    draw_text(pixels, "0", MARGIN, label_top)
    scale_text = f"{full_mv:.1f} mV"
    draw_text(pixels, scale_text, MARGIN + LEVELS - len(scale_text) * 6 * SCALE, label_top)
    draw_text(pixels, f"{net} drop, max {peak[0] * 1e3:.1f} mV at ({peak[1]:.1f}, {peak[2]:.1f}) um",
              MARGIN, MARGIN)

    size = write_png(args.png, pixels, palette, "scripts/ir_map.py")
    print(f"ir_map: {net}, {len(points)} points, max drop {peak[0] * 1e3:.3f} mV at "
          f"({peak[1]:.3f}, {peak[2]:.3f}) um, full scale {full_mv:.1f} mV, "
          f"{image_width} x {image_height} px, {size} bytes, {args.png}")


if __name__ == "__main__":
    main()
