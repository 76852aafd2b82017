# Timing ECO on the routed database: repair on extracted parasitics, then reroute only what changed

source flow/platform.tcl
source flow/backend_procs.tcl
read_kit_libs {slow fast}
read_db [checkpoint 6_final]
set ::clock_tree_built 1
read_mode_constraints func
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]

# Parasitics per corner
# The kit has one set of extraction rules, so both corners read the finish stage's extraction.
foreach corner [sta::scenes] {
    read_spef -corner $corner $results/6_final.spef
}
report_stage 7_eco_before

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Every wire routes again after a change (below), so the repair keeps 10 ps of setup and hold in hand for the
# difference between this extraction and the next.
set route_arguments [list -verbose 1]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
repair_hold_at_pins 10 3 0

# Only new and resized cells move; every other cell is locked through legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] cells added or resized"

# Routing after the repair
# An incremental detailed route stopped twice on the routed design with DRT-1231, a pin without an access point
# inside the router's window: first a scan enable pin beside a new hold cell on a net that was not touched, then,
# with the nets of every cell within 2 um of a change rerouted too, the data pins of two flops; the second attempt
# cost 45 minutes before it stopped. So every signal wire is removed and all nets route again from the guides,
# which took 55 minutes on this design and is the same route as the routing stage's. With no cell changed the
# routed wires stay as they are.
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[llength $changed] > 0} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: wires of $rerouted nets removed, routing all of them again"
    detailed_route {*}$route_arguments -output_drc $reports/7_eco_drc.rpt
} else {
    puts "eco: no cell changed, the routed wires stay"
}
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/7_eco_antennas.txt]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments -output_drc $reports/7_eco_drc.rpt
}
puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"

# Fill and supplies
fill_rows
check_placement
global_connect

# Outputs, ahead of extraction
write_db [checkpoint 7_eco]
write_def $results/7_eco.def
write_verilog -remove_cells [physical_masters] $results/7_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $results/7_eco.spef
}
report_stage 7_eco

write_stage_gds 7_eco
