#!/usr/bin/env bash
# The combined IR check must reject a partition power map scaled up and one with a power figure missing.
set -u
cd "$(dirname "$0")/.."
top=${1:-build/eland_tc/final.odb}
top_signoff=${2:-build/signoff/eland_tc}
partition=${3:-build/eland_subcore/final.odb}
partition_signoff=${4:-build/signoff/eland_subcore}
folder=${5:-build/combined_ir_rejects}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
scale=4
failures=0
mkdir -p "$folder"

# a copy of the partition's power report, every instance times a factor or one row left out
copy_report() {
  python3 - "$partition_signoff" "$1" "$2" "$3" <<'EOF'
import csv, json, os, sys
source, target, scale, drop = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4] == "drop"
os.makedirs(os.path.join(target, "power"), exist_ok=True)
with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
original = total = 0.0
with open(os.path.join(source, "power", "instances.tsv"), newline="") as inside, \
        open(os.path.join(target, "power", "instances.tsv"), "w", newline="") as outside:
    reader = csv.reader(inside, delimiter="\t")
    writer = csv.writer(outside, delimiter="\t", lineterminator="\n")
    writer.writerow(next(reader))
    for row in reader:
        original += float(row[5])
        if drop and float(row[5]) > 0:
            drop = False
            continue
        values = [float(value) * scale for value in row[2:]]
        total += values[3]
        writer.writerow(row[:2] + [repr(value) for value in values])
# the sign-off's figure follows the table, the SRAM figures kept on top
report["figures"]["power_mw"] += (total - original) * 1e3
with open(os.path.join(target, "report.json"), "w") as handle:
    json.dump(report, handle)
EOF
}

run_check() {
  "$openroad" -python -exit -no_splash -threads 1 scripts/combined_ir.py \
    --top "$top" --top-signoff "$top_signoff" --partition "$partition" --partition-signoff "$1" \
    --out "$2" --picture "$2/combined_ir.png" --threads "$threads" >"$2.log" 2>&1
}

# power map scaled up
copy_report "$folder/scaled_signoff" "$scale" keep || { echo "FAIL could not write the scaled report"; exit 1; }
run_check "$folder/scaled_signoff" "$folder/scaled"
status=$?
if [ "$status" -ne 0 ] && grep -Eq "^FAIL V(DD|SS) .* at 1.25x" "$folder/scaled.log"; then
  echo "ok   the check rejects the partition's power map at ${scale}x: $(grep -m1 '^FAIL' "$folder/scaled.log")"
else
  echo "FAIL the check accepted the partition's power map at ${scale}x (status $status), see $folder/scaled.log"
  failures=$((failures + 1))
fi

# one power figure missing
copy_report "$folder/short_signoff" 1 drop || { echo "FAIL could not write the short report"; exit 1; }
run_check "$folder/short_signoff" "$folder/short"
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL .*no power figure" "$folder/short.log"; then
  echo "ok   the check rejects a power report without one instance: $(grep -m1 '^FAIL' "$folder/short.log")"
else
  echo "FAIL the check accepted a power report without one instance (status $status), see $folder/short.log"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ]
