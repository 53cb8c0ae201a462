#!/usr/bin/env bash
# The target check must reject a top whose partition channels exceed 10 um.
set -u
cd "$(dirname "$0")/.."
database=${1:-build/eland_tc/place.odb}
folder=build/check_targets_rejects
mkdir -p "$folder"
openroad -python -exit -no_splash tests/break_channel.py "$database" "$folder/wide_channel.odb" >"$folder/break.log" 2>&1 \
  || { echo "FAIL could not write the broken database, see $folder/break.log"; exit 1; }
openroad -python -exit -no_splash scripts/check_targets.py top "$folder/wide_channel.odb" >"$folder/check.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "FAIL channel_width" "$folder/check.log"; then
  echo "ok   the check rejects a 13 um channel"
else
  echo "FAIL the check accepted a widened channel (status $status), see $folder/check.log"
  exit 1
fi
