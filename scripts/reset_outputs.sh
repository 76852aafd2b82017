#!/bin/sh
# Four-state RTL simulation: no control output unknown once reset has acted
#
# scripts/reset_outputs.sh [RTL_DIR] [WORK_DIR]
set -eu

rtl=${1:-rtl}
work=${2:-build/reset_outputs}
mkdir -p "$work"
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "reset_outputs: no RTL in $rtl" >&2
  exit 1
fi

# The kit cells of the RTL come from tests/models, the macros from models
iverilog -g2012 -o "$work/reset_outputs.vvp" -s reset_outputs_tb \
  tests/reset_outputs_tb.sv "$rtl"/*.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
  tests/models/ICGx1_ASAP7_75t_L.v tests/models/DFFASRHQNx1_ASAP7_75t_L.v 2> "$work/compile.log" || {
  cat "$work/compile.log" >&2
  exit 1
}
vvp -n "$work/reset_outputs.vvp" | tee "$work/reset_outputs.log"
grep -q '^RESET PASS$' "$work/reset_outputs.log"
