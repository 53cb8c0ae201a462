#!/usr/bin/env python3
"""Outline, strips and macro sites of eland_tc, derived from track and bit counts.

Run alone, it prints the derivation. floorplan.py imports it to build the database.
"""

import math
import os
import re

ROW = 0.27
SITE = 0.054
MACRO_GRID = 0.048
CORE_MARGIN = 1.08

# routing pitches and the top's M6 straps
M4_PITCH = 0.048
M6_PITCH = 0.064
M6_SPACING = 0.040
M6_STRAP_WIDTH = 0.288
M6_STRAP_PITCH = 5.4
TRACK_USE = 0.55



def abstract_size(default=(130.0, 112.0)):
    """Outline of the partition's abstract, so that a new abstract moves the floorplan."""
    folder = os.environ.get("SUBCORE_ABSTRACT")
    if not folder:
        return default
    text = open(os.path.join(folder, "eland_subcore.lef")).read()
    match = re.search(r"MACRO eland_subcore.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"no SIZE for eland_subcore in {folder}")
    return float(match.group(1)), float(match.group(2))


# macros
SUBCORE_WIDTH, SUBCORE_HEIGHT = abstract_size()
SUBCORE_CHANNEL = 5.0
BANK_WIDTH = 16.72
BANK_HEIGHT = 84.0
BANK_PIN_CHANNEL = 12.0
BANK_PAIR_GAP = 2.5
STAGING_WEST_MARGIN = 2.0
STAGING_EAST_MARGIN = 2.5
EAST_END = 15.0

# east-west bits at the widest cross-section of each strip
ISSUE_SHARED = 3 + 3 + 5 + 1 + 2 + 2 + 1 + 1 + 256 + 16 + 1 + 128 + 64 + 16
ISSUE_LOAD_STROBES = 4
REGISTER_BUS = {"request": 1, "write": 1, "address": 8, "write data": 32, "read data": 32, "acknowledge": 1}
RESULT_CHAIN = 256 + 1
STATUS_BUSY = 4
SCAN_PARTITIONS = 4 * (8 + 8)
SCAN_TOP = 10 + 10
SCAN_ENABLE_AND_RESET = 2


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def free_tracks_per_um():
    m4 = 1.0 / M4_PITCH
    blocked = math.ceil((M6_STRAP_WIDTH + 2 * M6_SPACING) / M6_PITCH)
    m6 = 1.0 / M6_PITCH - 2 * blocked / M6_STRAP_PITCH
    return m4, m6, blocked


def strip_height(bits):
    m4, m6, _ = free_tracks_per_um()
    needed = bits / TRACK_USE / (m4 + m6)
    return snap_up(needed, ROW), needed


def plan():
    p = {}
    p["north_bits"] = ISSUE_SHARED + ISSUE_LOAD_STROBES + sum(REGISTER_BUS.values())
    p["south_bits"] = RESULT_CHAIN + STATUS_BUSY + SCAN_PARTITIONS + SCAN_TOP + SCAN_ENABLE_AND_RESET
    p["north"], p["north_min"] = strip_height(p["north_bits"])
    p["south"], p["south_min"] = strip_height(p["south_bits"])
    p["height"] = round(p["south"] + SUBCORE_HEIGHT + p["north"], 3)

    pair = 2 * BANK_WIDTH + BANK_PIN_CHANNEL
    p["pair_width"] = pair
    p["staging_width"] = STAGING_WEST_MARGIN + 4 * pair + 3 * BANK_PAIR_GAP + STAGING_EAST_MARGIN
    subcore_pitch = snap_up(SUBCORE_WIDTH + SUBCORE_CHANNEL, MACRO_GRID)
    p["subcore_pitch"] = subcore_pitch
    p["channel"] = round(subcore_pitch - SUBCORE_WIDTH, 3)
    x0 = snap_up(p["staging_width"] + SUBCORE_CHANNEL, MACRO_GRID)
    p["subcore_x"] = [round(x0 + s * subcore_pitch, 3) for s in range(4)]
    p["subcore_y"] = round(p["south"], 3)
    p["width"] = round(snap_up(p["subcore_x"][3] + SUBCORE_WIDTH + EAST_END, SITE), 3)
    p["east_end"] = round(p["width"] - p["subcore_x"][3] - SUBCORE_WIDTH, 3)

    # facing pairs: the west bank of each pair is mirrored so that its pins face the channel
    bank_y = math.floor((p["height"] - CORE_MARGIN - BANK_HEIGHT) / MACRO_GRID) * MACRO_GRID
    banks = []
    for pair_index in range(4):
        west = snap(STAGING_WEST_MARGIN + pair_index * (pair + BANK_PAIR_GAP), MACRO_GRID)
        east = snap(west + BANK_WIDTH + BANK_PIN_CHANNEL, MACRO_GRID)
        banks.append((round(west, 3), round(bank_y, 3), "MY"))
        banks.append((round(east, 3), round(bank_y, 3), "R0"))
    p["banks"] = banks
    p["core"] = (CORE_MARGIN, CORE_MARGIN, p["width"] - CORE_MARGIN, p["height"] - CORE_MARGIN)
    return p


def report(p):
    m4, m6, blocked = free_tracks_per_um()
    lines = [
        f"tracks per um of strip height: M4 {m4:.2f}, M6 {m6:.2f} after straps "
        f"({blocked} tracks under each {M6_STRAP_WIDTH} um strap, a pair every {M6_STRAP_PITCH} um)",
        f"north strip: {p['north_bits']} bits at {TRACK_USE:.0%} need {p['north_min']:.2f} um, "
        f"taken as {p['north']:.2f} um ({round(p['north'] / ROW)} rows)",
        f"south strip: {p['south_bits']} bits at {TRACK_USE:.0%} need {p['south_min']:.2f} um, "
        f"taken as {p['south']:.2f} um ({round(p['south'] / ROW)} rows)",
        f"bank pair {p['pair_width']:.2f} um, staging region {p['staging_width']:.2f} um wide",
        f"partition pitch {p['subcore_pitch']:.3f} um, channel {p['channel']:.3f} um, east end {p['east_end']:.3f} um",
        f"outline {p['width']:.3f} x {p['height']:.3f} um, aspect {p['width'] / p['height']:.2f}",
    ]
    for s, x in enumerate(p["subcore_x"]):
        lines.append(f"u_subcore{s} at ({x:.3f}, {p['subcore_y']:.3f})")
    for b, (x, y, orient) in enumerate(p["banks"]):
        lines.append(f"bank {b} at ({x:.3f}, {y:.3f}) {orient}")
    return "\n".join(lines)


if __name__ == "__main__":
    print(report(plan()))
