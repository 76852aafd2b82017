# Repair buffers of the final layout by the stage that made them, the net they sit on and the limit they serve
#
#   LAYOUT=/abs/7_eco.odb STAGES="/abs/3_3_place.odb /abs/4_cts.odb ..." FLOW_HOME=/opt/orfs/flow RESULTS=/abs/folder \
#     openroad -no_init -no_splash -threads 2 -exit scripts/repair_buffer_census.tcl
#
# The layout is changed in memory only and never written.

source flow/platform.tcl

set reuse_distance_um 10.0
set slew_margin_pct 15.0
set cap_margin_pct 15.0
set hop_fanout 3
set control_fanout 32
set bus_width 16
# The resizer's names, and the buffer trees that placement builds on nets of high fanout (flow/fanout_tree.tcl)
set repair_pattern {^(load_slew|wire|rebuffer|split|fanout|fanout_tree)(?:[0-9]+|_[0-9]+_[0-9]+_[0-9]+)$}

proc census_error {message} {
    puts "repair_buffer_census: FAIL $message"
    error "repair_buffer_census: $message"
}

# Repair buffers of one stage database, for the session below
if {[info exists ::env(STAGE_DATABASE)]} {
    read_db $::env(STAGE_DATABASE)
    set channel [open $::env(STAGE_LIST) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $repair_pattern [$inst getName]]} continue
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] \t]
    }
    close $channel
    return
}

# Inputs
foreach name {LAYOUT STAGES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { census_error "$name is not set" }
}
set layout $::env(LAYOUT)
set stage_paths $::env(STAGES)
foreach path [concat [list $layout] $stage_paths] {
    if {[file pathtype $path] ne "absolute"} { census_error "$path is not an absolute path" }
    if {![file readable $path]} { census_error "no database $path" }
}
set stage_names [lmap path $stage_paths { file rootname [file tail $path] }]
set layout_stage [file rootname [file tail $layout]]
if {$layout_stage in $stage_names} { census_error "STAGES holds the layout $layout_stage itself" }

# Repair buffers of each earlier stage
# Each stage is read in a session of its own, since a routed stage and the layout with its timing took the
# session over 4 GB together.
set stage_cells {}
foreach path $stage_paths stage $stage_names {
    set list_path [file join $reports stage_$stage.tsv]
    file delete $list_path
    if {[catch {exec env STAGE_DATABASE=$path STAGE_LIST=$list_path openroad -no_init -no_splash -threads 1 -exit \
                    [file normalize [info script]] 2>@ stderr} message]} {
        if {![file exists $list_path]} { census_error "listing $stage failed: $message" }
    }
    if {![file exists $list_path]} { census_error "listing $stage wrote no $list_path" }
    set found {}
    set channel [open $list_path r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master x y
        dict set found $name [list $master $x $y]
    }
    close $channel
    dict set stage_cells $stage $found
    puts "repair_buffer_census: $stage holds [dict size $found] repair buffers"
}

# Layout
read_kit_libs
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
foreach net [lrange [$block getNets] 0 999] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { census_error "$layout is not routed, so it is no final layout" }

set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $repair_pattern $name -> kind]} continue
    dict set buffers $name [dict create kind $kind master [[$inst getMaster] getName] \
        x [lindex [$inst getLocation] 0] y [lindex [$inst getLocation] 1]]
}
if {![dict size $buffers]} { census_error "$layout holds no repair buffers" }
puts "repair_buffer_census: $layout_stage holds [dict size $buffers] repair buffers"

