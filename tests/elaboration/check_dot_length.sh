#!/usr/bin/env bash
# Elaborate eland_subcore at each DOT_LENGTH: 4 and 8 must pass, every other
# value from 1 to 16 must be refused. Then eland_tc must be refused at a
# DOT_LENGTH other than the package's, since its partitions are built at the
# package's. An argument names another RTL folder.
set -u
cd "$(dirname "$0")/../.."
sources=${1:-rtl}

library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macros="$library/fakeregfile_128x64.lib $library/fakeram_256x128.lib $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
log_folder=build/elaboration
mkdir -p "$log_folder"
failures=0

for length in $(seq 1 16); do
  log="$log_folder/dot_length_$length.log"
  timeout 600 yosys -p "read_liberty -lib $macros; read_slang -G DOT_LENGTH=$length --top eland_subcore $sources/common/eland_pkg.sv $sources/common/*.sv $sources/subcore/*.sv; hierarchy -top eland_subcore" >"$log" 2>&1
  status=$?
  if [ "$length" -eq 4 ] || [ "$length" -eq 8 ]; then
    expected=0
  else
    expected=1
  fi
  if [ "$status" -ge 124 ]; then
    echo "FAIL DOT_LENGTH=$length: yosys timed out or crashed (status $status), see $log"
    failures=$((failures + 1))
  elif [ "$expected" -eq 0 ] && [ "$status" -ne 0 ]; then
    echo "FAIL DOT_LENGTH=$length: refused, see $log"
    failures=$((failures + 1))
  elif [ "$expected" -eq 1 ] && [ "$status" -eq 0 ]; then
    echo "FAIL DOT_LENGTH=$length: accepted"
    failures=$((failures + 1))
  elif [ "$expected" -eq 1 ] && ! grep -q "DOT_LENGTH must be 4 or 8" "$log"; then
    echo "FAIL DOT_LENGTH=$length: refused for another reason, see $log"
    failures=$((failures + 1))
  else
    echo "ok   DOT_LENGTH=$length"
  fi
done

# the top against the partitions' build value
build_length=$(sed -n 's/.*DOT_LENGTH_BUILD *= *\([0-9]*\).*/\1/p' "$sources/common/eland_pkg.sv")
if [ "$build_length" != 4 ] && [ "$build_length" != 8 ]; then
  echo "FAIL eland_tc: no DOT_LENGTH_BUILD of 4 or 8 in $sources/common/eland_pkg.sv"
  failures=$((failures + 1))
fi
for length in 4 8; do
  log="$log_folder/top_dot_length_$length.log"
  timeout 600 yosys -p "read_liberty -lib $macros; read_slang -G DOT_LENGTH=$length --top eland_tc $sources/common/eland_pkg.sv $sources/common/*.sv $sources/subcore/*.sv $sources/top/*.sv; hierarchy -top eland_tc" >"$log" 2>&1
  status=$?
  if [ "$status" -ge 124 ]; then
    echo "FAIL eland_tc DOT_LENGTH=$length: yosys timed out or crashed (status $status), see $log"
    failures=$((failures + 1))
  elif [ "$length" = "$build_length" ] && [ "$status" -ne 0 ]; then
    echo "FAIL eland_tc DOT_LENGTH=$length: refused at the package's own length, see $log"
    failures=$((failures + 1))
  elif [ "$length" != "$build_length" ] && [ "$status" -eq 0 ]; then
    echo "FAIL eland_tc DOT_LENGTH=$length: accepted while the partitions are built at $build_length"
    failures=$((failures + 1))
  elif [ "$length" != "$build_length" ] && ! grep -q "differs from the partitions'" "$log"; then
    echo "FAIL eland_tc DOT_LENGTH=$length: refused for another reason, see $log"
    failures=$((failures + 1))
  else
    echo "ok   eland_tc DOT_LENGTH=$length"
  fi
done

[ "$failures" -eq 0 ]
