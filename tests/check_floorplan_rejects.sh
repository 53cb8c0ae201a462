#!/usr/bin/env bash
# The floorplan check must reject a placed partition with a rotated SRAM or a pin on the wrong side.
set -u
build=${BUILD_DIR:-build/eland_subcore}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

expect_failure() {
    local fault=$1 pattern=$2
    if ! openroad -python -exit -threads 1 tests/break_floorplan.py "$build/place.odb" "$scratch/$fault.odb" "$fault" \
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

expect_failure rotated_macro "is R180 with pins east, expected R0 with pins west"
expect_failure pin_side "pin issue_op\[0\] is on the south side, expected north"
exit $status
