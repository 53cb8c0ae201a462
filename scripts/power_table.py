#!/usr/bin/env python3
"""Power by group from the sign-off's per-instance power report (power/instances.tsv)."""

import argparse
import csv
import re
import sys
import tomllib

SRAMS = re.compile(r"^(fakeram|fakeregfile)")
PARTITION = "eland_subcore"
# clock tree buffers, feeds and delay buffers of both levels' flows
CLOCK_NAMES = re.compile(r"^(clkbuf_|delaybuf_|clock_|bank_clock_|bank_pair_root_|reg_clock_|sram_clock_buffer_|eco_clock_leaf_)")
CLOCK_GATES = re.compile(r"^ICG")


def group(instance, cell):
    if SRAMS.match(cell):
        return "SRAMs"
    if cell == PARTITION:
        return "partitions"
    if CLOCK_GATES.match(cell) or CLOCK_NAMES.match(instance.split("/")[-1]):
        return "clock tree"
    return "logic"


def stated_power(limits):
    """The macros' power that the sign-off adds to their Liberty power ([power] macro_mw)."""
    with open(limits, "rb") as handle:
        table = tomllib.load(handle)
    return {cell: watts * 1e-3 for cell, watts in table.get("power", {}).get("macro_mw", {}).items()}


def read(path, stated):
    totals = {}
    partitions = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            sys.exit(f"{path}: expected the columns {sorted(needed)}, found {rows.fieldnames}")
        for line, row in enumerate(rows, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}:{line}: no power figure in {row}")
            name = group(row["instance"], row["cell"])
            totals[name] = totals.get(name, 0.0) + watts
            if row["cell"] in stated:
                totals["SRAMs, stated"] = totals.get("SRAMs, stated", 0.0) + stated[row["cell"]]
            if name == "partitions":
                partitions[row["instance"]] = watts
    if not totals:
        sys.exit(f"{path}: no instances")
    return totals, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="LEVEL=TSV,LIMITS",
                        help="a level's power/instances.tsv and its limits file")
    args = parser.parse_args()
    for item in args.reports:
        level, _, paths = item.partition("=")
        path, _, limits = paths.partition(",")
        if not path or not limits:
            sys.exit(f"expected LEVEL=TSV,LIMITS, got {item}")
        totals, partitions = read(path, stated_power(limits))
        whole = sum(totals.values())
        print(f"{level}: {whole * 1e3:.2f} mW")
        for name in ("logic", "clock tree", "SRAMs", "SRAMs, stated", "partitions"):
            if name in totals:
                print(f"  {name:<12} {totals[name] * 1e3:8.2f} mW  {100 * totals[name] / whole:5.1f}%")
        for instance in sorted(partitions):
            print(f"    {instance:<10} {partitions[instance] * 1e3:8.2f} mW")


if __name__ == "__main__":
    main()
