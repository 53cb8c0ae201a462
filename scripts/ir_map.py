#!/usr/bin/env python3
"""Picture of a static IR run: the worst drop in each 1 um bin of an
instance-terminal voltage table (sign-off's ir/NET.voltage.csv), blue for no
drop and red for the largest, one panel a net.

Usage: ir_map.py OUT.png SUPPLY_VOLTS VDD.voltage.csv [VSS.voltage.csv ...]
"""
import csv
import struct
import sys
import zlib

BIN_UM = 1.0
SCALE = 4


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
    for panel in panels:
        grid = [[None] * width for _ in range(height)]
        for x, y, drop in panel:
            column, row = int(x / BIN_UM), int(y / BIN_UM)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        for row in reversed(grid):
            pixels = [(255, 255, 255) if value is None else colour(value / largest) for value in row]
            wide = [pixel for pixel in pixels for _ in range(SCALE)]
            rows.extend([wide] * SCALE)
        rows.extend([[(255, 255, 255)] * (width * SCALE)] * 8)
    write_png(picture, rows)
    print(f"{picture}: {len(panels)} nets, largest drop {1000 * largest:.2f} mV, {100 * largest / supply:.2f}% of {supply} V")


if __name__ == "__main__":
    main()
