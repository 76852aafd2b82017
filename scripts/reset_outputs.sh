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

# Icarus puts the local variables of a function called in an always_comb block on that block's sensitivity list,
# so two blocks that call one function wake each other forever at time 0. A copy of the RTL with always @* in
# their place is simulated instead, which holds every block at X until its inputs first change.
mkdir -p "$work/rtl"
rm -f "$work"/rtl/*.sv
for file in "$rtl"/*.sv; do
  sed 's/\balways_comb\b/always @*/' "$file" > "$work/rtl/$(basename "$file")"
done

# The kit cells of the RTL come from tests/models, the macros from models
iverilog -g2012 -o "$work/reset_outputs.vvp" -s reset_outputs_tb \
  tests/reset_outputs_tb.sv "$work"/rtl/*.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
  tests/models/ICG_ASAP7_75t_L.v tests/models/DFFASRHQNx1_ASAP7_75t_L.v 2> "$work/compile.log" || {
  cat "$work/compile.log" >&2
  exit 1
}
vvp -n "$work/reset_outputs.vvp" | tee "$work/reset_outputs.log"
grep -q '^RESET PASS$' "$work/reset_outputs.log"
