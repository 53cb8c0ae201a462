#!/usr/bin/env python3
"""Scan shift simulation: shift a random stream through every chain of a
scan-inserted database and check that each scan output returns it, delayed by
the chain's length and inverted when the length is odd.

Usage: scan_shift.py DATABASE CHAINS.tsv [--out FOLDER]
       scan_shift.py DATABASE CHAINS.tsv --partition NETLIST CHAINS.tsv [--simulator verilator] [--out FOLDER]

With --partition the database is the top, whose first scan ports carry the
chains of each instance of the partition netlist's module in turn, two
registers longer than the partition's own. CHAINS.tsv then lists the top's
own chains by port index. DATABASE can also be a netlist already written (.v).
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
EXTRA_CYCLES = 64
STAGE_REGISTERS = 2
TIMEOUT = 1800
JOBS = 4


def fail(message):
    sys.exit(f"SCAN FAIL: {message}")


def run(command, log):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if status != 0:
        fail(f"{command[0]} failed, see {log}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def chain_lengths(path):
    lengths = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                chain = int(line.split("\t")[0])
                lengths[chain] = lengths.get(chain, 0) + 1
    except (OSError, ValueError) as error:
        fail(f"cannot read chains from {path}: {error}")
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


def read_module(netlist):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        fail(f"no module in {netlist}")
    return text, module


# A top read from DEF has its buses split into escaped bit ports, which the
# testbench joins again.
def top_ports(netlist):
    text, module = read_module(netlist)
    ports = {}
    bits = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text[module.end():], re.M):
        for name in names.split(","):
            name = name.strip()
            bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
            if bit:
                bits.setdefault(bit.group(1), (direction, set()))[1].add(int(bit.group(2)))
            else:
                ports[name] = (direction, width or "", f".{name}({name})")
        if "endmodule" in names:
            break
    for name, (direction, indices) in bits.items():
        if sorted(indices) != list(range(len(indices))):
            fail(f"bits of {name} in {netlist} are not numbered from 0")
        connection = ", ".join(f".\\{name}[{index}] ({name}[{index}])" for index in sorted(indices))
        ports[name] = (direction, f"[{len(indices) - 1}:0]", connection)
    return module.group(1), ports


def port_width(width):
    bounds = re.match(r"\[(\d+):(\d+)\]", width)
    return abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else 1


def instances_of(netlist, module):
    text, _ = read_module(netlist)
    names = re.findall(rf"^\s*{module}\s+(\\\S+|\w+)\s*\(", text, re.M)
    return sorted(names, key=natural_key)


def numbered_from_zero(lengths, source):
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        fail(f"chains {sorted(lengths)} in {source} are not numbered from 0")


# Partition chains first, in the order of the instances, then the top's own.
def top_lengths(netlist, chains, partition_netlist, partition_chains):
    partition = chain_lengths(partition_chains)
    numbered_from_zero(partition, partition_chains)
    _, module = read_module(partition_netlist)
    instances = instances_of(netlist, module.group(1))
    if not instances:
        fail(f"{netlist} has no instance of {module.group(1)}")
    lengths = {}
    for index in range(len(instances)):
        for chain, length in partition.items():
            lengths[index * len(partition) + chain] = length + STAGE_REGISTERS
    own = chain_lengths(chains)
    if not own:
        fail(f"no chains in {chains}")
    for chain, length in own.items():
        if chain in lengths:
            fail(f"chain {chain} of {chains} is a port of {instances[chain // len(partition)]}")
        lengths[chain] = length
    numbered_from_zero(lengths, f"{chains} with {len(instances)} partitions of {len(partition)} chains")
    return lengths, instances


def write_bench(folder, top, ports, lengths, seed):
    rng = random.Random(seed)
    longest = max(lengths.values())
    cycles = longest + EXTRA_CYCLES
    chains = len(lengths)
    streams = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    clocks = [name for name, (direction, _, _) in ports.items()
              if direction == "input" and (name == "clk" or name.endswith("_clk"))]
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for name, (direction, width, _) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines += ["  integer cycle;", "  integer errors = 0;", f"  logic [{chains - 1}:0] stream [0:{cycles - 1}];", ""]
    for cycle in range(cycles):
        bits = "".join(str(streams[chain][cycle]) for chain in reversed(range(chains)))
        lines.append(f"  initial stream[{cycle}] = {chains}'b{bits};")
    connections = ",\n    ".join(connection for _, _, connection in ports.values())
    lines += ["", f"  {top} dut (\n    {connections});", "", "  initial begin"]

    # Resets are held inactive as a tester would hold them.
    for name, (direction, _, _) in ports.items():
        if direction == "input" and name not in ("scan_in", "scan_en"):
            value = "'1" if name.endswith("_n") else "'0"
            lines.append(f"    {name} = {value};")

    # Every clock takes the same edge, as the shift constraints have it.
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines += ["    scan_en = 1'b1;", "    scan_in = '0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stream[cycle];",
              f"      #4 {rise}",
              f"      #5 {fall}",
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
    parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    # Icarus takes about nine minutes on the whole top and Verilator three,
    # nearly all of it compiling. Verilator has two states, so only Icarus
    # reports an X at a scan output.
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    options = parser.parse_args()
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    for stale in ("run.log", "compile.log"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    database = os.path.abspath(options.database)
    if not os.path.isfile(database):
        fail(f"no database {database}")
    netlist = database if database.endswith(".v") else write_netlist(database, folder)
    if options.partition:
        lengths, instances = top_lengths(netlist, options.chains, *options.partition)
    else:
        lengths, instances = chain_lengths(options.chains), []
        numbered_from_zero(lengths, options.chains)
    models = write_cell_models(folder)
    top, ports = top_ports(netlist)
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            fail(f"{top} has no port {needed}")
    for port in ("scan_in", "scan_out"):
        if port_width(ports[port][1]) != len(lengths):
            fail(f"{top} has {port_width(ports[port][1])} {port} ports for {len(lengths)} chains")
    bench = write_bench(folder, top, ports, lengths, options.seed)

    sources = [bench, netlist, models, os.path.join(ROOT, "tests", "models", "ICGx1_ASAP7_75t_R.v"),
               os.path.join(ROOT, "rtl", "sram", "fakeram_256x128.sv"), os.path.join(ROOT, "rtl", "sram", "fakeregfile_128x64.sv")]
    if options.partition:
        sources.append(os.path.abspath(options.partition[0]))
    log = os.path.join(folder, "run.log")
    if options.simulator == "verilator":
        objects = os.path.join(folder, "verilator")
        shutil.rmtree(objects, ignore_errors=True)
        # The model runs for seconds only, so its C++ is compiled without
        # optimization. That saves two of the five minutes on the top.
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
             "--Mdir", objects, "--verilate-jobs", str(JOBS), "--build-jobs", str(JOBS),
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "scan_shift", *sources],
            os.path.join(folder, "compile.log"))
        run([os.path.join(objects, "scan_shift")], log)
    else:
        simulation = os.path.join(folder, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", *sources], os.path.join(folder, "compile.log"))
        run(["vvp", "-n", simulation], log)
    with open(log) as handle:
        text = handle.read()
    results = [line for line in text.splitlines() if line.startswith("SCAN")]
    if not results:
        fail(f"no result in {log}")
    print("\n".join(results)[:2000])
    if f"SCAN PASS: {len(lengths)} chains shifted" not in text or "SCAN FAIL" in text:
        sys.exit(1)
    if instances:
        print(f"partitions {', '.join(instances)}")
    print(f"chains {len(lengths)}, lengths {min(lengths.values())} to {max(lengths.values())}")


if __name__ == "__main__":
    main()
