#!/usr/bin/env python3
"""Picture of a static IR run: the worst drop in each 1 um bin of an
instance-terminal voltage table (sign-off's ir/NET.voltage.csv), blue for no
drop and red for the largest, one panel a net, with the net's name and a
colour scale in mV.

Usage: ir_map.py OUT.png SUPPLY_VOLTS VDD.voltage.csv [VSS.voltage.csv ...]
"""
import csv
import struct
import sys
import zlib

BIN_UM = 1.0
SCALE = 4
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}
TEXT_SCALE = 2


def drops(path, supply):
    ground = "VSS" in path.rsplit("/", 1)[-1]
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 160, 220)), (0.6, (60, 200, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw_text(rows, left, top, text):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            x = left + (index * 6 + column) * TEXT_SCALE + dx
                            rows[top + row * TEXT_SCALE + dy][x] = BLACK


def legend(height, largest):
    """A colour bar, largest drop at the top, with five labels in mV."""
    bar, label = 16, 12 * 6 * TEXT_SCALE
    rows = [[WHITE] * (bar + 8 + label) for _ in range(height)]
    span = height - 8 * TEXT_SCALE
    for y in range(span):
        pixel = colour(1.0 - y / (span - 1))
        for x in range(bar):
            rows[y + 4 * TEXT_SCALE][x] = pixel
    for step in range(5):
        fraction = step / 4
        y = 4 * TEXT_SCALE + round((1.0 - fraction) * (span - 1)) - 3 * TEXT_SCALE
        draw_text(rows, bar + 8, max(0, min(y, height - 7 * TEXT_SCALE)), f"{1000 * largest * fraction:.2f} mV")
    return rows


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    picture, supply, tables = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    panels = [drops(table, supply) for table in tables]
    if not all(panels):
        sys.exit("no points in a voltage table")
    largest = max(drop for panel in panels for _, _, drop in panel)
    width = int(max(x for panel in panels for x, _, _ in panel) / BIN_UM) + 1
    height = int(max(y for panel in panels for _, y, _ in panel) / BIN_UM) + 1
    rows = []
    names = [table.rsplit("/", 1)[-1].split(".")[0] for table in tables]
    for name, panel in zip(names, panels):
        title = [[WHITE] * (width * SCALE) for _ in range(10 * TEXT_SCALE)]
        if all(character in GLYPHS for character in name):
            draw_text(title, 2, 2, name)
        rows.extend(title)
        grid = [[None] * width for _ in range(height)]
        for x, y, drop in panel:
            column, row = int(x / BIN_UM), int(y / BIN_UM)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        for row in reversed(grid):
            pixels = [(255, 255, 255) if value is None else colour(value / largest) for value in row]
            wide = [pixel for pixel in pixels for _ in range(SCALE)]
            rows.extend([wide] * SCALE)
        rows.extend([[WHITE] * (width * SCALE)] * 8)
    scale = legend(len(rows), largest)
    rows = [row + [WHITE] * 12 + extra for row, extra in zip(rows, scale)]
    write_png(picture, rows)
    print(f"{picture}: {len(panels)} nets, largest drop {1000 * largest:.2f} mV, {100 * largest / supply:.2f}% of {supply} V")


if __name__ == "__main__":
    main()
