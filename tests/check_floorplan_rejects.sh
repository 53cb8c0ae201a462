#!/usr/bin/env bash
# The floorplan check must reject a placed partition with a rotated SRAM or a pin on the wrong side,
# and a top floorplan with a scan pin off the east edge or two pins on one track.
set -u
level=${1:-partition}
case $level in
    partition) database=${BUILD_DIR:-build/eland_subcore}/place.odb ;;
    top) database=${TOP_BUILD:-build/eland_tc}/floorplan.odb ;;
    *) echo "usage: $0 [partition|top]"; exit 2 ;;
esac
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

expect_failure() {
    local fault=$1 pattern=$2
    if ! openroad -python -exit -threads 1 tests/break_floorplan.py "$database" "$scratch/$fault.odb" "$fault" \
            > "$scratch/$fault.build.log" 2>&1; then
        echo "FAIL $fault: could not build the bad database"
        tail -5 "$scratch/$fault.build.log"
        status=1
        return
    fi
    if openroad -python -exit -threads 1 scripts/check_floorplan.py "$scratch/$fault.odb" > "$scratch/$fault.log" 2>&1; then
        echo "FAIL $fault: check_floorplan passed a bad database"
        status=1
    elif ! grep -q "$pattern" "$scratch/$fault.log"; then
        echo "FAIL $fault: check_floorplan failed without reporting '$pattern'"
        grep "^FAIL\|Error" "$scratch/$fault.log" | head -5
        status=1
    else
        echo "PASS $fault: $(grep -m1 "$pattern" "$scratch/$fault.log")"
    fi
}

if [ "$level" = partition ]; then
    expect_failure rotated_macro "is R180 with pins east, expected R0 with pins west"
    expect_failure pin_side "pin issue_op\[0\] is on the south side, expected north"
else
    expect_failure scan_pin_south "pin scan_in\[0\] is on the south side, expected east"
    expect_failure pin_overlap "pins scan_\(in\|out\)\[0\] and scan_\(in\|out\)\[0\] overlap on M4"
fi
exit $status
