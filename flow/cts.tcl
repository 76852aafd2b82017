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

# Clock gates
# At the kit's smallest gate, 29 gate nets broke the tree's slew estimate and took a buffer beside the gate, a
# level more under each. Every gate is therefore built at ICGx4 ahead of the tree: on release 1.0.1's placement no
# gate net then went over, and the registers' mean arrival came 12 ps earlier.
set clock_gate ICGx4_ASAP7_75t_L
set resized_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $clock_gate]
    incr resized_gates
}
puts "cts: $resized_gates clock gates at $clock_gate"

# Tree
# No non-default rule on the tree's nets, since repair after the tree can stop on one (ODB-0445).
# The builder's own buffer spacing is kept. A buffer every 40 um along the trunk cost 76 ps of insertion on
# release 1.0.1's placement (409 against 333 ps at the slow corner), and the long nets that it was meant to fix
# are split on their slew below.
# The builder adds no dummy loads. On release 1.0.1's placement its 961 loads cost the tree 0.8 mW (slow corner,
# every clock toggling) and held the mean insertion only 1 ps later.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load -repair_clock_nets -apply_ndr none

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

# Leaf and gated tree buffers sized to their loads
# The builder makes every tree buffer of the root buffer. Under each clock gate it builds an H-tree with a buffer on
# every branch, 3 for up to 28 registers and 9 for up to 112, so on release 1.1's placement 1,713 of its 2,183
# buffers sat under the gates, most of them driving 10 to 15 registers a few microns away. Those buffers and the
# leaves of the free registers' tree therefore take the smallest size that keeps their loads under
# sized_buffer_slew at the slow corner. On that placement 1,103 became BUFx4f and 730 BUFx6f, and the tree's power
# at the typical corner with every clock toggling fell from 14.8 to 11.7 mW, while the registers' mean arrival
# after the gate moves rose by 5 ps. Sizing only the buffers under the gates saved 2.1 mW for 3 ps.
set sized_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sized_buffer_slew 40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set buffer_loads [lmap iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    set root_driver [net_driver [branch_root $input]]
    set gated [expr {$root_driver ne "" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]}]
    if {!$gated && [llength $buffer_loads]} continue
    foreach size $sized_buffer_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[tcl::mathfunc::max 0.0 {*}[lmap iterm $loads { pin_slew_ps $iterm }]] <= $sized_buffer_slew} break
    }
    if {[[$inst getMaster] getName] ne $clock_buffer} { dict incr resized [[$inst getMaster] getName] }
}
puts "cts: leaf and gated tree buffers resized: $resized"

# Mean clock arrival of the registers of each clock at the slow corner, the macros being off the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    dict set target $name [mean_clock_arrival $name slow]
}
puts "cts: register clock arrival $target"

# Clock gates onto leaves near the registers' mean
# The mean, as the port budgets take it, lies midway between the early and late arrivals of the slow corner.
# The tree builder places each gate by its own estimate of the branch below, and on release 1.0.1's placement the
# registers behind the queue banks' staging gates came out up to 50 ps after the mean while others were 40 ps
# before it. A gate whose registers' mean lies more than gate_limit after the mean moves, as the macros do below,
# to the leaf within reach whose arrival plus the gate's own insertion (its registers' mean less the arrival at
# its clock pin) comes nearest the mean. A leaf takes gate_leaf_limit gates at most, since each one slows it.
# Early gates stay where they are: moving them later balanced the branches but raised the mean by 4 ps.
set wire_ps_per_um 0.3
set gate_limit 12.0
set gate_reach 30.0
set gate_rounds 3
set gate_leaf_limit 2

