# Synthesis of occupancy_monitor at the slow corner

yosys -import

set top occupancy_monitor
set results $::env(RESULTS)
set rtl [lsort [glob $::env(RTL_DIR)/*.sv]]
set libraries $::env(LIB_DIR)
file mkdir $results

source flow/memories.tcl
memory_check_rtl $rtl

# Cells the RTL instantiates, and the macros as black boxes
foreach shape [memory_shapes] {
    read_liberty -lib [memory_lib $shape]
}
foreach library [glob $libraries/asap7sc7p5t_*_SS_nldm_*.lib] {
    read_liberty -lib $library
}

set overrides {}
if {$::env(BANKS) ne ""} { lappend overrides -G BANKS=$::env(BANKS) }
read_slang --top $top {*}$overrides {*}$rtl
hierarchy -check -top $top

# Generic synthesis, flat
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full

# Carry chains as a parallel-prefix tree: the ripple form put a 20-cell MAJ chain into the update loop
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast -purge

# Registers keep the names of the wires they drive
splitnets
yosys rename -wire t:*DFF*
opt_clean

# Flops: DFFHQN only, so that every register has a scan twin
set sequential $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $sequential -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG*
opt -purge

# Logic
set logic $::env(LOGIC_LIB)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC*_ASAP7*}
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -D $::env(CLOCK_PERIOD_PS) -constr $constraints -liberty $logic]
foreach pattern $dont_use { lappend abc_args -dont_use $pattern }
abc {*}$abc_args

# Constants, assigns and clean-up
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -noinit -mapped

# Report
set stat_args {}
foreach library [concat $logic [list $sequential]] { lappend stat_args -liberty $library }
foreach shape [memory_shapes] { lappend stat_args -liberty [memory_lib $shape] }
tee -q -o $results/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
memory_check_netlist $results/1_synth.v
