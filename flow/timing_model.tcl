# Reading of a block's written timing model and netlist header

# Ports and the related pins of their arcs in a Liberty model, and its clock pins
proc model_arcs {path} {
    set channel [open $path r]
    set arcs {}
    set clocks {}
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} { dict lappend arcs $pin $related }
        if {[regexp {^\s*clock\s*:\s*true} $line]} { lappend clocks $pin }
    }
    close $channel
    return [list $arcs $clocks]
}

# Clocks of the list that a model lacks, either as a clock pin or as the related pin of any arc
proc model_missing_clocks {arcs clocks expected} {
    set missing {}
    foreach clock $expected {
        set related 0
        dict for {pin pins} $arcs { if {$clock in $pins} { incr related } }
        if {$clock ni $clocks || !$related} { lappend missing $clock }
    }
    return $missing
}

# Port declarations {direction range name} at the head of a netlist's first module
proc netlist_ports {path} {
    set channel [open $path r]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

# Early less late arrival and slew at each output of the loaded design, in ps: {port {clock edge rise|fall} shift}
# for each clock edge that launches to the port, and {port {slew rise|fall} shift}. The paths at the port are
# walked as write_timing_model walks them, so the shifts apply to its clock-to-output arcs.
proc output_early_shifts {clocks} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set shifts {}
    foreach port [all_outputs] {
        set port_name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set arrivals {}
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    lassign [lrange [$path tag] 3 4] clock mark
                    if {$clock ni $clocks || $mark ni {^ v}} continue
                    set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $rf $side]
                    set time [sta::time_sta_ui [$path arrival]]
                    if {[dict exists $arrivals $key]} {
                        set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
                    }
                    dict set arrivals $key $time
                }
                $paths finish
            }
        }
        dict for {key early} $arrivals {
            lassign $key clock edge rf side
            if {$side ne "min"} continue
            set late_key [list $clock $edge $rf max]
            if {![dict exists $arrivals $late_key]} continue
            dict set shifts $port_name [list $clock $edge $rf] [expr {$early - [dict get $arrivals $late_key]}]
        }
        if {![dict exists $shifts $port_name]} continue
        foreach rf {rise fall} {
            set early [get_property $port slew_min_$rf]
            set late [get_property $port slew_max_$rf]
            dict set shifts $port_name [list slew $rf] [expr {$early - $late}]
        }
    }
    return $shifts
}

# Early copy of a written model: each clock-to-output delay and output transition table moved by the shifts of
# its port, clock edge and transition, under a library name of its own. Input checks are kept as they are, since
# write_timing_model already takes the largest hold margin. A delay arc that the shifts cannot move is an error
# rather than a late value left in the early model.
proc write_early_model {late early library shifts} {
    set source [open $late r]
    set lines [split [read $source] \n]
    close $source
    while {[regexp {^/\*.*\*/$} [lindex $lines 0]]} { set lines [lrange $lines 1 end] }

    set pin ""
    set related ""
    set type ""
    set table ""
    set moved 0
    set text {}
    foreach line $lines {
        if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
            set line "$head$library$tail"
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
        } elseif {$table ne "" && $type in {min_clock_tree_path max_clock_tree_path}} {
            set table ""
        } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
            if {$type ni {rising_edge falling_edge}} {
                error "write_early_model: $pin has a $table arc of type $type from $related, with no early value"
            }
            set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
            set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
            set key [expr {[string match cell_* $table] ? [list $related $edge $rf] : [list slew $rf]}]
            if {![dict exists $shifts $pin $key]} {
                error "write_early_model: no early arrival at $pin for [join $key { }]"
            }
            set shift [dict get $shifts $pin $key]
            set values [lmap value [split $values ,] {
                set value [expr {$value + $shift}]
                if {$value <= 0} { error "write_early_model: $table of $pin from $related reaches $value ps" }
                format %.5f $value
            }]
            set line "$head[join $values ,]$tail"
            set table ""
            incr moved
        }
        lappend text $line
    }
    set target [open $early w]
    puts -nonewline $target [join $text \n]
    close $target
    return $moved
}