proc gated_arrivals {net clock} {
    set arrivals {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
                continue
            }
            set pin [timing_pin $iterm]
            # The property brings the arrivals up to date, which the vertex walk below does not
            get_property $pin arrival_max_rise
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $times $clock slow]} { lappend arrivals [sta::time_sta_ui [dict get $times $clock slow]] }
        }
    }
    return $arrivals
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set output [[$inst findITerm GCLK] getNet]
    if {[$pin getNet] eq "NULL" || $output eq "NULL"} continue
    set clock [get_full_name [lindex [get_property [timing_pin $pin] clocks] 0]]
    lassign [$pin getAvgXY] found x y
    dict set gates [$inst getName] [dict create pin $pin output $output clock $clock x $x y $y \
        first [$pin getNet] best [$pin getNet] best_error Inf correction 0.0 tried {}]
}
set gate_branches {}
proc gate_error {gate} {
    set arrivals [gated_arrivals [dict get $gate output] [dict get $gate clock]]
    if {![llength $arrivals]} { return 0.0 }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [expr {$mean - [dict get $::target [dict get $gate clock]]}]
}
set moving {}
dict for {name gate} $gates {
    set error [gate_error $gate]
    dict set gate first_error $error
    dict set gate best_error [expr {abs($error)}]
    dict set gates $name $gate
    if {$error > $gate_limit} { lappend moving $name }
}
puts [format "cts: %d of %d clock gates' registers more than %.0f ps after the mean" [llength $moving] \
    [dict size $gates] $gate_limit]
for {set round 0} {$round < $gate_rounds && [llength $moving]} {incr round} {
    set joined {}
    foreach name $moving {
        set gate [dict get $gates $name]
        set pin [dict get $gate pin]
        set root [branch_root [$pin getNet]]
        if {![dict exists $gate_branches [$root getName]]} { dict set gate_branches [$root getName] [branch_nets $root] }
        set arrival [get_property [timing_pin $pin] arrival_max_rise]
        set goal [expr {$arrival - [gate_error $gate] - [dict get $gate correction]}]
        set chosen ""
        foreach candidate [ranked_taps [dict get $gate_branches [$root getName]] [dict get $gate x] [dict get $gate y] \
                               $goal 0.0 $gate_reach] {
            set net_name [[lindex $candidate 0] getName]
            if {[lindex $candidate 0] in [dict get $gate tried]} continue
            if {[dict exists $joined $net_name] && [dict get $joined $net_name] >= $gate_leaf_limit} continue
            set chosen $candidate
            break
        }
        if {$chosen eq ""} continue
        dict incr joined [[lindex $chosen 0] getName]
        move_iterm $pin [lindex $chosen 0]
        dict set gate estimate [expr {[lindex $chosen 1] - $arrival}]
        dict set gate arrival $arrival
        dict lappend gate tried [lindex $chosen 0]
        dict set gates $name $gate
    }
    estimate_parasitics -placement
    foreach name $moving {
        set gate [dict get $gates $name]
        if {![dict exists $gate estimate]} continue
        set pin [dict get $gate pin]
        set error [gate_error $gate]
        if {abs($error) < [dict get $gate best_error]} {
            dict set gate best [$pin getNet]
            dict set gate best_error [expr {abs($error)}]
        }
        set moved [expr {[get_property [timing_pin $pin] arrival_max_rise] - [dict get $gate arrival]}]
        dict set gate correction [expr {$moved - [dict get $gate estimate]}]
        dict unset gate estimate
        dict set gates $name $gate
    }
}
set gate_report [open $reports/4_cts_gate_taps.txt w]
set moved 0
foreach name $moving {
    set gate [dict get $gates $name]
    move_iterm [dict get $gate pin] [dict get $gate best]
    if {[dict get $gate best] ne [dict get $gate first]} { incr moved }
}
estimate_parasitics -placement
dict for {name gate} $gates {
    puts $gate_report [format "%s %+.1f ps from the mean, %+.1f before" $name [gate_error $gate] [dict get $gate first_error]]
}
close $gate_report
puts "cts: $moved clock gates moved to other leaves"
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    dict set target $name [mean_clock_arrival $name slow]
}
puts "cts: register clock arrival after the gate moves $target"

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its pins. Its input taps the tree net of the macro's clock branch
# whose arrival, with the buffer and the wire to the macro, comes nearest macro_lead before the registers' mean. Each
# round corrects the estimate by what it measured and tries the next best tap; the best tap seen is kept.
# The macros are clocked early on purpose. Their inputs need a long hold at the typical view with the doubled
# derate, and on release 1.0.1's build 2,438 hold cells delayed them. The same layout had 321 ps of setup at the
# macro inputs and 139 ps of hold at the registers behind the macro outputs at the slow corner, while the bank read
# path from the macro outputs had 75 ps of setup, so an early macro clock costs nothing that is short and gains
# the read path what it takes from the inputs' hold. The goal is in late arrivals, which the 5% derate sets
# apart from the mean.
# A macro may tap any tree net below the trunk, not only a leaf: near most macros the leaves arrived 60 to 120 ps
# after the goal. The macro buffer takes 35 to 48 ps to the two clock pins of its macro.
set macro_lead 50.0
set wire_ps_per_um 0.3
set buffer_ps 40.0
set tap_rounds 3
set tap_reach 30.0
set trunk_depth 3

