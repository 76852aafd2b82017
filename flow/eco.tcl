# Timing ECO on the routed database: repair on extracted parasitics and legalize; flow/eco_route.tcl routes what changed

source flow/platform.tcl
source flow/backend_procs.tcl
read_kit_libs {slow fast}
read_db [checkpoint 6_final]
set ::clock_tree_built 1
read_mode_constraints func
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
file delete $results/7_eco_pins.txt

# Parasitics per corner
# The kit has one set of extraction rules, so both corners read the finish stage's extraction.
foreach corner [sta::scenes] {
    read_spef -corner $corner $results/6_final.spef
}
report_stage 7_eco_before

# Cells as routed: master, place and nets
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair
# The repair keeps 10 ps of setup and hold in hand for the difference between this extraction and the next. Hold
# repair keeps off the input ports' nets and keeps 10 ps of setup on what it delays, so that no hold buffer lands
# ahead of a setup-critical cone.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100
set input_nets [port_input_nets]
set_nets_dont_touch $input_nets 1
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
set_nets_dont_touch $input_nets 0
repair_hold_at_pins 10 3 0

# Only new and resized cells move; every other cell is locked through legalization
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed or moved: those of new, resized or moved cells, and those that lost a removed cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr changed
    foreach net_name [lindex $entry 2] {
        if {[$block findNet $net_name] ne "NULL"} { dict set touched $net_name 1 }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed cells added, resized, moved or removed; wires of $destroyed of [dict size $touched] touched nets removed"

# Guides for the touched nets; the routing session reads them with the rest
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
write_guides $results/7_eco.guide
write_db [checkpoint 7_eco_repaired]
