#!/bin/sh
# Scan shift simulation of a netlist: cells from the kit's Liberty, the clock gate from tests/models
#
# scripts/scan_shift.sh NETLIST.v [WORK_DIR]
set -eu

if [ $# -lt 1 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST.v [WORK_DIR]" >&2
  exit 2
fi
netlist=$1
work=${2:-build/scan_shift}
library=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -r "$netlist" ]; then
  echo "scan_shift: cannot read $netlist" >&2
  exit 1
fi
mkdir -p "$work"
rm -f "$work/chains.txt"

# Cell models; Yosys leaves out the clock gate, whose function is a state table, so it comes from tests/models
script=$work/cells.ys
: > "$script"
for flavour in LVT SLVT RVT; do
  for library_file in "$library"/asap7sc7p5t_*_"$flavour"_TT_nldm_*.lib*; do
    case $library_file in *FAKE*) continue ;; esac
    name=$(basename "$library_file" .gz)
    case $library_file in
      *.gz) zcat "$library_file" > "$work/$name" ;;
      *) cp "$library_file" "$work/$name" ;;
    esac
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $work/$name" >> "$script"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
yosys -q -l "$work/cells.log" -s "$script"

# Chains traced in the netlist, so that the simulation compares against their own lengths and polarities
tclsh scripts/scan_chains.tcl "$netlist" "$work/chains.txt" "$work/cells.v" tests/models/ICG_ASAP7_75t_L.v \
  models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv tests/models/ICG_ASAP7_75t_L.v models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv "$work/cells.v" "$netlist"
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" | tee "$work/scan_shift.log"
grep -q '^SCAN PASS$' "$work/scan_shift.log"
