#!/usr/bin/env bash
# The timing excerpts must reject a missing hold report, a report line they
# cannot read and a flat timing session that was not timed.
set -u
cd "$(dirname "$0")/.."
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
failures=0

# one path a report, at every mode and corner
write_report() {
  local file=$1 type=$2 check=$3 slack=$4
  cat > "$file" <<EOF
Startpoint: a\$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: b\$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: $type

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                    0.0200    0.0000    0.0000 ^ a\$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
     1    1.0000    0.0300    0.0500    0.0500 v a\$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
                    0.0300    0.0010    0.0510 v b\$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                                        0.0510   data arrival time

                              0.0000    0.0000   clock clk (rise edge)
                              0.0100    0.0100   library $check time
                                        0.0100   data required time
-------------------------------------------------------------------------------------
                                        $slack   slack (MET)
EOF
}

good=$folder/good
for mode in func shift; do
  for corner in SS FF; do
    mkdir -p "$good/timing/$mode/$corner"
    write_report "$good/timing/$mode/$corner/setup.rpt" max setup 0.9290
    write_report "$good/timing/$mode/$corner/hold.rpt" min hold 0.0410
    printf 'slack\tmax\tsetup\t0\t0.929\tb$_DFF_P_/D\ta$_DFF_P_/QN\nslack\tmin\thold\t0\t0.041\tb$_DFF_P_/D\ta$_DFF_P_/QN\n' \
      > "$good/timing/$mode/$corner/sta.tsv"
  done
done

# Run one case. It passes when the run ends as expected and says why.
expect() {
  local name=$1 status_wanted=$2 reason=$3
  shift 3
  python3 scripts/timing_excerpts.py "$@" --level test --run 0 --commit 0000000 --out "$folder/$name.txt" \
    > "$folder/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 -E "$reason" "$folder/$name.log")
  local ended=fail
  [ $status -eq 0 ] && ended=pass
  if [ "$ended" = "$status_wanted" ] && [ -n "$line" ]; then
    echo "ok   $name: $line"
  else
    echo "FAIL $name (exit $status): $(tail -1 "$folder/$name.log")"
    failures=$((failures + 1))
  fi
}

expect good_reports pass "timing_excerpts: .*, [0-9]+ lines" signoff "$good"

missing=$folder/missing
cp -r "$good" "$missing"
rm "$missing/timing/shift/FF/hold.rpt"
expect missing_report fail "FAIL missing .*shift/FF/hold.rpt" signoff "$missing"

garbled=$folder/garbled
cp -r "$good" "$garbled"
sed -i 's/^     1    1.0000    0.0300/     1    1.0000    0,0300/' "$garbled/timing/func/SS/setup.rpt"
expect garbled_line fail "FAIL cannot parse .*func/SS/setup.rpt:12" signoff "$garbled"

flat=$folder/flat
for mode in func shift; do
  for corner in slow fast; do
    mkdir -p "$flat/$mode.$corner"
    cp "$good/timing/$mode/SS/setup.rpt" "$good/timing/$mode/SS/hold.rpt" "$flat/$mode.$corner/"
    echo "flat $mode $corner FAIL: not timed, missing build/eland_tc/eland_tc.v" > "$flat/$mode.$corner.log"
  done
done
expect untimed_flat fail "FAIL cannot parse .*func.slow.log" flat "$flat"

if [ $failures -gt 0 ]; then
  echo "EXCERPT REJECTS FAIL: $failures cases not as expected"
  exit 1
fi
echo "EXCERPT REJECTS PASS: 3 bad inputs rejected, the good one read"
