# Reference register for the port budgets

# Sign-off times each corner in a session of its own, and at_mean_arrival then takes the register nearest that
# corner's mean. With the slow and fast corners in one session it takes the register nearest the mean at both,
# which on the last layout sat 11.5 ps earlier at the slow corner than sign-off's, so the flow read input setup
# 11.5 ps better than sign-off. With several corners loaded, the register nearest the slow corner's mean is taken
# instead, the one that sign-off's slow session picks; fast-corner hold then reads a few picoseconds off, which the
# hold margin covers.
proc port_reference {clock} {
    if {[llength [sta::scenes]] < 2} { return [at_mean_arrival $clock] }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} { return [at_mean_arrival $clock] }
    set mean [dict get $means slow]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name slow]} continue
        lappend ranked [list [expr {abs([dict get $rising $name slow] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { return [at_mean_arrival $clock] }
    return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
