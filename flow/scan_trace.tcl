# Tracing procedures for scan: the clock of a flop and the stages of a synchronizer

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

# The clock port behind a clock pin, through buffers and clock gates
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[scan_is_repeater $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop whose output reaches a data pin through buffers and inverters only
proc scan_source_flop {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} { return $cell }
        if {![scan_is_repeater $master]} { return "" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

proc scan_is_first_stage {inst} {
    set source [scan_source_flop $inst D]
    if {$source eq ""} { return 0 }
    return [expr {[scan_clock_of $source] ne [scan_clock_of $inst]}]
}

# For a first stage, the scan flop that it alone feeds; empty otherwise
proc scan_second_stage {inst} {
    if {![scan_is_first_stage $inst]} { return "" }
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $cell
                } elseif {[scan_is_repeater $master]} {
                    lappend next [[$cell findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        error "scan: first synchronizer stage [$inst getName] feeds [llength $found] flops"
    }
    return [lindex $found 0]
}
