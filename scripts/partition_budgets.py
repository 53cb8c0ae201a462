#!/usr/bin/env python3
"""Hold budgets at the partitions' pins from a top database, per port group.

For each partition input group the least margin, over every bit and all four
copies, by which the top's data arrives after the partition's reference
register is clocked, at the slow and the fast corner. For each output group
the least hold slack that the top keeps if the partition's output changes
right at that edge. Exits 1 when a session fails or a group has no figure.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "fast")


def run(env, log):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
               "flow/eland_tc/partition_budgets.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=3600).returncode
    if status:
        raise SystemExit(f"budgets: session failed (exit {status}), see {log}")


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="top database (.odb)")
    parser.add_argument("--spef", default="", help="top parasitics; placement estimates without")
    parser.add_argument("--partition", default="build/eland_subcore", help="partition build folder")
    parser.add_argument("--abstract", default="", help="partition views folder (default: --partition)")
    parser.add_argument("--out", default="build/partition_budgets")
    parser.add_argument("--reuse", action="store_true", help="reduce the figures of an earlier run in --out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    top_env = {
        "FLOW_COMMON": os.path.abspath("flow/common"),
        "TOP_FLOW": os.path.abspath("flow/eland_tc"),
        "TOP_BUILD": os.path.abspath(os.path.dirname(args.database)),
        "SUBCORE_ABSTRACT": os.path.abspath(args.abstract or args.partition),
    }

    def reference(corner):
        out = f"{args.out}/reference_{corner}.txt"
        run({**top_env, "BUDGET_ROLE": "partition", "BUDGET_CORNER": corner, "BUDGET_OUT": out,
             "BUDGET_PARTITION": args.partition}, f"{args.out}/reference_{corner}.log")
        fields = open(out).read().split()
        return fields[2], float(fields[3])

    def top(corner, edge):
        out = f"{args.out}/pins_{corner}.txt"
        run({**top_env, "BUDGET_ROLE": "top", "BUDGET_CORNER": corner, "BUDGET_OUT": out,
             "BUDGET_DATABASE": args.database, "BUDGET_SPEF": args.spef,
             "BUDGET_REFERENCE": f"{edge}"}, f"{args.out}/pins_{corner}.log")
        return open(out).read().splitlines()

    def read(corner):
        fields = open(f"{args.out}/reference_{corner}.txt").read().split()
        return (fields[2], float(fields[3])), open(f"{args.out}/pins_{corner}.txt").read().splitlines()

    if args.reuse:
        references, lines = {}, {}
        for corner in CORNERS:
            references[corner], lines[corner] = read(corner)
    else:
        with ThreadPoolExecutor(len(CORNERS)) as pool:
            references = dict(zip(CORNERS, pool.map(reference, CORNERS)))
            lines = dict(zip(CORNERS, pool.map(lambda c: top(c, references[c][1]), CORNERS)))

    least = {}
    per_copy = {}
    count = collections.Counter()
    unreached = collections.defaultdict(list)
    unconnected = collections.defaultdict(list)
    for corner in CORNERS:
        name, edge = references[corner]
        print(f"{corner}: partition reference register {name}, clock {edge:.1f} ps after its pin")
        for line in lines[corner]:
            fields = line.split()
            if fields[1] == "clk":
                print(f"{corner}: {fields[0]} clock pin, reference edge at {float(fields[3]):.1f} ps")
                continue
            copy, port, kind = fields[:3]
            if fields[3] == "unconnected":
                unconnected[corner].append(f"{copy}/{port}")
                continue
            if fields[3] == "none":
                unreached[corner].append(f"{copy}/{port}")
                continue
            value = float(fields[3])
            key = (kind, group(port), corner)
            count[key] += 1
            per_copy[key + (copy,)] = min(value, per_copy.get(key + (copy,), value))
            if key not in least or value < least[key][0]:
                least[key] = (value, f"{copy}/{port}")

    if not least:
        raise SystemExit("budgets: no pin figures")
    for corner in CORNERS:
        if unconnected[corner]:
            print(f"{corner}: {len(unconnected[corner])} pins unconnected at the top, "
                  f"such as {unconnected[corner][0]}")
        if unreached[corner]:
            print(f"{corner}: {len(unreached[corner])} output pins reach no top register, "
                  f"such as {unreached[corner][0]}")
    print()
    print(f"{'kind':7} {'group':16} {'pins':>5} {'slow ps':>9} {'fast ps':>9}  least at")
    for kind, name in sorted({key[:2] for key in least}):
        row = [least.get((kind, name, corner)) for corner in CORNERS]
        if None in row:
            raise SystemExit(f"budgets: {kind} {name} lacks a corner")
        worst = min(row, key=lambda item: item[0])
        print(f"{kind:7} {name:16} {count[(kind, name, 'fast')]:>5} {row[0][0]:>9.1f} {row[1][0]:>9.1f}  {worst[1]}")

    copies = sorted({key[3] for key in per_copy})
    print()
    print("least figure of each copy, ps (slow / fast)")
    print(f"{'kind':7} {'group':16} " + " ".join(f"{copy:>15}" for copy in copies))
    for kind, name in sorted({key[:2] for key in least}):
        cells = [f"{per_copy[(kind, name, 'slow', copy)]:.1f} / {per_copy[(kind, name, 'fast', copy)]:.1f}"
                 for copy in copies]
        print(f"{kind:7} {name:16} " + " ".join(f"{cell:>15}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