# Stage that made each buffer
# A name counts as the same cell back to the earliest stage in an unbroken run of stages that holds it, as long as
# each step moved it by less than the reuse distance. A name that reappears far away belongs to a later cell.
set reused 0
set longest_move 0.0
dict for {name fields} $buffers {
    set made $layout_stage
    set x [dict get $fields x]
    set y [dict get $fields y]
    for {set index [expr {[llength $stage_names] - 1}]} {$index >= 0} {incr index -1} {
        set stage [lindex $stage_names $index]
        if {![dict exists $stage_cells $stage $name]} break
        lassign [dict get $stage_cells $stage $name] master stage_x stage_y
        set move [expr {(abs($stage_x - $x) + abs($stage_y - $y)) / double($dbu)}]
        if {$move > $reuse_distance_um} {
            incr reused
            break
        }
        set longest_move [expr {max($longest_move, $move)}]
        set made $stage
        set x $stage_x
        set y $stage_y
    }
    dict set buffers $name stage $made
}
puts [format "repair_buffer_census: %d names reused at a later stage, largest move of a kept cell %.1f um" \
    $reused $longest_move]
unset stage_cells

# Nets and drivers
proc db_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
    }
    return {}
}

proc is_repair {inst} { return [regexp $::repair_pattern [$inst getName]] }

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc plain_name {name} { return [string map [list "\\" ""] $name] }

proc driver_name {driver} {
    lassign $driver type term
    if {$type eq "bterm"} { return [plain_name [$term getName]] }
    return "[plain_name [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# Root net of a repair buffer: up through repair buffers to the first other driver
proc root_net {inst} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set input [input_iterm $inst]
        if {$input eq ""} { return "" }
        set net [$input getNet]
        set driver [db_driver $net]
        if {![llength $driver] || [lindex $driver 0] eq "bterm"} { return $net }
        set upper [[lindex $driver 1] getInst]
        if {![is_repair $upper]} { return $net }
        set inst $upper
    }
    census_error "repair chain above [$inst getName] deeper than 256 cells"
}

# Logical source of a net: up through port, hold and repair buffers to a port or a logic cell
proc logical_source {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver [db_driver $net]
        if {![llength $driver]} { return [list none ""] }
        lassign $driver type term
        if {$type eq "bterm"} { return [list port [plain_name [$term getName]]] }
        set inst [$term getInst]
        set name [$inst getName]
        if {![is_repair $inst] && ![regexp {^(input|hold|hold_pin_)[0-9]+$} $name]} {
            return [list cell [plain_name $name]]
        }
        set input [input_iterm $inst]
        if {$input eq ""} { return [list cell [plain_name $name]] }
        set net [$input getNet]
    }
    return [list none ""]
}

# Tree below a root net: its repair buffers, the other loads at its leaves and the routed length of its nets
proc net_tree {root} {
    set repair {}
    set leaves {}
    set routed 0
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set wire [$net getWire]
        if {$wire ne "NULL"} { incr routed [$wire length] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repair $inst]} {
                lappend repair [$inst getName]
                set output [output_iterm $inst]
                if {$output ne ""} { lappend pending [$output getNet] }
                continue
            }
            lappend leaves [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [plain_name [$inst getName]]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves [list port [plain_name [$bterm getName]] [plain_name [$bterm getName]]] }
        }
    }
    return [list $repair $leaves $routed]
}