proc tree_nets {root trunk_depth} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        set points {}
        set arrivals {}
        foreach iterm [$net getITerms] {
            lappend points {*}[lrange [$iterm getAvgXY] 1 2]
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_macro* [$inst getName]]} continue
            lappend arrivals [get_property [timing_pin $iterm] arrival_max_rise]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}]] }
        }
        if {$depth >= $trunk_depth && [llength $arrivals]} {
            lappend found [list $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $points]
        }
    }
    return $found
}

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
    if {![dict exists $branches [$root getName]]} { dict set branches [$root getName] [tree_nets $root $trunk_depth] }
    set clock [lindex [get_property [timing_pin [dict get $tap pin]] clocks] 0]
    dict set taps $index goal [expr {1.05 * ([dict get $target [get_full_name $clock]] - $macro_lead)}]
}

for {set round 0} {$round < $tap_rounds} {incr round} {
    dict for {index tap} $taps {
        set nets [dict get $branches [[dict get $tap root] getName]]
        set goal [expr {[dict get $tap goal] - [dict get $tap correction]}]
        foreach candidate [ranked_taps $nets [dict get $tap x] [dict get $tap y] $goal $buffer_ps $tap_reach] {
            if {[lindex $candidate 0] in [dict get $tap tried]} continue
            set taken 0
            foreach iterm [[lindex $candidate 0] getITerms] {
                if {[string match clkbuf_macro* [[$iterm getInst] getName]]} { set taken 1 }
            }
            if {!$taken} break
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
    puts $macro_report [format "%s late arrival %.1f ps, goal %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [dict get $tap goal]]
}
close $macro_report
detailed_placement

# Clock path slew
# The tree builder hung up to 16 leaf buffers on one net, and their inputs reached 102 ps at the slow corner after
# routing, against the clock path limit of 60 ps. Each tree net whose loads see more than its limit on the placement
# estimate gets a second driver beside its first, which takes the loads on the far half of the net's longer side;
# a net of three loads or fewer gets a repeater halfway to its farthest load instead. A clock port whose root buffer
# lies far from the pin first gets a buffer at the pin.
# The limit falls with the net's span, because long nets route longer than the estimate. On release 1.0.1's layout
# the routed slew exceeded the tree stage's estimate by 17% at the 95th percentile on nets of 15 to 30 um, by 36%
# at 30 to 45 um, by 56% at 45 to 60 um and by 72% beyond, so that 10 tree nets went over 55 ps after routing and
# the first ECO round had to mend the tree. Each limit keeps such a net under 55 ps.
set clock_slew_limits {30 48.0 45 40.0 60 35.0 Inf 32.0}
set clock_split_rounds 5

proc net_span_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc clock_slew_limit {net} {
    set span [net_span_um $net]
    foreach {reach limit} $::clock_slew_limits {
        if {$span <= $reach} { return $limit }
    }
}

foreach port_name {core_clk telemetry_clk} {
    estimate_parasitics -placement
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $loads { pin_slew_ps $iterm }]]
    if {$worst <= [clock_slew_limit $net]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 2000)}]
    buffer_clock_net $net port_$port_name $x $y
    puts [format "cts: %s drove its root at %.1f ps, buffered at the pin" $port_name $worst]
}
detailed_placement

