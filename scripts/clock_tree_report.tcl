# Structure of the clock trees of a layout and the insertion delay at their registers, for one corner
#
# LAYOUT=LAYOUT.odb PARASITICS=LAYOUT.spef CORNER=slow|typical|fast openroad -exit scripts/clock_tree_report.tcl

foreach name {LAYOUT PARASITICS CORNER} {
    if {![info exists ::env($name)]} {
        puts stderr "clock_tree_report: set LAYOUT, PARASITICS and CORNER"
        exit 2
    }
}
foreach path [list $::env(LAYOUT) $::env(PARASITICS)] {
    if {![file readable $path]} {
        puts stderr "clock_tree_report: cannot read $path"
        exit 1
    }
}
if {![info exists ::env(RESULTS)]} { set ::env(RESULTS) [file dirname $::env(LAYOUT)] }
source flow/platform.tcl
set corner $::env(CORNER)
if {$corner ni [dict keys $corner_files]} {
    puts stderr "clock_tree_report: no corner $corner"
    exit 1
}
read_kit_libs $corner
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_mode_constraints func

# Walk each tree from its port through buffers, inverters and gates
# A register's arrival is taken midway between early and late, as the port budgets take the mean.
set block [ord::get_db_block]
set tree_cells 0
foreach port {core_clk telemetry_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_tree_report: FAIL no clock net on port $port"
        exit 1
    }
    set masters {}
    set depths {}
    set arrivals {gated {} free {}}
    set pending [list [list [$bterm getNet] 0 free]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth branch
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            if {[string match clkload* [$inst getName]]} {
                dict incr masters "$master (load)"
                continue
            }
            set through [expr {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"}]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} { set through 1 }
            if {$output ne "" && $through} {
                dict incr masters $master
                incr tree_cells
                set next [expr {[string match ICG* $master] ? "gated" : $branch}]
                lappend pending [list $output [expr {$depth + 1}] $next]
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                dict incr masters "$master (macro)"
                continue
            }
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} continue
            dict lappend arrivals $branch [expr {($early + $late) / 2.0}]
            dict incr depths $depth
        }
    }
    set all [concat [dict get $arrivals gated] [dict get $arrivals free]]
    if {![llength $all]} {
        puts "clock_tree_report: FAIL no register arrivals on $port"
        exit 1
    }
    puts [format "clock_tree_report: %s %s registers %d, insertion mean %.1f ps, from %.1f to %.1f ps" $port $corner \
        [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] \
        [tcl::mathfunc::max {*}$all]]
    foreach branch {free gated} {
        set values [dict get $arrivals $branch]
        if {![llength $values]} continue
        puts [format "clock_tree_report: %s %s %s registers %d, mean %.1f ps, from %.1f to %.1f ps" $port $corner $branch \
            [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts "clock_tree_report: $port registers by depth [lsort -integer -stride 2 -index 0 $depths]"
    puts "clock_tree_report: $port cells [lsort -stride 2 -index 0 $masters]"
}
if {!$tree_cells} {
    puts "clock_tree_report: FAIL no tree cells found"
    exit 1
}
