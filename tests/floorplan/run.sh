#!/usr/bin/env bash
# The floorplan check must refuse a macro in the keep-out and a missing report
set -u
results=${RESULTS:-build/occupancy_monitor}
cases=$results/cases
mkdir -p "$cases"
passed=0
failed=0

expect_failure() {
    local name=$1 says=$2
    shift 2
    if "$@" > "$cases/$name.log" 2>&1; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
    elif grep -q "$says" "$cases/$name.log"; then
        echo "PASS $name: refused ($(grep -m1 "$says" "$cases/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL $name: refused without '$says'"
        failed=$((failed + 1))
    fi
}

PLACED_DB=$results/3_3_place.odb BAD_DB=$cases/macro_in_keepout.odb \
    openroad -no_init -no_splash -exit tests/cases/macro_in_keepout.tcl > "$cases/macro_move.log" 2>&1
expect_failure macro_in_keepout "FAIL keep-out cells" \
    env PLACED_DB=$cases/macro_in_keepout.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure missing_report "FAIL input" \
    env FLOORPLAN_REPORT=$cases/no_such_report.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

echo "floorplan check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
