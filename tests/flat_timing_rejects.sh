#!/usr/bin/env bash
# Flat timing must reject a missing netlist, a partition SPEF with one net
# renamed and a core clock cut to 500 ps. Arguments go to scripts/flat_timing.sh.
set -u
cd "$(dirname "$0")/.."

partition_spef=build/eland_subcore/parasitics/eland_subcore.spef
arguments=("$@")
for ((index = 0; index < ${#arguments[@]}; index++)); do
  if [ "${arguments[index]}" = --partition-spef ]; then
    partition_spef=${arguments[index + 1]:-}
  fi
done
folder=build/flat_timing_rejects
rm -rf "$folder"
mkdir -p "$folder"
failures=0

# Run one bad case at one corner and mode. It passes when the run fails and
# its summary line matches the expected reason.
expect() {
  local name=$1 reason=$2
  shift 2
  scripts/flat_timing.sh "${arguments[@]}" --corner slow --out "$folder/$name" "$@" > "$folder/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 '^flat func slow' "$folder/$name.log")
  if [ $status -ne 0 ] && [[ $line =~ $reason ]]; then
    echo "rejected $name: $line"
  else
    echo "NOT REJECTED $name (exit $status): ${line:-no summary line}"
    failures=$((failures + 1))
  fi
}

# missing netlist
expect missing_netlist "not timed, missing" --top-netlist "$folder/none.v" --mode func=constraints/eland_tc.func.sdc

# one net renamed in the partition SPEF: the first inner net with a load
renamed=$folder/renamed.spef
python3 - "$partition_spef" "$renamed" <<'EOF' || failures=$((failures + 1))
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
names = {}
mapping = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        mapping = True
    elif re.match(r"\*[A-Z]", line):
        mapping = False
    elif mapping and re.match(r"\*\d+ \S+$", line):
        index, name = line.split()
        names[index] = name

net = None
for line in lines + ["*END"]:
    if line.startswith(("*D_NET ", "*END")):
        if net and loaded and not port:
            break
        net = line.split()[1] if line.startswith("*D_NET ") else None
        port = loaded = False
    elif line.startswith("*P "):
        port = True
    elif re.match(r"\*I \S+ I\b", line):
        loaded = True
else:
    sys.exit(f"no inner net with a load in {source}")

if net in names:
    old = f"{net} {names[net]}"
    lines = [f"{old}_renamed" if line == old else line for line in lines]
else:
    lines = [line.replace(f"*D_NET {net} ", f"*D_NET {net}_renamed ", 1) for line in lines]
open(target, "w").write("\n".join(lines))
print(f"renamed {names.get(net, net)} in {target}")
EOF
expect renamed_net "not timed, .*(SPEF|parasitics)" --partition-spef "$renamed" --mode func=constraints/eland_tc.func.sdc

# core clock at half its period, which must cost setup 300 ps at least
short=$folder/short_period.sdc
sed 's/create_clock -name clk -period 1000 /create_clock -name clk -period 500 /' constraints/eland_tc.func.sdc > "$short"
if cmp -s "$short" constraints/eland_tc.func.sdc; then
  echo "NOT REJECTED short_period: no core clock of 1000 ps to cut"
  failures=$((failures + 1))
else
  expect short_period "FAIL: setup -([3-9][0-9]{2}|[0-9]{4,})\." --mode func="$short"
fi

if [ $failures -gt 0 ]; then
  echo "FLAT REJECTS FAIL: $failures bad inputs not rejected"
  exit 1
fi
echo "FLAT REJECTS PASS: 3 bad inputs rejected"
