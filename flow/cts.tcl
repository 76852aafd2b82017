# Clock trees for core_clk and telemetry_clk, then repair at the slow and fast corners

source flow/platform.tcl
source flow/backend_procs.tcl
read_kit_libs {slow fast}
read_db [checkpoint 3_3_place]
read_mode_constraints func
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
set clock_buffer BUFx12f_ASAP7_75t_L
source flow/clock_procs.tcl

# Tree wires
# The platform estimates clock wires at 51 ohm/um, the tree runs on M5 at 19, so the estimate follows the layer.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers, so their
# pins leave the clock nets here and join a leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# Tree
# No non-default rule on the tree's nets, since repair after the tree can stop on one (ODB-0445).
# Buffers every 40 um at most along the trunk and at branch ends farther than that: the first pass had trunk nets
# of 80 to 157 um with one BUFx12f each, and the leaf buffers' inputs there reached 98 ps of slew at typical.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -distance_between_buffers 40 -branching_point_buffers_distance 40 \
    -repair_clock_nets -apply_ndr none

# The net that a clock pin's branch starts from: up through tree buffers to a gate, a port or the root
proc branch_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        if {[string match clkbuf_macro* [[$driver getInst] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Leaf nets of a branch, those that clock registers or gates, found through the tree buffers below its root, with
# the mean arrival at their sinks and the places of their pins. Taps stay on leaves, because a load on a net further up
# slows every register below it: 24 macro buffers on upper nets moved the registers' mean by 66 ps.
proc branch_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set points {}
        set sinks {}
        foreach iterm [$net getITerms] {
            lappend points {*}[lrange [$iterm getAvgXY] 1 2]
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_macro* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} {
                lappend sinks [get_property [timing_pin $iterm] arrival_max_rise]
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
        if {[llength $sinks]} {
            lappend found [list $net [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] $points]
        }
    }
    return $found
}

# Distance in microns from a point to the nearest pin of a net
proc pin_distance {x y points} {
    set nearest Inf
    foreach {px py} $points {
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    return [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets with a pin within reach of a point, ranked by how near their arrival, plus the wire to the point, comes
# to a goal; the nearest net alone when none is in reach
proc ranked_taps {nets x y goal extra reach} {
    set ranked {}
    set nearest {}
    set nearest_length Inf
    foreach entry $nets {
        lassign $entry net arrival points
        set length [pin_distance $x $y $points]
        set estimate [expr {$arrival + $extra + $::wire_ps_per_um * $length}]
        set candidate [list $net $estimate [expr {abs($estimate - $goal)}]]
        if {$length <= $reach} { lappend ranked $candidate }
        if {$length < $nearest_length} {
            set nearest [list $candidate]
            set nearest_length $length
        }
    }
    if {![llength $ranked]} { return $nearest }
    return [lsort -real -index 2 $ranked]
}

# Mean clock arrival of the registers of each clock at the slow corner, the macros being off the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    dict set target $name [mean_clock_arrival $name slow]
}
puts "cts: register clock arrival $target"

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its pins. Its input taps the leaf of the macro's clock branch whose
# arrival, with the buffer and the wire to the macro, comes nearest the registers' mean, so that hold at the
# macro inputs stays small. Each round corrects the estimate by what it measured and tries the next best tap;
# the best tap seen is kept.
set wire_ps_per_um 0.3
set buffer_ps 15.0
set tap_rounds 3
set tap_reach 30.0

set macro_clocks {}
foreach entry $macro_clock_pins {
    lassign $entry iterm name
    dict lappend macro_clocks [list [[$iterm getInst] getName] $name] $iterm
}
set taps {}
set index 0
dict for {key iterms} $macro_clocks {
    set root [$block findNet [lindex $key 1]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    lassign [[lindex $iterms 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set taps $index [dict create buffer $buffer pin [lindex $iterms 0] root $root x $x y $y \
        tried {} correction 0.0 best $root best_error Inf]
    incr index
}
estimate_parasitics -placement
set branches {}
dict for {index tap} $taps {
    set root [dict get $tap root]
    if {![dict exists $branches [$root getName]]} { dict set branches [$root getName] [branch_nets $root] }
    set clock [lindex [get_property [timing_pin [dict get $tap pin]] clocks] 0]
    dict set taps $index goal [dict get $target [get_full_name $clock]]
}

for {set round 0} {$round < $tap_rounds} {incr round} {
    dict for {index tap} $taps {
        set nets [dict get $branches [[dict get $tap root] getName]]
        set goal [expr {[dict get $tap goal] - [dict get $tap correction]}]
        foreach candidate [ranked_taps $nets [dict get $tap x] [dict get $tap y] $goal $buffer_ps $tap_reach] {
            if {[lindex $candidate 0] ni [dict get $tap tried]} break
        }
        move_iterm [[dict get $tap buffer] findITerm A] [lindex $candidate 0]
        dict set tap current $candidate
        dict lappend tap tried [lindex $candidate 0]
        dict set taps $index $tap
    }
    estimate_parasitics -placement
    dict for {index tap} $taps {
        lassign [dict get $tap current] net estimate
        set arrival [get_property [timing_pin [dict get $tap pin]] arrival_max_rise]
        set error [expr {abs($arrival - [dict get $tap goal])}]
        if {$error < [dict get $tap best_error]} {
            dict set tap best $net
            dict set tap best_error $error
        }
        dict set tap correction [expr {$arrival - $estimate}]
        dict set taps $index $tap
    }
}
dict for {index tap} $taps {
    move_iterm [[dict get $tap buffer] findITerm A] [dict get $tap best]
}
estimate_parasitics -placement
set macro_report [open $reports/4_cts_macro_clocks.txt w]
dict for {index tap} $taps {
    set pin [timing_pin [dict get $tap pin]]
    puts $macro_report [format "%s %.1f ps, registers' mean %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [dict get $tap goal]]
}
close $macro_report
detailed_placement

# Clock path slew
# The tree builder hung up to 16 leaf buffers on one net, and their inputs reached 102 ps at the slow corner after
# routing, against the clock path limit of 60 ps. Each tree net whose loads see more than the limit on the placement
# estimate gets a second driver beside its first, which takes the loads on the far half of the net's longer side.
# The estimate read 57 ps where routing later gave 88, so the limit here keeps a margin. A clock port whose root
# buffer lies far from the pin gets a buffer at the pin.
set clock_slew_estimate_limit 48.0
set clock_split_rounds 4

set split_index 0
for {set round 0} {$round < $clock_split_rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach clock_net [sta::find_all_clk_nets] {
        set net [$block findNet [$clock_net getName]]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [pin_slew_ps $iterm])}]
        }
        if {$worst <= $clock_slew_estimate_limit} continue
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend over [list $net $worst]
            continue
        }
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            incr split_index [split_clock_net $net split_$split_index]
            continue
        }
        # A clock gate drives its loads through a tree buffer placed beside it
        lassign [[$driver getInst] getLocation] x y
        buffer_clock_net $net gate_$split_index $x $y
        incr split_index
        lappend over [list $net $worst]
    }
    puts [format "cts: slew round %d, %d tree nets split or buffered so far, %d nets over %.0f ps with a gate or a port as driver" $round $split_index \
        [llength $over] $clock_slew_estimate_limit]
    foreach entry [lrange $over 0 9] {
        lassign $entry net worst
        set driver [net_driver $net]
        set master [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
        puts [format "cts:   %s %.1f ps, driven by %s" [$net getName] $worst $master]
    }
    detailed_placement
}

foreach port_name {core_clk telemetry_clk} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $loads { pin_slew_ps $iterm }]]
    if {$worst <= $clock_slew_estimate_limit} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 2000)}]
    buffer_clock_net $net port_$port_name $x $y
    puts [format "cts: %s drove its root at %.1f ps, buffered at the pin" $port_name $worst]
}
detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers near the mean arrival
# Port budgets count from each clock's mean arrival at its registers, and the registers on port paths must stay
# within 30 ps of it.
set port_limit 25.0
set port_reach 20.0
set port_leaf_limit 2
set port_inputs [get_ports {delta_valid* delta_queue* delta_length* config_in_* config_node_id* snapshot_ready}]
set port_outputs [get_ports {delta_ready event_* config_out_* snapshot_valid snapshot_first snapshot_last snapshot_data*}]

