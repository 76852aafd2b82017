# Port slacks of one corner through the flat layout (netlist and parasitics) or through the block's late and early
# timing models, one side a session, and on the model side their comparison
#
# VIEWS=DIR CORNER=slow|typical|fast SIDE=layout|model OUT=DIR [TOLERANCE_PS=3] openroad -exit scripts/model_agreement.tcl

foreach name {VIEWS CORNER SIDE OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "model_agreement: set VIEWS, CORNER, SIDE and OUT"
        exit 2
    }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 3.0}]
file mkdir $out
if {![info exists ::env(RESULTS)]} { set ::env(RESULTS) $out }
source flow/platform.tcl
source flow/timing_model.tcl

set corner_names {slow SS typical TT fast FF}
if {![dict exists $corner_names $corner] || $side ni {layout model}} {
    puts stderr "model_agreement: no corner $corner or side $side (corners: [dict keys $corner_names]; sides: layout, model)"
    exit 2
}
set name [dict get $corner_names $corner]
set netlist $views/$design.v
set parasitics $views/${design}_$name.spef
set abstract $views/$design.lef
set model $views/${design}_$name.lib
set early_model $views/${design}_${name}_early.lib
set layout_slacks $out/$corner.layout.txt
set inputs [list $netlist $parasitics]
if {$side eq "model"} { set inputs [list $netlist $abstract $model $early_model $layout_slacks] }
foreach path $inputs {
    if {![file readable $path]} {
        puts "model_agreement: FAIL: cannot read $path"
        exit 1
    }
}

# Port groups
set groups {
    delta_in        {input  {delta_valid[*] delta_queue[*] delta_length[*]}}
    delta_ready     {output {delta_ready}}
    event           {output {event_valid event_high event_queue[*] event_depth[*]}}
    config_in       {input  {config_in_valid config_in_data[*] config_node_id[*]}}
    config_out      {output {config_out_valid config_out_data[*]}}
    snapshot_ready  {input  {snapshot_ready}}
    snapshot_out    {output {snapshot_valid snapshot_first snapshot_last snapshot_data[*]}}
}

# Constraints of both sides
# The model has no register to take a port budget from, and write_timing_model sets the derates aside, so both
# sides take the functional budgets at the clock ports, without derates or drivers.
proc comparison_constraints {path} {
    set source [open constraints/func.sdc r]
    set text [string map [list {[info script]} [list [file normalize constraints/func.sdc]]] [read $source]]
    close $source
    set lines {}
    set budgets 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
        lappend lines $line
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl} $line]} {
            lappend lines {proc at_mean_arrival {clock} { return [list -clock $clock] }}
            incr budgets
        }
    }
    if {!$budgets} { error "constraints/func.sdc sources no signoff/sdc.tcl, so its budgets can't be moved to the clock ports" }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e29}]
}

# Setup and hold slack of each port of the groups, in ps
proc port_slacks {} {
    global groups
    set rows {}
    dict for {group entry} $groups {
        lassign $entry direction patterns
        foreach port [get_ports $patterns] {
            set setup [get_property $port slack_max]
            set hold [get_property $port slack_min]
            lappend rows [list $group [get_full_name $port] \
                [expr {[finite $setup] ? $setup : "none"}] [expr {[finite $hold] ? $hold : "none"}]]
        }
    }
    return $rows
}

proc write_rows {path rows} {
    set channel [open $path w]
    foreach row $rows { puts $channel $row }
    close $channel
}

proc read_rows {path} {
    set channel [open $path r]
    set rows [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $rows
}

# Worst setup port of each group on the layout side
proc group_worst {rows} {
    set worst {}
    foreach row $rows {
        lassign $row group port setup
        if {$setup eq "none"} continue
        if {![dict exists $worst $group] || $setup < [lindex [dict get $worst $group] 1]} {
            dict set worst $group [list $port $setup]
        }
    }
    return $worst
}

# One path of each group, the group's worst on the layout side, written out in full
proc report_group_paths {path worst} {
    global groups
    close [open $path w]
    dict for {group entry} $worst {
        lassign $entry port
        set channel [open $path a]
        puts $channel "Group $group, port $port"
        close $channel
        foreach check {max min} {
            report_checks -through [get_ports $port] -path_delay $check -format full_clock_expanded \
                -fields {slew cap} -digits 2 -group_path_count 1 >> $path
        }
    }
}

set ::clock_tree_built 1
set constraints $out/$corner.constraints.sdc
comparison_constraints $constraints

if {$side eq "layout"} {
    read_kit_lefs
    read_kit_libs $corner
    read_verilog $netlist
    link_design $design
    read_spef $parasitics
    read_sdc $constraints
    set rows [port_slacks]
    write_rows $layout_slacks $rows
    report_group_paths $out/$corner.layout.paths.txt [group_worst $rows]
    puts "model_agreement: $corner layout side, [llength $rows] ports timed"
    exit 0
}

# Model side, the model under a wrapper with the block's ports
# The late model times setup and the early model hold, as a top level reads them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
read_liberty -max $model
read_liberty -min $early_model
set wrapper $out/$corner.wrapper.v
set ports [netlist_ports $netlist]
set channel [open $wrapper w]
puts $channel "module ${design}_model ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
    lassign $port direction range port_name
    puts $channel "  $direction [string trim "$range $port_name"];"
}
puts $channel "  $design block ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_model
read_sdc $constraints

