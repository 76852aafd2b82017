# Clock tree edits shared by the tree stage and the ECO: timing pins of odb terminals, drivers, and the two ways
# of cutting a tree net's slew, a second driver beside the first or a buffer at a given place

# Timing pin of an odb instance terminal
proc timing_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "timing_pin: no timing pin for [[$iterm getInst] getName]/$name"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc move_iterm {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc pin_slew_ps {iterm} {
    return [get_property [timing_pin $iterm] slew_max]
}

# A second driver beside a tree buffer, of its master, which takes the loads on the far half of the net's longer
# side; it is placed halfway between the first driver and the centroid of those loads. Cells clkbuf_NAME, net
# clknet_NAME.
proc split_clock_net {net name} {
    set block [ord::get_db_block]
    set driver [net_driver $net]
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
    }
    if {[llength $loads] < 2} { return 0 }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]

    set clone [odb::dbInst_create $block [$inst getMaster] "clkbuf_$name"]
    set clone_net [odb::dbNet_create $block "clknet_$name"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach load $far { move_iterm [lindex $load 0] $clone_net }
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    lassign [$inst getLocation] x y
    $clone setLocation [expr {($x + $sum_x / [llength $far]) / 2}] [expr {($y + $sum_y / [llength $far]) / 2}]
    $clone setPlacementStatus PLACED
    return 1
}

# A tree buffer at a given place that takes the given loads of a net, or all of them; cell clkbuf_NAME, net
# clknet_NAME
proc buffer_clock_net {net name x y {loads {}}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] "clkbuf_$name"]
    set buffered [odb::dbNet_create $block "clknet_$name"]
    $buffered setSigType CLOCK
    if {![llength $loads]} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    }
    foreach iterm $loads { move_iterm $iterm $buffered }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