# Design unit from a hierarchical name: the first level, the generate index folded
proc design_unit {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    set unit [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
    if {[string match g_* $unit]} { append unit .[lindex $parts 1] }
    return $unit
}

# Bus widths by the base name of each indexed net
set bus_bits {}
foreach net [$block getNets] {
    if {[regexp {^(.*)\[[0-9]+\]$} [plain_name [$net getName]] -> base]} { dict incr bus_bits $base }
}

proc bus_width {name} {
    set name [regsub {\$.*$} $name ""]
    if {![regexp {^(.*)\[[0-9]+\]$} $name -> base]} { return 0 }
    if {![dict exists $::bus_bits $base]} { return 1 }
    return [dict get $::bus_bits $base]
}

# Net class
# Scan and test enables first, then resets, clock-gate enables, short scan hops, ports, wide fanout, wide buses.
proc net_class {source root_name leaves} {
    lassign $source type source_name
    set fanout [llength $leaves]
    set scan_enables 0
    set gate_enables 0
    set scan_inputs 0
    set ports 0
    set units {}
    foreach leaf $leaves {
        lassign $leaf master pin inst
        if {$master eq "port" || [regexp {^output[0-9]+$} $inst]} { incr ports }
        if {[string match SDF* $master] && $pin eq "SE"} { incr scan_enables }
        if {[string match ICG* $master] && $pin eq "SE"} { incr scan_enables }
        if {[string match ICG* $master] && $pin eq "ENA"} { incr gate_enables }
        if {[string match SDF* $master] && $pin eq "SI"} { incr scan_inputs }
    }
    if {($type eq "port" && $source_name in {scan_enable test_mode}) || 2 * $scan_enables > $fanout} {
        return "scan enable/test"
    }
    if {[regexp -nocase {rst|reset} "$source_name $root_name"]} { return reset }
    if {$gate_enables} { return "clock-gate enable" }
    if {$scan_inputs && $fanout <= $::hop_fanout} { return "scan chain hop" }
    if {$type eq "port" || $ports} { return port }
    if {$fanout >= $::control_fanout} { return "high-fanout control" }
    if {[bus_width $root_name] >= $::bus_width || [bus_width $source_name] >= $::bus_width} { return "wide data bus" }
    return other
}

# Unit of a net: its source's, its own name's, or the most common among its named loads
# Synthesis leaves most logic cells without a hierarchical name, so a net among them has no unit.
proc net_unit {source root_name leaves} {
    foreach name [list [lindex $source 1] $root_name] {
        set unit [design_unit $name]
        if {$unit ne ""} { return $unit }
    }
    if {[lindex $source 0] eq "port"} { return "top level" }
    set counts {}
    foreach leaf $leaves {
        set unit [design_unit [lindex $leaf 2]]
        if {$unit ne ""} { dict incr counts $unit }
    }
    if {![dict size $counts]} { return "unnamed logic" }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set roots {}
set root_of {}
dict for {name fields} $buffers {
    set net [root_net [$block findInst $name]]
    if {$net eq ""} { census_error "repair buffer $name has no input net" }
    set root_name [$net getName]
    dict set root_of $name $root_name
    if {[dict exists $roots $root_name]} continue
    set driver [db_driver $net]
    if {![llength $driver]} { census_error "net $root_name above $name has no driver" }
    lassign [net_tree $net] repair leaves routed
    set source [logical_source $net]
    set plain [plain_name $root_name]
    dict set roots $root_name [dict create driver [driver_name $driver] \
        driver_master [expr {[lindex $driver 0] eq "bterm" ? "port" : [[[[lindex $driver 1] getInst] getMaster] getName]}] \
        source [lindex $source 1] buffers $repair fanout [llength $leaves] leaves $leaves \
        routed_um [expr {$routed / double($dbu)}] class [net_class $source $plain $leaves] \
        unit [net_unit $source $plain $leaves]]
}
set charged 0
dict for {root_name fields} $roots { incr charged [llength [dict get $fields buffers]] }
if {$charged != [dict size $buffers]} {
    census_error "trees hold $charged repair buffers, the layout [dict size $buffers]"
}
puts "repair_buffer_census: [dict size $roots] nets carry the repair buffers"

# Timing setup as the place stage repaired: slow corner, placement estimate, test enables free
# Only the clocks, limits, drives and loads of the func constraints are read. Their port budgets time the whole
# design, which took 1 GB more and would leave the session over 3 GB, and slew and capacitance do not depend on them.
set_kit_rc
set electrical {}
set channel [open constraints/func.sdc r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(create_clock|set_max_transition|set_max_capacitance|set_max_fanout|set_driving_cell|set_load)\s} \
             $line -> command]} {
        eval $line
        dict incr electrical $command
    }
}
close $channel
foreach command {create_clock set_max_transition set_driving_cell set_load} {
    if {![dict exists $electrical $command]} { census_error "constraints/func.sdc has no $command" }
}
puts "repair_buffer_census: func constraints read: $electrical"
set max_wire_length [rsz::find_max_wire_length]
puts [format "repair_buffer_census: max wire length from the buffers' characteristics %.1f um" \
    [expr {$max_wire_length * 1e6}]]

