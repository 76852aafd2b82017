#!/usr/bin/env bash
# The checks of the hand-off views must refuse each bad input and each missing file
set -u
results=${RESULTS:-build/occupancy_monitor}
views=${VIEWS:-$results/views}
cases=$results/view_cases
missing=$cases/no_such_file
mkdir -p "$cases"
passed=0
failed=0

expect_failure() {
    local name=$1 says=$2
    shift 2
    if "$@" > "$cases/$name.log" 2>&1; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
    else
        expect_line "$name" "$says"
    fi
}

# A further line in the log of a run above
expect_line() {
    local name=$1 says=$2
    if grep -q -- "$says" "$cases/$name.log"; then
        echo "PASS $name: refused ($(grep -m1 -- "$says" "$cases/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL $name: refused without '$says'"
        failed=$((failed + 1))
    fi
}

# Abstract
expect_failure abstract_faults "obstruction on M3 in the keep-out" \
    tclsh scripts/check_abstract.tcl tests/cases/abstract_faults.lef
expect_line abstract_faults "obstructions on M5 cover"
expect_line abstract_faults "pin event_valid on M5, not on the east edge's M4 or M6"
expect_line abstract_faults "pin config_in_valid at .* is off the south edge"
expect_line abstract_faults "pin snapshot_data\[0\] on M4 lies in the keep-out"
expect_line abstract_faults "pin spare_out belongs to no edge"
expect_line abstract_faults "pin VDD has no shape on M8"
expect_failure abstract_truncated "cannot parse" tclsh scripts/check_abstract.tcl tests/cases/abstract_truncated.lef
expect_failure abstract_missing "cannot read" tclsh scripts/check_abstract.tcl "$missing.lef"

# Timing model against the layout, on a copy of the typical views whose model has one arc slower, one port bare and
# one clock pin no longer marked
faults=$cases/model_faults
mkdir -p "$faults"
for file in occupancy_monitor.v occupancy_monitor.lef occupancy_monitor_TT.spef occupancy_monitor_TT_early.lib; do
    ln -sfn "$(realpath "$views/$file")" "$faults/$file"
done
rm -f "$faults/occupancy_monitor_TT.lib"
tclsh tests/cases/model_faults.tcl "$views/occupancy_monitor_TT.lib" "$faults/occupancy_monitor_TT.lib"
expect_failure model_faults "delta_ready setup: model .* ps, layout .* ps, -[0-9.]* ps apart" \
    sh scripts/model_agreement.sh "$faults" "$cases/model_faults_agreement" typical
expect_line model_faults "config_in_data\[5\] setup: no arc in the model"
expect_line model_faults "the model lacks clock telemetry_clk"
expect_failure model_missing "cannot read" sh scripts/model_agreement.sh "$missing" "$cases/model_missing" typical

# Hold through the models, on a copy of the typical views that offers the late model as the early one, as the
# models gave it before the early view, and on one without an early model
late=$cases/model_late_as_early
bare=$cases/model_no_early
mkdir -p "$late" "$bare"
for file in occupancy_monitor.v occupancy_monitor.lef occupancy_monitor_TT.spef occupancy_monitor_TT.lib; do
    ln -sfn "$(realpath "$views/$file")" "$late/$file"
    ln -sfn "$(realpath "$views/$file")" "$bare/$file"
done
ln -sfn "$(realpath "$views/occupancy_monitor_TT.lib")" "$late/occupancy_monitor_TT_early.lib"
rm -f "$bare/occupancy_monitor_TT_early.lib"
expect_failure model_late_as_early "delta_ready hold: model .* ps, layout .* ps, +[0-9.]* ps apart" \
    sh scripts/model_agreement.sh "$late" "$cases/model_late_as_early_agreement" typical
expect_line model_late_as_early "FAIL: typical corner, .* worst hold delta_ready, model"
expect_failure model_no_early "cannot read .*occupancy_monitor_TT_early.lib" \
    sh scripts/model_agreement.sh "$bare" "$cases/model_no_early_agreement" typical

# Scan shift constraints, written from a copy of the shift SDC that holds the scan enable low
mkdir -p "$cases/shift_tree/constraints" "$cases/shift_tree/results/views"
tree=$(realpath "$cases/shift_tree")
ln -sfn "$(realpath flow)" "$tree/flow"
for file in reference.tcl crossings.sdc; do ln -sfn "$(realpath "constraints/$file")" "$tree/constraints/$file"; done
sed 's/^set_case_analysis 1 \[get_ports {scan_enable test_mode}\]/set_case_analysis 0 [get_ports scan_enable]\nset_case_analysis 1 [get_ports test_mode]/' \
    constraints/shift.sdc > "$tree/constraints/shift.sdc"
for file in occupancy_monitor.v occupancy_monitor_SS.spef; do
    ln -sfn "$(realpath "$views/$file")" "$tree/results/views/$file"
done
shift_sdc() {
    (cd "$tree" && RESULTS="$tree/results" ${OPENROAD:-openroad -no_init -no_splash -threads 2 -exit} flow/shift_sdc.tcl)
}
if grep -q "^set_case_analysis 0 \[get_ports scan_enable\]" "$tree/constraints/shift.sdc"; then
    expect_failure shift_sdc_enable_low "scan_enable is 0, not held at 1" shift_sdc
else
    echo "FAIL shift_sdc_enable_low: the faulty copy of the shift SDC was not made"
    failed=$((failed + 1))
fi

# Release record, on reports made up here: one from a run without the release bars, one without a figure, and a
# good one against a views folder that does not exist
reports=$cases/release_reports
mkdir -p "$reports"
python3 - "$reports" <<'PYTHON'
import json, pathlib, sys
sys.path.insert(0, "scripts")
import release_record
folder = pathlib.Path(sys.argv[1])
figures = {key: 1.0 for key, *_ in release_record.FIGURES}
good = {"version": "test", "top": "occupancy_monitor", "verdict": "PASS", "release": True, "not_run": [],
        "checks": {"slack": {"status": "pass"}}, "figures": figures, "inputs": {}}
(folder / "good.json").write_text(json.dumps(good))
(folder / "not_release.json").write_text(json.dumps(dict(good, release=False)))
del figures["power_mw"]
(folder / "no_figure.json").write_text(json.dumps(dict(good, figures=figures)))
PYTHON
record() {
    python3 scripts/release_record.py --report "$1" --views "$2" --commit test --run "a test" --out "$reports/record.rst"
}
expect_failure release_not_release "is not from a run with the release bars" record "$reports/not_release.json" "$views"
expect_failure release_no_figure "has no figure power_mw" record "$reports/no_figure.json" "$views"
expect_failure release_no_views "no view" record "$reports/good.json" "$missing"
expect_failure release_missing "cannot read" record "$missing.json" "$views"
if record "$reports/good.json" "$views" > "$cases/release_good.log" 2>&1; then
    echo "PASS release_good: recorded"
    passed=$((passed + 1))
else
    echo "FAIL release_good: $(tail -n 1 "$cases/release_good.log")"
    failed=$((failed + 1))
fi

echo "view check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
