# Repair, detailed placement and the placed timing at the slow corner

source flow/platform.tcl
read_kit_libs
read_db [checkpoint 3_2_stitch]
read_mode_constraints func
set_kit_rc
set_kit_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Synthesis leaves one tie cell of each kind for the whole block; each load gets its own beside it
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Nets of more than 200 loads, the core reset among them, get a buffer tree of at most 24 loads a net from their
# loads' places, so that repair_design does not string their loads on chains of repair buffers
# (flow/fanout_tree.tcl). The limit leaves out the queue banks' select nets of 140 to 200 loads: their loads are
# the same mux cells, so their trees' leaves came to the same places, up to 88 buffers and 1,934 load pins in
# 100 um2, and the ECO rounds' reroutes in that region took detours of two to three times their length.
source flow/fanout_tree.tcl
build_fanout_trees 200 24 BUFx4f_ASAP7_75t_L

# Ports get their own buffers, then slew, capacitance and fanout are repaired
buffer_ports -inputs -outputs
estimate_parasitics -placement
# Repair skips nets held constant, so the test enables are freed for it and held again afterwards
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# Setup repair at the slow corner, so that placed timing is judged on sized logic; hold waits for the tree
repair_timing -setup -setup_margin 0 -max_passes 5 -sequence "unbuffer,sizeup,swap,buffer"

# The legalizer treats a density limit as a hard blockage, so the channel limits, which have served global
# placement, become soft
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} { $blockage setSoft }
}
detailed_placement
check_placement -verbose

# Every supply pin must reach the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/3_3_place_grid_$net.rpt
}

# Reports
estimate_parasitics -placement
set timing $reports/3_3_place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_place_electrical.txt

# Area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set channel [open $reports/3_3_place_area.txt w]
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / [$core area]}]]
close $channel

# Threshold flavours
set counts {L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TAPCELL} $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} { dict incr counts $flavour }
}
set channel [open $reports/3_3_place_vt.txt w]
set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
puts $channel "lvt_cells [dict get $counts L]"
puts $channel "slvt_cells [dict get $counts SL]"
puts $channel [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts SL] / $cells}]]
close $channel

write_db [checkpoint 3_3_place]