proc port_clock_pins {} {
    set pins {}
    foreach path [find_timing_paths -from $::port_inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_property $path endpoint_clock_pin]] 1
    }
    foreach path [find_timing_paths -to $::port_outputs -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]]] {
            if {[get_property $pin is_clock]} { dict set pins [get_full_name $pin] 1 }
        }
    }
    return [dict keys $pins]
}

# Largest distance of a port register's clock from its clock's mean, written to a report
proc report_port_offsets {path} {
    set channel [open $path w]
    set worst 0.0
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set mean [mean_clock_arrival $name slow]
        set offsets {}
        foreach pin_name [port_clock_pins] {
            set pin [get_pins $pin_name]
            if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $name} continue
            lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
        }
        if {![llength $offsets]} continue
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set worst [expr {max($worst, -$low, $high)}]
        puts $channel [format "%s mean %.1f ps, %d port registers from %.1f to %.1f ps of it" $name $mean \
            [llength $offsets] $low $high]
    }
    close $channel
    return $worst
}

# Each register off by more than the limit moves to the leaf of its own clock branch, within reach, whose sinks'
# arrival comes nearest the mean. A leaf takes two such registers at most, because each one slows it.
set means {}
foreach clock [all_clocks] {
    dict set means [get_full_name $clock] [mean_clock_arrival [get_full_name $clock] slow]
}
set worst_before [report_port_offsets $reports/4_cts_ports_before.txt]
set moves {}
set branches {}
set joined {}
foreach name [port_clock_pins] {
    set pin [get_pins $name]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set goal [dict get $means $clock]
    if {abs([get_property $pin arrival_max_rise] - $goal) <= $port_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set root [branch_root [$iterm getNet]]
    if {![dict exists $branches [$root getName]]} { dict set branches [$root getName] [branch_nets $root] }
    lassign [$iterm getAvgXY] found x y
    foreach candidate [ranked_taps [dict get $branches [$root getName]] $x $y $goal 0.0 $port_reach] {
        set best [lindex $candidate 0]
        if {![dict exists $joined [$best getName]] || [dict get $joined [$best getName]] < $port_leaf_limit} break
    }
    if {$best ne [$iterm getNet] && abs([lindex $candidate 1] - $goal) <= $port_limit} {
        lappend moves [list $iterm $best [$iterm getNet]]
        dict incr joined [$best getName]
    }
}
foreach move $moves { move_iterm {*}[lrange $move 0 1] }
estimate_parasitics -placement

# The moves are kept only if they brought the port registers closer to the mean
set worst_after [report_port_offsets $reports/4_cts_ports.txt]
if {$worst_after > $worst_before} {
    foreach move $moves { move_iterm [lindex $move 0] [lindex $move 2] }
    estimate_parasitics -placement
    set worst_after [report_port_offsets $reports/4_cts_ports.txt]
    set moves {}
}
puts [format "cts: port registers: %d moved, worst %.1f ps from the mean, %.1f before" \
    [llength $moves] $worst_after $worst_before]
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_tree

# Repair
# Slew and capacitance keep a margin, since detailed routing adds to the estimate: with none, 1,364 pins were over
# the slow corner's 320 ps after extraction.
repair_design -slew_margin 15 -cap_margin 15

# Setup repair closes the last tens of picoseconds. A miss of more than a fifth of the core period lies in the
# logic, and repair on it ran for hours without a pass, so it is skipped then and the miss stays in the report.
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$setup_wns > -250.0} {
    repair_timing -setup -setup_margin 10 -repair_tns 100
} else {
    puts [format "cts: setup repair skipped, slow-corner WNS %.1f ps" $setup_wns]
}
# Hold repair may stop at its buffer limit; the stage then goes on, so that the misses show in its report.
# It keeps off the input ports' nets and keeps 50 ps of setup on every path that it delays: on the last layout it
# put four buffers (130 ps) on delta_queue ahead of the grant's rank logic, and setup there fell by about 40 ps
# from the tree to the routed database.
set input_nets [port_input_nets]
set_nets_dont_touch $input_nets 1
if {[catch {repair_timing -hold -hold_margin 15 -setup_margin 50 -max_buffer_percent 30} message]} {
    puts "cts: hold repair stopped: $message"
}
set_nets_dont_touch $input_nets 0
# What the buffers at the drivers leave (RSZ-0064: most are scan inputs, whose drivers also start setup-critical
# paths) gets a delay cell at the endpoint pin. Sign-off's hold came out 9 ps better than the tree's estimate.
puts "cts: [repair_hold_at_pins 10 3] delay cells at hold endpoints"
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts

global_connect
write_db [checkpoint 4_cts]
