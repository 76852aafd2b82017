# Routing of an ECO round: only the nets without wires route, then antennas, fill, outputs and extraction; the
# last round also writes the GDS and the layout picture
#   ECO_STAGE   the round's stage (reads ECO_STAGE_repaired.odb and ECO_STAGE.guide)
#   ECO_FINAL   1 for the last round

source flow/platform.tcl
source flow/backend_procs.tcl
foreach name {ECO_STAGE ECO_FINAL} {
    if {![info exists ::env($name)]} { error "eco_route: $name is not set" }
}
set stage $::env(ECO_STAGE)

# GDS and the layout picture of the last round
proc write_final_views {stage} {
    global results keepout_size keepout_routing_layers
    write_stage_gds $stage
    file mkdir runs
    exec env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py -rd layout=$results/$stage.gds \
        -rd lefs=[join [memory_lefs]] -rd keepout=$keepout_size -rd keepout_layers=[join $keepout_routing_layers] \
        -rd out=runs/layout.png -rd width=900 >@ stdout 2>@ stderr
}

# A round whose layout met its trigger changed nothing, and its outputs are those of the stage it read
set marker $results/${stage}.unchanged
if {[file exists $marker]} {
    set channel [open $marker r]
    set from [lindex [split [string trim [read $channel]]] 0]
    close $channel
    puts "eco_route: $stage is $from unchanged, no routing"
    # The copies take the time they are made, not the stage's, so that make keeps the stages after them
    foreach suffix {.odb .def .v .spef} {
        file copy -force $results/$from$suffix $results/$stage$suffix
        file mtime $results/$stage$suffix [clock seconds]
    }
    foreach suffix {.txt .setup.txt .hold.txt .skew.txt} {
        file copy -force $reports/$from$suffix $reports/$stage$suffix
    }
    if {$::env(ECO_FINAL)} { write_final_views $stage }
    exit
}

read_kit_libs {slow fast}
read_db [checkpoint ${stage}_repaired]
set ::clock_tree_built 1
set_kit_rc

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -verbose 1]

# Pins that an earlier attempt found without an access point (DRT-1231): the wires of every net on their cells,
# and on the cells within 2 um of them, route again too
set pin_list $results/${stage}_pins.txt
if {[file exists $pin_list]} {
    set channel [open $pin_list r]
    set destroyed 0
    foreach pin_name [split [string trim [read $channel]] \n] {
        # The router prints the name as the database holds it, brackets escaped
        set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "eco_route: no cell $inst_name for pin $pin_name" }
        # The wires of the cells beside it can block the pin as well, so their nets go too
        set box [$inst getBBox]
        set reach [expr {2 * [$block getDbUnitsPerMicron]}]
        set cells [list $inst]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
            if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
            lappend cells $other
        }
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr destroyed
                }
            }
        }
    }
    close $channel
    puts "eco_route: wires of $destroyed nets removed around pins without access"
}

read_guides $results/$stage.guide
detailed_route {*}$route_arguments -output_drc $reports/${stage}_drc.rpt
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/${stage}_antennas.txt]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments -output_drc $reports/${stage}_drc.rpt
}
puts "eco_route: [drt::detailed_route_num_drvs] violations after detailed routing"

# Fill and supplies
fill_rows
check_placement
global_connect

# Outputs, ahead of extraction
write_db [checkpoint $stage]
write_def $results/$stage.def
write_verilog -remove_cells [physical_masters] $results/$stage.v

set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
# The constraints follow the parasitics, so that the port budgets' reference register is chosen on them
foreach corner [sta::scenes] {
    read_spef -corner $corner $results/$stage.spef
}
read_mode_constraints func
report_stage $stage

if {$::env(ECO_FINAL)} { write_final_views $stage }
