# Hand-off constraints of the scan shift mode, written as timed on the final netlist at the slow corner
#
# The port budgets of the shift SDC count from the mean clock arrival at the port registers, so the session reads
# the slow parasitics ahead of the constraints, as the functional mode's hand-off constraints do in
# flow/views.tcl.

source flow/platform.tcl
set views [file join $results views]
set netlist $views/$design.v
set parasitics $views/${design}_SS.spef
foreach path [list $netlist $parasitics] {
    if {![file readable $path]} { error "shift_sdc: cannot read $path; write the views first" }
}
read_kit_lefs
read_kit_libs slow
read_verilog $netlist
link_design $design
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_sdc constraints/crossings.sdc

# Both clocks at the shift period, and the scan enable and test mode held high
foreach clock {core_clk telemetry_clk} {
    set period [get_property [get_clocks $clock] period]
    if {abs($period - 10000.0) > 0.5} { error "shift_sdc: $clock has a period of $period ps, not 10000" }
}
foreach port {scan_enable test_mode} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    if {$value ne "1"} { error "shift_sdc: $port is $value, not held at 1" }
}
write_sdc $views/${design}_shift.sdc
puts "shift_sdc: wrote $views/${design}_shift.sdc"