set failures {}
foreach {view path} [list model $model "early model" $early_model] {
    lassign [model_arcs $path] arcs clocks
    foreach clock [model_missing_clocks $arcs $clocks {core_clk telemetry_clk}] {
        lappend failures "the $view lacks clock $clock"
    }
}

set model_rows [port_slacks]
write_rows $out/$corner.model.txt $model_rows
set layout_rows [read_rows $layout_slacks]
set worst [group_worst $layout_rows]
report_group_paths $out/$corner.model.paths.txt $worst

# Comparison
set model_slacks {}
foreach row $model_rows { dict set model_slacks [lindex $row 1] [lrange $row 2 3] }
set largest {}
set worst_port {}
foreach row $layout_rows {
    lassign $row group port layout_setup layout_hold
    if {![dict exists $model_slacks $port]} {
        lappend failures "$port: no such port on the model"
        continue
    }
    lassign [dict get $model_slacks $port] model_setup model_hold
    foreach {check layout_value model_value} [list setup $layout_setup $model_setup hold $layout_hold $model_hold] {
        if {$layout_value eq "none" && $model_value eq "none"} continue
        if {$layout_value eq "none" || $model_value eq "none"} {
            set view [expr {$check eq "hold" ? "early model" : "model"}]
            lappend failures "$port $check: [expr {$layout_value eq "none" ? "untimed in the layout" : "no arc in the $view"}]"
            continue
        }
        set difference [expr {$model_value - $layout_value}]
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s: model %.1f ps, layout %.1f ps, %+.1f ps apart" \
                $port $check $model_value $layout_value $difference]
        }
        if {![dict exists $largest $group $check] || abs($difference) > abs([dict get $largest $group $check])} {
            dict set largest $group $check $difference
        }
        if {![dict exists $worst_port $check] || abs($difference) > abs([lindex [dict get $worst_port $check] 3])} {
            dict set worst_port $check [list $port $model_value $layout_value $difference]
        }
    }
}

set summary [list "model_agreement: $corner corner, setup and hold slack in ps, layout against late and early model"]
lappend summary [format "%-15s %-22s %9s %9s %7s %7s %9s %9s %7s %7s" group "worst setup port" layout model diff \
    "max|d|" "hold lay" "hold mod" diff "max|d|"]
dict for {group entry} $worst {
    lassign $entry port
    set layout_values [lrange [lsearch -exact -inline -index 1 $layout_rows $port] 2 3]
    set model_values [dict get $model_slacks $port]
    set cells [list $group $port]
    foreach check {setup hold} index {0 1} {
        set layout_value [lindex $layout_values $index]
        set model_value [lindex $model_values $index]
        if {![dict exists $largest $group $check] || $layout_value eq "none" || $model_value eq "none"} {
            lappend cells - - - -
            continue
        }
        lappend cells [format %.1f $layout_value] [format %.1f $model_value] \
            [format %+.1f [expr {$model_value - $layout_value}]] [format %.1f [expr {abs([dict get $largest $group $check])}]]
    }
    lappend summary [format "%-15s %-22s %9s %9s %7s %7s %9s %9s %7s %7s" {*}$cells]
}

if {[llength $worst] != 2 * [dict size $groups]} {
    foreach group [dict keys $groups] {
        if {![dict exists $worst $group]} { lappend failures "group $group: no timed port in the layout" }
    }
}

# Worst port of each check, for the verdict
set worst_text {}
foreach check {setup hold} {
    if {![dict exists $worst_port $check]} {
        lappend worst_text "no $check compared"
        continue
    }
    lassign [dict get $worst_port $check] port model_value layout_value difference
    lappend worst_text [format "worst %s %s, model %.1f ps, layout %.1f ps, %+.1f ps" \
        $check $port $model_value $layout_value $difference]
}
if {![dict exists $worst_port setup] || ![dict exists $worst_port hold]} {
    lappend failures "setup and hold were not both compared"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { lappend summary "model_agreement: $failure" }
    lappend summary "model_agreement: FAIL: $corner corner, [llength $failures] disagreements; [join $worst_text {; }]"
} else {
    set passed "[llength $layout_rows] ports within ${tolerance} ps for setup and hold"
    lappend summary "model_agreement: PASS: $corner corner, $passed; [join $worst_text {; }]"
}
set channel [open $out/$corner.agreement.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
exit [expr {[llength $failures] > 0}]
