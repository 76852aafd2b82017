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
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
repair_hold_at_pins 5 3 0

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

# Nets whose pins changed or moved lose their wires and are routed again, and so do the nets of every cell
# within reach of a changed one: an incremental detailed route stopped after 13 minutes on a pin without an access
# point (DRT-1231), a scan enable pin beside a new hold cell on a net that was not touched.
set reach_um 2.0
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $dbu)}]
set touched {}
proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set ::touched [$net getName] $net
    }
}
# Cells by row band, so that neighbours are found without a pass over the whole block for each change
set bands {}
set band_height [expr {5 * $reach}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bands [expr {[$box yMin] / $band_height}] $inst
}
set neighbours 0
foreach inst $changed {
    touch_nets $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set band [expr {$y0 / $band_height}]} {$band <= $y1 / $band_height} {incr band} {
        if {![dict exists $bands $band]} continue
        foreach other [dict get $bands $band] {
            set near [$other getBBox]
            if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
            touch_nets $other
            incr neighbours
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to reroute, those of [llength $changed] changed cells and $neighbours cells near them"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Should a pin still have no access point, every signal wire goes and all nets route again from the guides.
if {[catch {detailed_route -verbose 1 -output_drc $reports/7_eco_drc.rpt} message]} {
    puts "eco: incremental detailed route stopped: $message"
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
    detailed_route -verbose 1 -output_drc $reports/7_eco_drc.rpt
}
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/7_eco_antennas.txt]} {incr round} {
    repair_antennas
    detailed_route -verbose 1 -output_drc $reports/7_eco_drc.rpt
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
