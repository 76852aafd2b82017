#!/bin/sh
# Resets at phases across the other domain's cycle, under the wrapper that checks the crossings inside the design
#
# scripts/reset_crossing.sh [WORK_DIR]
set -eu

work=${1:-build/reset_crossing}
jobs=${RESET_CROSSING_JOBS:-2}
mkdir -p "$work"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $rtl model/occupancy_model.sv tb/occupancy_monitor_tb.sv tests/reset_crossing_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "reset_crossing: missing $file" >&2
    exit 1
  fi
done

rm -f "$work/obj/reset_crossing"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module reset_crossing_tb \
  --timescale 1ns/1ps -Mdir "$work/obj" -o reset_crossing \
  models/*.sv $rtl model/occupancy_model.sv tb/occupancy_monitor_tb.sv tests/reset_crossing_tb.sv \
  > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log" >&2
  exit 1
}

# Every run must end in both verdicts and report no error. A crash or a time-out leaves a verdict out.
failed=0
for run in telemetry_reset core_reset both_resets; do
  extra=
  if [ "$run" = both_resets ]; then
    extra=+verilator+rand+reset+2
  fi
  log="$work/$run.log"
  status=0
  timeout 120 "$work/obj/reset_crossing" "+test=$run" $extra > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && grep -q '^RESET CROSSING PASS$' "$log" &&
    ! grep -q '^ERROR' "$log"; then
    echo "$run: PASS"
  else
    echo "$run: FAIL (exit $status)"
    grep -m 5 '^ERROR' "$log" || tail -n 5 "$log"
    failed=1
  fi
done
exit "$failed"
