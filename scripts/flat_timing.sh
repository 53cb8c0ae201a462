#!/usr/bin/env bash
# Flat timing of eland_tc in OpenSTA, every mode at both corners
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--top-netlist FILE] [--top-spef FILE]
    [--partition-netlist FILE] [--partition-spef FILE] [--top MODULE]
    [--instances 'u_subcore0 ...'] [--mode NAME=SDC]... [--corner slow|fast]...
    [--out DIR]
Paths count from the repository's root."

out=build/flat_timing
modes=()
corners=()
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
  case $1 in
    --top-netlist) export FLAT_TOP_NETLIST=$2 ;;
    --top-spef) export FLAT_TOP_SPEF=$2 ;;
    --partition-netlist) export FLAT_PARTITION_NETLIST=$2 ;;
    --partition-spef) export FLAT_PARTITION_SPEF=$2 ;;
    --top) export FLAT_TOP=$2 ;;
    --instances) export FLAT_INSTANCES=$2 ;;
    --mode) modes+=("$2") ;;
    --corner) corners+=("$2") ;;
    --out) out=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
[ ${#modes[@]} -gt 0 ] || modes=(func=constraints/eland_tc.func.sdc shift=constraints/eland_tc.shift.sdc)
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# One session for each mode and corner, so that neither can leak into another.
for entry in "${modes[@]}"; do
  mode=${entry%%=*}
  for corner in "${corners[@]}"; do
    log=$out/$mode.$corner.log
    FLAT_MODE=$mode FLAT_SDC=${entry#*=} FLAT_CORNER=$corner FLAT_REPORTS=$out/$mode.$corner \
      timeout 3600 sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    line=$(grep -m 1 "^flat $mode $corner " "$log")
    if [ -z "$line" ]; then
      line="flat $mode $corner FAIL: no result (exit $status), $(grep -m 1 -E '^Error' "$log")"
    fi
    if [ $status -ne 0 ] || [[ $line != "flat $mode $corner PASS"* ]]; then
      failed=$((failed + 1))
    fi
    echo "$line" | tee -a "$summary"
  done
done

if [ $failed -gt 0 ]; then
  echo "flat timing: FAIL, $failed of $(( ${#modes[@]} * ${#corners[@]} )) sessions (reports in $out)" | tee -a "$summary"
  exit 1
fi
echo "flat timing: PASS (reports in $out)" | tee -a "$summary"
