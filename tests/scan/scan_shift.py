#!/usr/bin/env python3
"""Scan shift simulation: shift a random stream through every chain of a
scan-inserted database and check that each scan output returns it, delayed by
the chain's length and inverted when the length is odd.

Usage: scan_shift.py DATABASE CHAINS.tsv [--out FOLDER]
"""
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
EXTRA_CYCLES = 64


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        sys.exit(f"SCAN FAIL: {command[0]} failed, see {log}")


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain = int(line.split("\t")[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


def write_netlist(database, folder):
    script = os.path.join(folder, "write_netlist.tcl")
    netlist = os.path.join(folder, "netlist.v")
    with open(script, "w") as handle:
        # taps, fill and decap have no function and are left out
        handle.write(f"read_db {database}\n"
                     "set physical {}\n"
                     "foreach library [[ord::get_db] getLibs] {\n"
                     "  foreach master [$library getMasters] {\n"
                     "    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(folder, "write_netlist.log"))
    return netlist


# Cell models come from the Liberty functions; the clock gate has none there,
# so the project's own model stands in for it.
def write_cell_models(folder):
    libraries = sorted(
        os.path.join(PLATFORM, "lib", "NLDM", name)
        for name in os.listdir(os.path.join(PLATFORM, "lib", "NLDM"))
        if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF|SEQ)_(L|R|SL)VT_TT_", name))
    models = os.path.join(folder, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads}; delete ICG*; write_verilog -noattr {models}"],
        os.path.join(folder, "cells.log"))
    return models


def top_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text[module.end():], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
        if "endmodule" in names:
            break
    return module.group(1), ports


def write_bench(folder, top, ports, lengths, seed):
    rng = random.Random(seed)
    longest = max(lengths.values())
    cycles = longest + EXTRA_CYCLES
    chains = len(lengths)
    streams = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines += ["  integer cycle;", "  integer errors = 0;", f"  logic [{chains - 1}:0] stream [0:{cycles - 1}];", ""]
    for cycle in range(cycles):
        bits = "".join(str(streams[chain][cycle]) for chain in reversed(range(chains)))
        lines.append(f"  initial stream[{cycle}] = {chains}'b{bits};")
    lines += ["", f"  {top} dut (.*);", "", "  initial begin"]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("scan_in", "scan_en"):
            lines.append(f"    {name} = '0;")
    lines += ["    scan_en = 1'b1;", "    scan_in = '0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stream[cycle];",
              "      #4 clk = 1'b1;",
              "      #5 clk = 1'b0;",
              "      #1;"]
    for chain in range(chains):
        length = lengths[chain]
        inverted = length & 1
        lines += [f"      if (cycle >= {length - 1} && scan_out[{chain}] !== (stream[cycle - {length - 1}][{chain}] ^ 1'b{inverted})) begin",
                  f"        if (errors < 10) $display(\"SCAN FAIL chain {chain} cycle %0d: scan_out %b\", cycle, scan_out[{chain}]);",
                  "        errors = errors + 1;",
                  "      end"]
    lines += ["    end",
              "    if (errors == 0) $display(\"SCAN PASS: %0d chains shifted\", " + str(chains) + ");",
              "    else $display(\"SCAN FAIL: %0d mismatches\", errors);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    bench = os.path.join(folder, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines))
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database")
    parser.add_argument("chains")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)

    lengths = chain_lengths(options.chains)
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"SCAN FAIL: chains {sorted(lengths)} in {options.chains} are not numbered from 0")
    netlist = write_netlist(os.path.abspath(options.database), folder)
    models = write_cell_models(folder)
    top, ports = top_ports(netlist)
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            sys.exit(f"SCAN FAIL: {top} has no port {needed}")
    bench = write_bench(folder, top, ports, lengths, options.seed)

    sources = [bench, netlist, models, os.path.join(ROOT, "tests", "models", "ICGx1_ASAP7_75t_R.v"),
               os.path.join(ROOT, "rtl", "sram", "fakeram_256x128.sv"), os.path.join(ROOT, "rtl", "sram", "fakeregfile_128x64.sv")]
    simulation = os.path.join(folder, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", *sources], os.path.join(folder, "compile.log"))
    log = os.path.join(folder, "run.log")
    run(["vvp", "-n", simulation], log)
    with open(log) as handle:
        text = handle.read()
    print("\n".join(line for line in text.splitlines() if line.startswith("SCAN"))[:2000])
    if "SCAN PASS" not in text or "SCAN FAIL" in text:
        sys.exit(1)
    print(f"chains {len(lengths)}, lengths {min(lengths.values())} to {max(lengths.values())}")


if __name__ == "__main__":
    main()
