#!/usr/bin/env bash
# The top's scan shift must reject a partition chain listed one flop short, a
# top chain cut in the middle, and a missing partition netlist.
set -u
cd "$(dirname "$0")/.."
database=${1:-build/eland_tc/final.odb}
chains=${2:-build/eland_tc/scan_chains.tsv}
partition_netlist=${3:-build/eland_subcore/eland_subcore.v}
partition_chains=${4:-build/eland_subcore/scan_chains.tsv}
folder=${5:-build/scan_shift_rejects}
rm -rf "$folder"
mkdir -p "$folder"
failures=0

# Run one bad case. It passes when the run fails with the expected reason.
expect() {
  local name=$1 reason=$2
  shift 2
  timeout 3600 python3 tests/scan/scan_shift.py "$@" --simulator verilator --out "$folder/$name" > "$folder/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 -E "$reason" "$folder/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "rejected $name: $line"
  else
    echo "NOT REJECTED $name (exit $status), see $folder/$name.log"
    failures=$((failures + 1))
  fi
}

# chain 5 of the partition one flop short, so chain 5 of every instance fails
short=$folder/short_chains.tsv
awk -F'\t' '!($1 == 5 && !dropped++)' "$partition_chains" > "$short"
expect short_chain "^SCAN FAIL chain 5 " "$database" "$chains" --partition "$partition_netlist" "$short"

# The middle flop of the first top chain takes its SI from a tie-off. The
# netlist is the one that the short chain case wrote.
cut=$folder/cut_chain.v
first=$(awk -F'\t' '!/^#/ {print $1; exit}' "$chains")
python3 - "$folder/short_chain/netlist.v" "$chains" "$first" "$cut" <<'EOF' || failures=$((failures + 1))
import re
import sys

source, chains, first, target = sys.argv[1:]
flops = [line.split("\t")[2] for line in open(chains) if line.split("\t")[0] == first]
name = flops[len(flops) // 2].replace("\\", "")
text = open(source).read()
instance = re.search(rf"^\s*SDFH\w+ \\?{re.escape(name)} ?\(.*?\);", text, re.M | re.S)
if not instance:
    sys.exit(f"no flop {name} in {source}")
block = instance.group(0)
broken = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", block)
if broken == block:
    sys.exit(f"flop {name} has no SI connection")
open(target, "w").write(text.replace(block, broken))
print(f"cut chain {first} at {name} in {target}")
EOF
expect cut_chain "^SCAN FAIL chain $first " "$cut" "$chains" --partition "$partition_netlist" "$partition_chains"

# missing partition netlist
expect missing_netlist "^SCAN FAIL: cannot read" "$database" "$chains" --partition "$folder/none.v" "$partition_chains"

if [ $failures -gt 0 ]; then
  echo "SCAN SHIFT REJECTS FAIL: $failures bad inputs not rejected"
  exit 1
fi
echo "SCAN SHIFT REJECTS PASS: 3 bad inputs rejected"
