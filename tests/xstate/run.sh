#!/usr/bin/env bash
# Four-state simulation of eland_tc in Icarus: no control output may be X or Z
# after either reset. An argument names another RTL folder.
set -u
cd "$(dirname "$0")/../.."
sources=${1:-rtl}
folder=build/xstate
mkdir -p "$folder"

iverilog -g2012 -o "$folder/xstate.vvp" -s xstate_tb tests/xstate/xstate_tb.sv tests/models/ICGx1_ASAP7_75t_R.v \
  "$sources"/common/eland_pkg.sv "$sources"/common/eland_clock_gate.sv "$sources"/common/eland_sync.sv \
  "$sources"/sram/*.sv "$sources"/subcore/*.sv "$sources"/top/*.sv >"$folder/compile.log" 2>&1 \
  || { echo "XSTATE FAIL: compile, see $folder/compile.log"; exit 1; }
timeout 1200 vvp -n "$folder/xstate.vvp" >"$folder/run.log" 2>&1
tail -1 "$folder/run.log" | grep -q "finish called" || { echo "XSTATE FAIL: simulation did not finish, see $folder/run.log"; exit 1; }
grep -m 5 "XSTATE" "$folder/run.log"
grep -q "^XSTATE PASS" "$folder/run.log"
