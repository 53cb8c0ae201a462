#!/usr/bin/env python3
"""Worst static drop per rail from the early IR run, held to the top's share.

The solver is linear in the load currents with fixed bump voltages, so the
figure at 1.25 times the loaded power is the measured drop times 1.25.
"""

import csv
import os
import pathlib
import re
import struct
import sys
import zlib

import numpy

BUILD = pathlib.Path(os.environ["TOP_BUILD"])
OUT = BUILD / "ir_early"
SCALE = float(os.environ.get("IR_POWER_SCALE", "1.0"))
LIMIT_PCT = 2.0
SS_SUPPLY = 0.63
TT_SUPPLY = 0.70
MARGIN = 1.25
BIN = 2.0


def solver_reports(log):
    reports = {}
    for block in re.findall(r"#+ IR report #+(.*?)#{20,}", log, re.S):
        net = re.search(r"Net\s*:\s*(\S+)", block).group(1)
        worst = float(re.search(r"Worstcase IR drop:\s*(\S+)", block).group(1))
        power = float(re.search(r"Total power\s*:\s*(\S+)", block).group(1))
        reports[net] = (worst, power)
    return reports


def node_voltages(path):
    points = []
    with open(path) as f:
        reader = csv.reader(f)
        header = next(reader)
        columns = {name.strip(): i for i, name in enumerate(header)}
        x_col = columns.get("X location")
        y_col = columns.get("Y location")
        v_col = columns.get("Voltage")
        if None in (x_col, y_col, v_col):
            raise SystemExit(f"unexpected columns in {path}: {header}")
        for row in reader:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
    return numpy.array(points)


def colour(values):
    # blue through green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    frac = (position - low)[..., None]
    return (stops[low] * (1 - frac) + stops[low + 1] * frac).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def drop_map(points, supply, width, height, scale_max):
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    drop = numpy.abs(points[:, 2] - supply)
    xi = (points[:, 0] / BIN).astype(int).clip(0, columns - 1)
    yi = (points[:, 1] / BIN).astype(int).clip(0, rows - 1)
    for x, y, d in zip(xi, yi, drop):
        if numpy.isnan(grid[y, x]) or d > grid[y, x]:
            grid[y, x] = d
    # spread each terminal over the empty bins around it, so that the map reads as a surface
    for _ in range(4):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        shifted = [padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
        nearest = numpy.nanmax(numpy.where(numpy.isnan(shifted), -numpy.inf, shifted), axis=0)
        grid = numpy.where(empty & numpy.isfinite(nearest), nearest, grid)
    image = colour(numpy.nan_to_num(grid, nan=0.0) / scale_max)
    image[numpy.isnan(grid)] = (255, 255, 255)
    return numpy.repeat(numpy.repeat(image[::-1], 3, axis=0), 3, axis=1)


def main():
    log = (OUT / "ir.log").read_text()
    reports = solver_reports(log)
    lines = [f"early static IR at {SCALE}x the peak-workload current map, limit {LIMIT_PCT}% of {SS_SUPPLY} V"]
    failed = False
    images = []
    width = height = 0.0
    points = {}
    for net, supply in (("VDD", SS_SUPPLY), ("VSS", 0.0)):
        if net not in reports:
            raise SystemExit(f"no IR report for {net} in {OUT / 'ir.log'}")
        worst, power = reports[net]
        pct = 100 * worst / SS_SUPPLY
        lines.append(
            f"{net}: worst drop {1e3 * worst:.2f} mV = {pct:.2f}% of {SS_SUPPLY} V, {100 * worst / TT_SUPPLY:.2f}% of "
            f"{TT_SUPPLY} V; at {MARGIN}x {1e3 * worst * MARGIN:.2f} mV = {pct * MARGIN:.2f}% of {SS_SUPPLY} V; "
            f"solver power {1e3 * power:.1f} mW")
        if pct > LIMIT_PCT:
            failed = True
            lines.append(f"{net}: FAIL, {pct:.2f}% is over the {LIMIT_PCT}% limit")
        voltages = node_voltages(OUT / f"{net}.voltage.csv")
        points[net] = (voltages, supply, worst)
        width = max(width, voltages[:, 0].max())
        height = max(height, voltages[:, 1].max())
    scale_max = LIMIT_PCT / 100 * SS_SUPPLY
    for net in ("VDD", "VSS"):
        voltages, supply, worst = points[net]
        images.append(drop_map(voltages, supply, width, height, scale_max))
        images.append(numpy.full((6, images[-1].shape[1], 3), 255, numpy.uint8))
    write_png(OUT / "ir_map.png", numpy.concatenate(images[:-1]))
    lines.append(f"map: {OUT / 'ir_map.png'} (VDD above VSS, {BIN} um bins, blue 0 to red {1e3 * scale_max:.1f} mV)")
    lines.append("FAIL" if failed else "PASS")
    (OUT / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


main()
