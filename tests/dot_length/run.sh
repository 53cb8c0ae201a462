#!/usr/bin/env bash
# Top testbench on a build at DOT_LENGTH 8. An argument names another RTL
# folder.
set -u
cd "$(dirname "$0")/../.."
sources=${1:-rtl}
length=8
folder=build/dot_length
started=$SECONDS

fail() {
  echo "DOT_LENGTH $length FAIL: $*"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
rm -rf "$folder"
mkdir -p "$folder"

# The partitions are hardened at the package's length and the top must match
# it, so a build at 8 is a copy of the RTL with the package at 8. The bench
# is the committed one.
rtl_copy="$folder/rtl"
cp -r "$sources" "$rtl_copy"
sed -i 's/\(DOT_LENGTH_BUILD *= *\)[0-9]*/\1'"$length"'/' "$rtl_copy/common/eland_pkg.sv"
grep -q "DOT_LENGTH_BUILD = $length;" "$rtl_copy/common/eland_pkg.sv" \
  || fail "DOT_LENGTH_BUILD was not found in $sources/common/eland_pkg.sv"

# RTL files in the order design.json gives
files=$(python3 -c '
import glob, json, sys
seen = []
for pattern in json.load(open("design.json"))["files"]:
    for name in sorted(glob.glob(sys.argv[1] + pattern[len("rtl"):])):
        if name not in seen:
            seen.append(name)
print(" ".join(seen))' "$rtl_copy") || fail "design.json could not be read"
[ -n "$files" ] || fail "no RTL files in $rtl_copy"

# The bench reads tests/cases/NAME under its working folder. The directed
# case goes in a folder of its own under the name of the sparse_fp8 run,
# which runs any case it is given and checks every beat.
python3 model/make_cases.py --dot-length "$length" --output "$folder/cases/tests/cases" \
  workload gemm_fp8 sparse_fp8 sparse_fp4 >"$folder/cases.log" 2>&1 \
  || fail "the model's cases were not generated, see $folder/cases.log"
python3 model/make_cases.py --dot-length "$length" --output "$folder/one_hot/tests" one_hot \
  >>"$folder/cases.log" 2>&1 || fail "the one_hot case was not generated, see $folder/cases.log"
mkdir -p "$folder/one_hot/tests/cases"
mv "$folder/one_hot/tests/one_hot" "$folder/one_hot/tests/cases/sparse_fp8"

# shellcheck disable=SC2086
timeout 1800 verilator --binary --timing --timescale 1ns/1ps --top eland_tc_tb --assert -Wno-fatal -j 3 \
  -Mdir "$folder/obj" $files "$rtl_copy"/sram/*.sv tests/models/ICGx1_ASAP7_75t_R.v tb/eland_tc_tb.sv \
  >"$folder/build.log" 2>&1 || fail "the bench did not build, see $folder/build.log"
binary=$PWD/$folder/obj/Veland_tc_tb

failures=0
run() {
  local work=$1 test=$2 name=$3
  local log="$folder/$name.log"
  local status=0
  (cd "$work" && timeout 600 "$binary" +test="$test" +period_ns=1.0) >"$log" 2>&1 || status=$?
  if [ "$status" -ge 124 ]; then
    echo "FAIL $name: timed out or crashed (status $status), see $log"
  elif [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log"; then
    echo "FAIL $name: no BENCH PASS (status $status), see $log"
    grep -m 5 -E "^ERROR|^BENCH FAIL|^%Error" "$log"
  elif [ "$test" = gemm_fp8 ] && ! grep -qx "FIGURE dot_length $length" "$log"; then
    echo "FAIL $name: ID does not give DOT_LENGTH $length, see $log"
    grep "^FIGURE" "$log"
  else
    echo "ok   $name"
    return
  fi
  failures=$((failures + 1))
}

run "$folder/cases" gemm_fp8 gemm_fp8
run "$folder/cases" workload workload
run "$folder/cases" sparse_fp8 sparse_fp8
run "$folder/cases" sparse_fp4 sparse_fp4
run "$folder/one_hot" sparse_fp8 one_hot

if [ "$failures" -ne 0 ]; then
  fail "$failures of 5 runs, $((SECONDS - started)) s"
fi
echo "DOT_LENGTH $length PASS, $((SECONDS - started)) s"
