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