set split_index 0
for {set round 0} {$round < $clock_split_rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    set edits 0
    foreach clock_net [sta::find_all_clk_nets] {
        set net [$block findNet [$clock_net getName]]
        set limit [clock_slew_limit $net]
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $loads { pin_slew_ps $iterm }]]
        if {$worst <= $limit} continue
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend over [list $net $worst]
            continue
        }
        if {[string match clkbuf_macro* [[$driver getInst] getName]]} {
            # A macro's own buffer gets stronger rather than a level more
            set stronger {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
            set master [[[$driver getInst] getMaster] getName]
            if {[dict exists $stronger $master]} {
                [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
                incr edits
            } else {
                lappend over [list $net $worst]
            }
            continue
        }
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            if {[llength $loads] > 3} {
                incr edits [split_clock_net $net split_$split_index]
                incr split_index
                continue
            }
            lassign [$driver getAvgXY] found x y
            set far [lindex [lsort -real -decreasing -index 1 [lmap iterm $loads {
                lassign [$iterm getAvgXY] found load_x load_y
                list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}]
            }]] 0 0]
            lassign [$far getAvgXY] found far_x far_y
            buffer_clock_net $net repeat_$split_index [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}] [list $far]
            incr split_index
            incr edits
            continue
        }
        # A clock gate drives its loads through a tree buffer placed beside it
        lassign [[$driver getInst] getLocation] x y
        buffer_clock_net $net gate_$split_index $x $y
        incr split_index
        incr edits
        lappend over [list $net $worst]
    }
    puts [format "cts: slew round %d, %d tree nets split or buffered, %d nets over their limit with a gate or a port as driver" \
        $round $edits [llength $over]]
    foreach entry [lrange $over 0 9] {
        lassign $entry net worst
        set driver [net_driver $net]
        set master [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
        puts [format "cts:   %s %.1f ps, driven by %s" [$net getName] $worst $master]
    }
    detailed_placement
    if {!$edits} break
}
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
# Slew and capacitance keep a margin of 5%, since detailed routing adds to the estimate: with none, 1,364 pins were
# over the slow corner's 320 ps after extraction. At 15%, 1,349 of the 1,477 buffers that the stage made on
# release 1.0.1's build served the margin alone (runs/repair_buffers.rst); global route and the ECO rounds repair
# what the longer wires add.
repair_design -slew_margin 5 -cap_margin 5

# Setup repair closes the last tens of picoseconds. A miss of more than a fifth of the core period lies in the
# logic, and repair on it ran for hours without a pass, so it is skipped then and the miss stays in the report.
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$setup_wns > -250.0} {
    repair_timing -setup -setup_margin 10 -repair_tns 100
} else {
    puts [format "cts: setup repair skipped, slow-corner WNS %.1f ps" $setup_wns]
}

# Hold
# The margins over the 10 ps uncertainty come from the change of each endpoint class's hold slack between this
# stage and the routed extraction of release 1.0.1's build (runs/hold_margins.rst). The repair keeps 50 ps of
# setup on every path that it delays: on an earlier layout it put four buffers (130 ps) on delta_queue ahead of the
# grant's rank logic, and setup there fell by about 40 ps from the tree to the routed database. It may stop at its
# buffer limit; the stage then goes on, so that the misses show in its report.
set hold_margin $cts_hold_margins(base)
set class_margins [array get cts_hold_margins]
puts "cts: [repair_hold_by_class $hold_margin $class_margins 50 30] delay cells at hold endpoints"
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts

global_connect
write_db [checkpoint 4_cts]
