# Hand-off views of the final layout: abstract, netlist, parasitics, constraints and macro map, or with VIEW_CORNER
# set, the timing model of that one corner

source flow/platform.tcl
source flow/backend_procs.tcl
set views [file join $results views]
file mkdir $views
set source_stage 7_eco
set corner_names {slow SS typical TT fast FF}

# Timing model of one corner
# With several corners loaded the fast model takes the slow clock-to-output, so each corner has a session of
# its own. The driving cells are left out of the constraints, because the model would count the clock port's
# driver into every arc and the top level gives its own drivers.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set name [dict get $corner_names $corner]
    read_kit_libs $corner
    read_db [checkpoint $source_stage]
    set ::clock_tree_built 1

    set source [open constraints/func.sdc r]
    set text [read $source]
    close $source
    set model_constraints [file join $views func_without_drivers.sdc]
    set target [open $model_constraints w]
    puts $target [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
    close $target
    read_sdc $model_constraints
    read_sdc constraints/crossings.sdc
    read_spef $results/$source_stage.spef

    write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
    exit
}

read_kit_libs slow
read_db [checkpoint $source_stage]
set ::clock_tree_built 1
read_mode_constraints func
read_spef $results/$source_stage.spef

# Abstract, netlist and constraints
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [physical_masters] $views/$design.v
write_sdc $views/$design.sdc

# Parasitics
# The kit has one set of extraction rules, so the corners' files are the same extraction.
foreach {corner name} $corner_names {
    file copy -force $results/$source_stage.spef $views/${design}_$name.spef
}

# Macro map
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set kind [expr {[$master getName] eq "fakeregfile_128x64" ? "queue" : "histogram"}]
    set bank [join [regexp -all -inline {\d+} [regsub -all {\D+} $name { }]] .]
    lassign [$inst getLocation] x y
    lappend rows [list $name [$master getName] "$kind $bank" \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]]
}
set map [open $views/${design}_macros.txt w]
puts $map [format "%-48s %-20s %-14s %10s %10s %s" instance shape bank x_um y_um orientation]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $map [format "%-48s %-20s %-14s %10s %10s %s" {*}$row]
}
close $map
puts "views: [llength $rows] macros mapped, views in $views"
