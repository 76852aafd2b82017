# Functional mode, in ps and fF

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name telemetry_clk -period 2500 [get_ports telemetry_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks telemetry_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk telemetry_clk}]

# Test enables
# The tester holds both enables low in functional operation, so scan paths and the clock gates' test pins are
# not timed in this mode; the shift mode times the chains.
set_case_analysis 0 [get_ports {scan_enable test_mode}]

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

# Delta lanes
set delta_in [get_ports {delta_valid[*] delta_queue[*] delta_length[*]}]
set_input_delay {*}$core -max 560 $delta_in
set_input_delay {*}$core -min 0 $delta_in
set_output_delay {*}$core -max 625 [get_ports delta_ready]
set_output_delay {*}$core -min 0 [get_ports delta_ready]

# Events
set event_out [get_ports {event_valid event_queue[*] event_high event_depth[*]}]
set_output_delay {*}$core -max 625 $event_out
set_output_delay {*}$core -min 0 $event_out

# Configuration ring
set config_in [get_ports {config_in_valid config_in_data[*] config_node_id[*]}]
set config_out [get_ports {config_out_valid config_out_data[*]}]
set_input_delay {*}$core -max 500 $config_in
set_input_delay {*}$core -min 0 $config_in
set_output_delay {*}$core -max 500 $config_out
set_output_delay {*}$core -min 0 $config_out

# Snapshot stream
set snapshot_out [get_ports {snapshot_valid snapshot_first snapshot_last snapshot_data[*]}]
set_input_delay {*}$telemetry -max 1000 [get_ports snapshot_ready]
set_input_delay {*}$telemetry -min 0 [get_ports snapshot_ready]
set_output_delay {*}$telemetry -max 1000 $snapshot_out
set_output_delay {*}$telemetry -min 0 $snapshot_out

# Scan ports: chains 0 to 22 run on core_clk, chain 23 on telemetry_clk, each at half its period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 625 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$telemetry -max 1250 [get_ports {scan_in[23]}]
set_input_delay {*}$telemetry -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$telemetry -max 1250 [get_ports {scan_out[23]}]
set_output_delay {*}$telemetry -min 0 [get_ports {scan_out[23]}]
