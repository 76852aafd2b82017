# Procedures shared by the back-end stages

# Slack per corner, skew and area at the end of a stage
proc report_stage {name} {
    global reports
    set channel [open [file join $reports $name.txt] w]
    set line "$name:"
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
        puts $channel [format "%s setup_wns_ps %.1f\n%s setup_tns_ps %.1f" $corner $setup $corner $tns]
        puts $channel [format "%s hold_wns_ps %.1f\n%s hold_tns_ps %.1f" $corner $hold $corner $hold_tns]
        append line [format "  %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner $setup $tns $hold $hold_tns]
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    puts $channel [format "cell_area_um2 %.1f\ncells %d" $area $cells]
    close $channel
    puts [format "%s  cells %d, area %.1f um2" $line $cells $area]

    report_clock_skew > [file join $reports $name.skew.txt]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $reports $name.setup.txt]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $reports $name.hold.txt]
}

# Taps and fillers, which a netlist leaves out
proc physical_masters {} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend names [$master getName] }
        }
    }
    return $names
}

# Fillers of every flavour in the libraries, for the rows' free sites
proc fill_rows {} {
    set fillers {}
    foreach name [physical_masters] {
        if {[string match FILLER* $name]} { lappend fillers $name }
    }
    filler_placement $fillers
}

# GDS of a routed stage, streamed by KLayout from its DEF
proc write_stage_gds {stage} {
    global platform flavours results
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    set cell_layouts {}
    foreach {suffix flavour} $flavours {
        lappend lefs $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
        lappend cell_layouts $platform/gds/asap7sc7p5t_28_${suffix}_220121a.gds
    }
    lappend lefs {*}[memory_lefs]

    # The register-file macros ship no layout, so their cells stay empty and the decks take them as black boxes.
    set allow_empty {fake.*}
    exec klayout -zz -r flow/stream_gds.py -rd routed=$results/$stage.def -rd out=$results/$stage.gds \
        -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lefs] -rd gds=[join $cell_layouts] \
        -rd allow_empty=$allow_empty >@ stdout 2>@ stderr
}
