# Scan shift mode, in ps and fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name telemetry_clk -period 10000 [get_ports telemetry_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks telemetry_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk telemetry_clk}]

# Every scan flop takes its scan input and every clock gate stays open while shifting
set_case_analysis 1 [get_ports {scan_enable test_mode}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk telemetry_clk}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Clock path transition
# The kit's 60 ps limit on clock pins, held at every corner so that the tree is built and checked against it
set_max_transition -clock_path 60 [get_clocks {core_clk telemetry_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reference.tcl]
set core [port_reference core_clk]
set telemetry [port_reference telemetry_clk]

# Ports of the telemetry domain, scan chain 23 with them
set telemetry_in [get_ports {snapshot_ready scan_in[23]}]
set telemetry_out [get_ports {snapshot_valid snapshot_first snapshot_last snapshot_data[*] scan_out[23]}]
set_input_delay {*}$telemetry -max 2500 $telemetry_in
set_input_delay {*}$telemetry -min 0 $telemetry_in
set_output_delay {*}$telemetry -max 2500 $telemetry_out
set_output_delay {*}$telemetry -min 0 $telemetry_out

# Every other port counts from core_clk
set core_in {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk telemetry_clk core_rst_n telemetry_rst_n snapshot_ready scan_in[23]}} {
        lappend core_in $port
    }
}
set core_out {}
foreach port [all_outputs] {
    if {![string match snapshot_* [get_full_name $port]] && [get_full_name $port] ne "scan_out\[23\]"} {
        lappend core_out $port
    }
}
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out
