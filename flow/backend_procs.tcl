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

# Database nets of the data inputs, ahead of and behind their port buffers
proc port_input_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

proc set_nets_dont_touch {nets value} {
    foreach net $nets { $net setDoNotTouch $value }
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

# Hold fixing at the endpoint
# repair_timing leaves hold misses where the driver also feeds a path with little setup slack, as a flop's QN does
# when it drives the next scan input and its functional loads. A delay cell placed at the endpoint delays only that
# pin, so each endpoint still short of the margin gets one, as long as the endpoint itself has the setup slack.
# Each round is legalized and its wires estimated again on placement or on incremental global routes; on a routed
# design (estimate none) the new cells are legalized later.
# Slacks and the -slack_max bound are in the Liberty time unit, ps for the kit, as OpenSTA's commands take and give
# them; the margin is compared with them directly.
proc repair_hold_at_pins {margin_ps rounds {estimate placement} {lib_pins {}}} {
    if {$estimate ni {placement global_routing none}} { error "repair_hold_at_pins: no estimate $estimate" }
    set block [ord::get_db_block]
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    unset_dont_use [get_lib_cells $delay_cells]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set pins {}
        foreach corner [sta::scenes] {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max $margin_ps] {
                set pin [get_property $path endpoint]
                if {[get_property $pin direction] ne "input"} continue
                if {[llength $lib_pins] && [get_property $pin lib_pin_name] ni $lib_pins} continue
                set short [expr {$margin_ps - [get_property $path slack]}]
                set name [get_full_name $pin]
                if {![dict exists $pins $name] || [dict get $pins $name] < $short} { dict set pins $name $short }
            }
        }
        if {![dict size $pins]} break
        set count 0
        dict for {name short} $pins {
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup < 1e30 && $setup < 2.0 * $short} continue
            set cell [lindex $delay_cells [expr {min(3, int($short / 12.0))}]]
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            set dbu [$block getDbUnitsPerMicron]
            while {[$block findInst hold_pin_$::hold_pin_index] ne "NULL"} { incr ::hold_pin_index }
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name hold_pin_$::hold_pin_index -net_name hold_pin_net_$::hold_pin_index
            incr ::hold_pin_index
            incr count
        }
        puts "repair_hold_at_pins: round $round, [dict size $pins] pins short of ${margin_ps} ps, $count delay cells"
        incr added $count
        if {!$count} break
        if {$estimate eq "placement"} {
            detailed_placement
            estimate_parasitics -placement
        } elseif {$estimate eq "global_routing"} {
            global_route -start_incremental
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
        }
    }
    set_dont_use [get_lib_cells $delay_cells]
    return $added
}
set ::hold_pin_index 0

# Hold repair with a margin for each endpoint class
# repair_timing takes one margin for every endpoint. Classes that need more than the base margin get it as extra
# hold uncertainty on their capture clock pins for the length of the repair: the macros' clock pins, and those of
# the registers that capture an input port, the scan input included. A register's functional D and scan input
# share one clock pin, so the repair gives both the base margin, which is the scan shift hops' own, and functional
# D pins still short of theirs then take a delay cell each. The kit's delay cells are freed for the repair, since
# the resizer then takes HB4xp67, which has the most delay for its area.
proc hold_class_pins {} {
    set block [ord::get_db_block]
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} { lappend macro_pins $pin }
        }
    }
    set port_pins {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint_clock_pin]
        if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
    }
    return [list macro $macro_pins input [dict values $port_pins]]
}

proc repair_hold_by_class {base_margin class_margins setup_margin max_buffer_percent {estimate placement}} {
    # The repair keeps off the input ports' nets, whose endpoints take delay cells at their pins instead
    set input_nets [port_input_nets]
    set uncertainty 10.0
    set raised {}
    dict for {class pins} [hold_class_pins] {
        if {![dict exists $class_margins $class] || ![llength $pins]} continue
        set extra [expr {[dict get $class_margins $class] - $base_margin}]
        if {$extra <= 0} continue
        set probe [get_cells -of_objects [lindex $pins 0]]
        set before [get_property [lindex [find_timing_paths -path_delay min -to $probe] 0] slack]
        set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
        set after [get_property [lindex [find_timing_paths -path_delay min -to $probe] 0] slack]
        if {abs($before - $after - $extra) > 0.5} {
            error "repair_hold_by_class: the $class pins' uncertainty moved hold by [expr {$before - $after}] ps, not $extra"
        }
        lappend raised {*}$pins
        puts [format "hold: %d %s clock pins repaired to a %.0f ps margin" [llength $pins] $class \
            [dict get $class_margins $class]]
    }
    set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    unset_dont_use $delay_cells
    set_nets_dont_touch $input_nets 1
    set status [catch {repair_timing -hold -hold_margin $base_margin -setup_margin $setup_margin \
                           -max_buffer_percent $max_buffer_percent} message]
    set_nets_dont_touch $input_nets 0
    set_dont_use $delay_cells
    if {$status} { puts "hold: repair stopped: $message" }

    # What the buffers at the drivers leave (RSZ-0064: most are scan inputs, whose drivers also start
    # setup-critical paths) gets a delay cell at the endpoint pin, and so do the functional D pins short of their
    # own margin, which the shared clock pin keeps from the repair above
    set delay_cell_count [repair_hold_at_pins $base_margin 3 $estimate]
    if {[dict exists $class_margins functional] && [dict get $class_margins functional] > $base_margin} {
        incr delay_cell_count [repair_hold_at_pins [dict get $class_margins functional] 3 $estimate D]
    }
    if {[llength $raised]} { unset_clock_uncertainty -hold $raised }
    return $delay_cell_count
}
