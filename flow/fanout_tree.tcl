# Buffer trees for signal nets of high fanout, built from their loads' places before repair_design
#
# repair_design mends the slew of a long net from the loads back toward the driver, so a net whose loads spread
# over the die becomes a chain of repair buffers, each taking a few loads and driving the next. On release 1.0.1's
# placement the synchronized core reset (602 loads) went through 18 of them, 550 ps, before its first inverter,
# and was the worst setup path of the block at placement. Here each such net is cut into clusters of at most
# `max_loads` loads by halving the loads' box along its longer side at the median, a buffer at each cluster's
# centroid drives the cluster, and the buffers are clustered the same way until the driver has at most
# `max_loads` of them: a tree of log depth whose every net is short. repair_design and repair_timing then size it.

# Loads as {iterm x y}, split at the median of the longer side until no part holds more than max_loads
proc fanout_clusters {loads max_loads} {
    if {[llength $loads] <= $max_loads} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [fanout_clusters [lrange $loads 0 [expr {$half - 1}]] $max_loads] \
        [fanout_clusters [lrange $loads $half end] $max_loads]]
}

# Builds the tree on one net; cells and nets are named PREFIX_LEVEL_INDEX. Returns the number of buffers.
proc build_fanout_tree {net prefix max_loads master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} { error "build_fanout_tree: no master $master_name" }
    set added 0
    for {set level 0} {$level < 8} {incr level} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
        }
        if {[llength [$net getBTerms]]} { error "build_fanout_tree: [$net getName] reaches a port" }
        if {[llength $loads] <= $max_loads} { return $added }
        set index 0
        foreach cluster [fanout_clusters $loads $max_loads] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set buffered [odb::dbNet_create $block "${name}_net"]
            set sum_x 0
            set sum_y 0
            foreach load $cluster {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $buffered
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            incr index
            incr added
        }
    }
    error "build_fanout_tree: [$net getName] still over $max_loads loads after 8 levels"
}

# Every signal net of more than min_loads loads, except nets of a port (the test enables among them, which
# buffer_ports and repair_design serve as before) and nets that reach a clock pin
proc build_fanout_trees {min_loads max_loads master_name} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr loads
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$loads > $min_loads && !$clock} { lappend nets $net }
    }
    set total 0
    set index 0
    foreach net $nets {
        set added [build_fanout_tree $net "fanout_tree_$index" $max_loads $master_name]
        puts [format "fanout tree: %-60s %5d buffers" [$net getName] $added]
        incr total $added
        incr index
    }
    puts "fanout tree: [llength $nets] nets, $total buffers"
    return $total
}