# Loads and wire of each net with its repair buffers removed
# The repair buffers are removed from the session's copy of the layout, and each net is estimated again on the
# final placement.
set cells [get_cells [dict keys $buffers]]
remove_buffers {*}$cells
set left 0
foreach inst [$block getInsts] {
    if {[is_repair $inst]} { incr left }
}
if {$left} { census_error "$left repair buffers were not removed" }
estimate_parasitics -placement

# Slew and capacitance against their limits, as the checker reads them
# Slew is read for the violators only, since a report of every pin took the session over 4 GB.
proc read_checks {args} {
    sta::redirect_string_begin
    report_check_types {*}$args
    set text [sta::redirect_string_end]
    set section ""
    set checks {slew {} cap {}}
    foreach line [split $text \n] {
        if {$line eq "max slew"} { set section slew; continue }
        if {$line eq "max capacitance"} { set section cap; continue }
        if {$section eq ""} continue
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit value status]} {
            dict set checks $section [plain_name $pin] [list $limit $value $status]
        }
    }
    return $checks
}

# The list of every driver marks some pins within 1 fF of their limit as violated that the violators' list and
# the checker's count leave out, so the violators' list decides and the full list gives the ratios.
set violators [read_checks -max_slew -max_capacitance -violators]
set slew_checks [dict get $violators slew]
set cap_over [dict get $violators cap]
set cap_checks [read_checks -max_capacitance -max_count 10000000]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "repair_buffer_census: unbuffered layout has $slew_violations slew and $cap_violations capacitance violations\
(read [dict size $slew_checks] and [dict size $cap_over], [dict size [dict get $cap_checks cap]] drivers with a limit)"
if {[dict size $slew_checks] != $slew_violations || [dict size $cap_over] != $cap_violations} {
    census_error "violations read from the report differ from the checker's counts"
}
set slew_limits {}
dict for {pin check} $slew_checks { dict incr slew_limits [lindex $check 0] }
puts "repair_buffer_census: slew limits of the violating pins (limit count) $slew_limits"
set cap_checks [dict get $cap_checks cap]

# Slew with the flow's margin
# The kit's pins carry one slew limit, so a design limit of that value less the margin stands for the margin. It
# also reaches the macros' inputs, which carry no limit, so those are left out. A cell output whose library
# default is higher reads the lower limit too, which its own loads would break in any case.
set kit_slew_limit [sta::max_slew_check_limit]
if {[dict size $slew_limits] != 1 || abs([lindex $slew_limits 0] - $kit_slew_limit) > 0.01} {
    census_error "slew limits $slew_limits are not the kit's single limit of $kit_slew_limit"
}
set_max_transition [expr {$kit_slew_limit * (1.0 - $slew_margin_pct / 100.0)}] [current_design]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [plain_name [$inst getName]] 1 }
}
set margin_checks {}
dict for {pin check} [dict get [read_checks -max_slew -violators] slew] {
    if {[dict exists $macros [string range $pin 0 [expr {[string last / $pin] - 1}]]]} continue
    dict set margin_checks $pin $check
}
puts "repair_buffer_census: [dict size $margin_checks] pins over the slew limit less ${slew_margin_pct}%"

