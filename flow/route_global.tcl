# Global route on M2 to M7, repair on its parasitics, antennas and the congestion map

source flow/platform.tcl
source flow/backend_procs.tcl
read_kit_libs {slow fast}
read_db [checkpoint 4_cts]
set ::clock_tree_built 1
read_mode_constraints func
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Layer adjustments
# M2 and M3 carry the cell pins and the channel wiring beside the macro pins, and detailed routing there is the
# slow part, so they keep the most spare room. If the spine or a channel mouth overflows, each next try lowers
# every layer's adjustment, M2 and M3 the most.
set adjustment_tries {
    {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.20 M7 0.20}
    {M2 0.40 M3 0.30 M4 0.25 M5 0.20 M6 0.15 M7 0.15}
    {M2 0.30 M3 0.20 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
}
set congestion_report $reports/5_1_grt_congestion.rpt
set routed 0
foreach adjustments $adjustment_tries {
    dict for {layer value} $adjustments { set_global_routing_layer_adjustment $layer $value }
    if {![catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
        set routed 1
        break
    }
    puts "route_global: overflow with $adjustments: $message"
}
if {!$routed} {
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose
    write_db [checkpoint 5_1_grt_congested]
    error "route_global: congestion remains with the lowest adjustments, see $congestion_report"
}
set adjustment_file [open $reports/5_1_grt_adjustments.txt w]
puts $adjustment_file $adjustments
close $adjustment_file

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on global-route parasitics, with the tree stage's margins
repair_design -slew_margin 5 -cap_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
set setup_wns [tcl::mathfunc::min 0.0 {*}[lmap corner [sta::scenes] { sta::worst_slack_scene [sta::find_scene $corner] max }]]
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing.rpt
}

# Hold on global-route parasitics
# The tree stage's hold rests on placement estimates. On global routes the clock wires read longer, and the fast
# corner went from +10.0 to -18.9 ps by the end of this stage, and to -24.5 ps after extraction, so every routed
# layout needed several ECO rounds. Hold is repaired here with each endpoint class's margin for what detailed
# routing takes (flow/settings.tcl, runs/hold_margins.rst), keeping 5 ps of setup, and away from the input ports'
# nets as on the tree; the endpoint delay cells take what that leaves.
# The repair reads a snapshot of the global-route estimate, with the nets it changes on placement estimates, as
# the ECO rounds do with their extraction: repairing on live global routes reroutes each changed net at every
# move, and ran single-threaded for over 15 minutes without finishing its first pass.
# The incremental global route starts ahead of the repair, so that it follows every net that the repair makes.
estimate_parasitics -global_routing -spef_file $results/5_1_grt_estimate.spef
report_stage 5_1_grt_before_hold
set estimates [lsort [glob -nocomplain $results/5_1_grt_estimate*.spef]]
puts "route_global: global-route estimate in [join $estimates {, }]"
global_route -start_incremental
estimate_parasitics -placement
foreach corner [sta::scenes] {
    set estimate [lsearch -inline -glob $estimates *$corner*]
    if {$estimate eq ""} {
        if {[llength $estimates] != 1} { error "route_global: no global-route estimate for corner $corner" }
        set estimate [lindex $estimates 0]
    }
    read_spef -corner $corner $estimate
}
report_stage 5_1_grt_hold_snapshot
set class_margins [array get grt_hold_margins]
puts "route_global: [repair_hold_by_class $grt_hold_margins(base) $class_margins 5 5 none] delay cells at hold endpoints"
report_stage 5_1_grt_hold_repaired
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_hold.rpt
file delete {*}$estimates

# Setup again on the live estimate, since the snapshot read setup about 12 ps better than the live global routes
# while it read hold within 0.3 ps
estimate_parasitics -global_routing
set setup_wns [tcl::mathfunc::min 0.0 {*}[lmap corner [sta::scenes] { sta::worst_slack_scene [sta::find_scene $corner] max }]]
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing_2.rpt
}

# Antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing there; the repair stays for a kit
# whose rules it does find.
if {[check_antennas -report_file $reports/5_1_grt_antennas.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_antennas -report_file $reports/5_1_grt_antennas_after.txt
}
check_placement

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $results/5_1_grt.guide
global_connect
write_db [checkpoint 5_1_grt]

# Congestion map: track use per 5 um tile and layer from the guides, as a table and a picture
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer_pitches {}
set routing 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name eq [lindex $signal_layers 0]} { set routing 1 }
    if {$routing} {
        set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
        lappend layer_pitches [format "%s:%s:%.4f" $name $direction [expr {[$layer getPitch] / double($dbu)}]]
    }
    if {$name eq [lindex $signal_layers 1]} { set routing 0 }
}
set die [$block getDieArea]
exec python3 flow/congestion_map.py $results/5_1_grt.guide $dbu [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [join $layer_pitches] $reports/5_1_grt_congestion_map >@ stdout 2>@ stderr