# Verdict of a net: over a limit, over it only with the margins, or within both
proc net_verdict {pins driver} {
    set slew_over 0
    set slew_margin 0
    set worst_slew 0.0
    set at ""
    foreach pin $pins {
        if {[dict exists $::slew_checks $pin]} { set slew_over 1 }
        if {[dict exists $::margin_checks $pin]} {
            set slew_margin 1
            set value [lindex [dict get $::margin_checks $pin] 1]
            if {$value > $worst_slew} { set worst_slew $value; set at $pin }
        }
    }
    set cap_ratio 0.0
    if {[dict exists $::cap_checks $driver]} {
        lassign [dict get $::cap_checks $driver] limit value
        if {$limit > 0} { set cap_ratio [expr {$value / $limit}] }
    }
    set cap_keep [expr {1.0 - $::cap_margin_pct / 100.0}]
    set cap_over [dict exists $::cap_over $driver]
    if {$slew_over || $cap_over} {
        set limit "over a limit"
    } elseif {$slew_margin || $cap_ratio > $cap_keep} {
        set limit "margin only"
    } else {
        set limit "within limits"
    }
    if {$slew_over || $cap_over} {
        set serves [expr {$slew_over && $cap_over ? "slew and capacitance" : ($slew_over ? "slew" : "capacitance")}]
    } elseif {$limit eq "margin only"} {
        set serves [expr {$slew_margin && $cap_ratio > $cap_keep ? "slew and capacitance" : ($slew_margin ? "slew" : "capacitance")}]
    } else {
        set serves none
    }
    return [list $limit $serves $worst_slew $cap_ratio $at]
}

set wire_capacitance [est::wire_signal_capacitance [sta::cmd_scene]]
set verdicts {}
dict for {root_name fields} $roots {
    set driver [dict get $fields driver]
    set pins [list $driver]
    foreach leaf [dict get $fields leaves] {
        lassign $leaf master pin inst
        lappend pins [expr {$master eq "port" ? $pin : "$inst/$pin"}]
    }
    lassign [net_verdict $pins $driver] limit serves worst_slew cap_ratio slew_pin
    set net [get_nets -quiet $root_name]
    if {$net eq ""} { census_error "no timing net $root_name" }
    set wire_um [expr {[$net wire_capacitance [sta::cmd_scene] max] / $wire_capacitance * 1e6}]
    dict set roots $root_name limit $limit
    dict set roots $root_name serves $serves
    dict set roots $root_name worst_slew $worst_slew
    dict set roots $root_name cap_ratio $cap_ratio
    dict set roots $root_name wire_um $wire_um
    dict set roots $root_name slew_pin $slew_pin
    dict set verdicts $limit [expr {[dict exists $verdicts $limit] ? [dict get $verdicts $limit] + 1 : 1}]
}
puts "repair_buffer_census: nets by verdict $verdicts"

# Tables for the report step
set buffer_table [open [file join $reports repair_buffers.tsv] w]
puts $buffer_table [join {buffer kind stage master root} \t]
dict for {name fields} $buffers {
    puts $buffer_table [join [list $name [dict get $fields kind] [dict get $fields stage] [dict get $fields master] \
        [plain_name [dict get $root_of $name]]] \t]
}
close $buffer_table

set net_table [open [file join $reports repair_nets.tsv] w]
puts $net_table [join {net driver driver_master source unit class fanout wire_um routed_um buffers worst_slew_ps cap_ratio \
    limit serves worst_pin} \t]
dict for {root_name fields} $roots {
    puts $net_table [join [list [plain_name $root_name] [dict get $fields driver] [dict get $fields driver_master] \
        [dict get $fields source] [dict get $fields unit] [dict get $fields class] [dict get $fields fanout] \
        [format %.1f [dict get $fields wire_um]] [format %.1f [dict get $fields routed_um]] \
        [llength [dict get $fields buffers]] [format %.1f [dict get $fields worst_slew]] \
        [format %.3f [dict get $fields cap_ratio]] [dict get $fields limit] [dict get $fields serves] \
        [dict get $fields slew_pin]] \t]
}
close $net_table

set summary [open [file join $reports repair_buffer_census.txt] w]
foreach channel [list stdout $summary] {
    puts $channel "layout $layout_stage, [dict size $buffers] repair buffers on [dict size $roots] nets"
    puts $channel [format "max_wire_length_um %.1f" [expr {$max_wire_length * 1e6}]]
    puts $channel "unbuffered slew_violations $slew_violations cap_violations $cap_violations"
    dict for {limit count} $verdicts { puts $channel "nets $limit $count" }
}
close $summary
puts "repair_buffer_census: PASS, every repair buffer has a stage and a net, and the limits read agree with the checker"
