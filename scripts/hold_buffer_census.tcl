# Hold cells of one stage by the endpoint they delay: the resizer's hold buffers (holdN) and the endpoint delay
# cells (hold_pin_N), sorted by endpoint class and design unit, with the skew and corner behind them
#
# HOLD_CENSUS_STAGE names the stage, 4_cts when unset, or an ECO stage such as 7_eco. RESULTS is a folder of its
# own that holds or links the stage's database and the build's logs folder (4_cts also takes cts.log beside the
# database), and for an ECO stage its SPEF. The census goes to RESULTS/reports/hold_buffer_census.txt and one line
# an endpoint to RESULTS/reports/hold_buffer_endpoints.tsv, with the stage in both names for a stage other than 4_cts:
#   HOLD_CENSUS_STAGE=7_eco FLOW_HOME=/opt/orfs/flow RESULTS=/path/to/folder \
#     openroad -no_init -no_splash -threads 2 -exit scripts/hold_buffer_census.tcl
# The session loads the tree stage as flow/cts.tcl leaves it, and an ECO stage with its extraction at both corners.

source flow/platform.tcl

# The tree stage's margins by class, as flow/settings.tcl gives them to the repair
set class_margins [dict create \
    "scan shift Q to SI" $cts_hold_margins(base) "functional D" $cts_hold_margins(functional) \
    "macro pin" $cts_hold_margins(macro) "macro pin from an input port" $cts_hold_margins(macro) \
    "D from an input port" $cts_hold_margins(input) "scan input from scan_in" $cts_hold_margins(input)]
set skew_sample 5
set fanout_limit 400

proc census_error {message} {
    puts "hold_buffer_census: FAIL $message"
    error "hold_buffer_census: $message"
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set stage 4_cts
if {[info exists ::env(HOLD_CENSUS_STAGE)] && $::env(HOLD_CENSUS_STAGE) ne ""} { set stage $::env(HOLD_CENSUS_STAGE) }
set suffix [expr {$stage eq "4_cts" ? "" : "_$stage"}]
set log_folder [file join $results logs]

# ECO rounds in build order, 7_eco last
proc eco_round {name} {
    if {$name eq "7_eco"} { return 1000000 }
    if {[regexp {^7_([0-9]+)_eco$} $name -> round]} { return $round }
    return -1
}

proc stage_log {name} {
    global results log_folder
    set candidates [list [file join $log_folder $name.log]]
    if {$name eq "4_cts"} { set candidates [linsert $candidates 0 [file join $results cts.log]] }
    foreach path $candidates {
        if {[file exists $path]} { return $path }
    }
    census_error "no log of $name in $results"
}

# Stages whose logs count the hold cells
if {$stage eq "4_cts"} {
    set repair_stages {4_cts}
} elseif {[eco_round $stage] > 0} {
    set rounds {}
    foreach path [glob -nocomplain -directory $log_folder 7_*eco.log] {
        set name [file rootname [file tail $path]]
        if {[eco_round $name] > 0 && [eco_round $name] <= [eco_round $stage]} { lappend rounds $name }
    }
    set rounds [lsort -command {apply {{a b} { expr {[eco_round $a] - [eco_round $b]} }}} $rounds]
    if {[lindex $rounds end] ne $stage} { census_error "no log of $stage in $log_folder" }
    set repair_stages [list 4_cts 5_1_grt {*}$rounds]
    set spef_path [file join $results $stage.spef]
    if {![file exists $spef_path]} { census_error "no extraction $stage.spef in $results" }
    # Any other log that made hold cells would leave the sums short
    foreach path [glob -nocomplain -directory $log_folder *.log] {
        set name [file rootname [file tail $path]]
        if {$name in $repair_stages || [eco_round $name] > [eco_round $stage]} continue
        if {[regexp {RSZ-0032|repair_hold_at_pins: round} [read_text $path]]} {
            census_error "$name.log makes hold cells that the census does not count"
        }
    }
} else {
    census_error "no census for stage $stage, only for 4_cts and the ECO stages"
}

# Counts from the stage logs
# The resizer's RSZ-0032 line under-reports when it backs out a hold buffer that cost setup, since it then sets
# its count to zero: on release 1.0.1's build the first ECO round printed 217 hold buffers and made 1,235. The
# buffers of a stage are therefore what its stage lines' cell count leaves after the other cells that the log
# reports between them, and the printed figure is kept beside it.
set stage_line {^(\S+):  slow setup \S+ ps \(tns \S+\), hold (\S+) ps \(tns \S+\)  fast setup \S+ ps \(tns \S+\), hold (\S+) ps \(tns \S+\)  cells (\d+), area \S+ um2$}

proc log_sum {pattern text} {
    set total 0
    foreach {line count} [regexp -all -inline -line $pattern $text] { incr total $count }
    return $total
}

proc stage_counts {name} {
    global stage_line
    set text [read_text [stage_log $name]]
    set found [regexp -all -inline -indices -line $stage_line $text]
    set resizer_buffers [log_sum {RSZ-0032\] Inserted (\d+) hold buffers} $text]
    set delay_cells [log_sum {^repair_hold_at_pins: round \d+, \d+ pins short of \S+ ps, (\d+) delay cells$} $text]
    if {[llength $found] == 5 && [regexp -line {^eco: \S+ meets the .* unchanged$} $text]} {
        if {$resizer_buffers || $delay_cells} { census_error "$name.log makes hold cells in a round that changed nothing" }
        return [dict create resizer 0 buffers 0 delay 0 added 0]
    }
    if {[llength $found] < 10} { census_error "$name.log has no stage lines around its repair" }
    lassign [lindex $found 0] first_start
    lassign [lindex $found end-4] last_start last_end
    lassign [lindex $found 4] count_start count_end
    set first_cells [string range $text $count_start $count_end]
    lassign [lindex $found end] count_start count_end
    set added [expr {[string range $text $count_start $count_end] - $first_cells}]
    set span [string range $text $first_start $last_end]
    set other [expr {[log_sum {RSZ-0038\] Inserted (\d+) buffers in} $span] + [log_sum {RSZ-0040\] Inserted (\d+) buffers} $span] \
        + [log_sum {RSZ-0045\] Inserted (\d+) buffers} $span] + [log_sum {RSZ-0049\] Cloned (\d+) instances} $span] \
        + [log_sum {^eco: (\d+) clock tree edits} $span] - [log_sum {RSZ-0059\] Removed (\d+) buffers} $span]}]
    set span_resizer [log_sum {RSZ-0032\] Inserted (\d+) hold buffers} $span]
    set span_delay [log_sum {^repair_hold_at_pins: round \d+, \d+ pins short of \S+ ps, (\d+) delay cells$} $span]
    if {$span_resizer != $resizer_buffers || $span_delay != $delay_cells} {
        census_error "$name.log makes hold cells outside its stage lines"
    }
    set buffers [expr {$added - $other - $delay_cells}]
    if {$buffers < $resizer_buffers} {
        census_error "$name.log adds $added cells, which leaves $buffers hold buffers against the $resizer_buffers it reports"
    }
    return [dict create resizer $resizer_buffers buffers $buffers delay $delay_cells added $added]
}

set logged {}
set logged_buffers 0
set logged_delay_cells 0
foreach name $repair_stages {
    set counts [stage_counts $name]
    dict set logged $name $counts
    incr logged_buffers [dict get $counts buffers]
    incr logged_delay_cells [dict get $counts delay]
}

# Worst hold that the flow read on the layout
# A routed round prints its stage line in its last routing attempt's log. A round whose layout met its triggers
# copied the stage before it, whose timing the round printed as its own _before line on the same extraction.
proc layout_figure {name} {
    global log_folder stage_line
    set sources {}
    if {$name eq "4_cts"} {
        lappend sources [stage_log 4_cts] $name
    } else {
        set attempts [lsort -dictionary [glob -nocomplain -directory $log_folder ${name}_route_*.log]]
        foreach path [lreverse $attempts] { lappend sources $path $name }
        set round_text [read_text [stage_log $name]]
        if {[regexp -line "^eco: \\S+ meets the .* $name is (\\S+) unchanged\$" $round_text]} {
            lappend sources [stage_log $name] ${name}_before
        }
    }
    foreach {path line_name} $sources {
        set figure ""
        foreach {line found slow fast cells} [regexp -all -inline -line $stage_line [read_text $path]] {
            if {$found eq $line_name} { set figure [list $slow $fast [file tail $path] $line_name] }
        }
        if {$figure ne ""} { return $figure }
    }
    census_error "no stage line for the $name layout in its logs"
}
lassign [layout_figure $stage] logged_slow_hold logged_fast_hold figure_log figure_line

read_kit_libs {slow fast}
read_db [checkpoint $stage]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells in the database
# The resizer names its hold buffers holdN, and repair_hold_at_pins names its delay cells hold_pin_N; no other
# cell starts with hold.
set hold_cells {}
set cell_kind {}
set cell_area {}
set masters {}
set master_area {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set kind buffer
    } elseif {[regexp {^hold_pin_[0-9]+$} $name]} {
        set kind delay
    } elseif {[string match hold* $name]} {
        census_error "cell $name is neither a hold buffer nor a delay cell"
    } else {
        continue
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend hold_cells $inst
    dict set cell_kind $name $kind
    dict set cell_area $name $area
    dict set master_area [$master getName] $area
    set key [list [$master getName] $kind]
    dict set masters $key [expr {[dict exists $masters $key] ? [dict get $masters $key] + 1 : 1}]
}
set found_buffers [llength [lmap inst $hold_cells { if {[dict get $cell_kind [$inst getName]] ne "buffer"} continue; set inst }]]
set found_delay_cells [expr {[llength $hold_cells] - $found_buffers}]
puts "hold_buffer_census: $found_buffers hold buffers and $found_delay_cells delay cells in [checkpoint $stage]"
dict for {name counts} $logged {
    puts [format "hold_buffer_census: %s.log, %d hold buffers (resizer's count %d) and %d delay cells of %d cells added" \
        $name [dict get $counts buffers] [dict get $counts resizer] [dict get $counts delay] [dict get $counts added]]
}
if {$found_buffers != $logged_buffers || $found_delay_cells != $logged_delay_cells} {
    census_error "database holds $found_buffers hold buffers and $found_delay_cells delay cells, the logs $logged_buffers and $logged_delay_cells"
}

# Timing as the stage leaves it
set_kit_rc
set ::clock_tree_built 1
if {$stage eq "4_cts"} {
    # The constraints are read twice, as in the stage, so that the port budgets' reference register is chosen on
    # the estimated tree rather than on bare wires.
    set_wire_rc -clock -layer M5
    read_mode_constraints func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    read_mode_constraints func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    # Both corners read the stage's extraction ahead of the constraints, as an ECO round reads its stage. The
    # round's placement estimate is left out, since every net of a routed stage is extracted and the estimate
    # cost 0.5 GB without moving the worst hold.
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef_path
    }
    read_mode_constraints func
}

set corners [sta::scenes]
set stage_hold {}
foreach corner $corners {
    dict set stage_hold $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
}
puts [format "hold_buffer_census: worst hold slow %.1f ps, fast %.1f ps (%s in %s: %s, %s)" \
    [dict get $stage_hold slow] [dict get $stage_hold fast] $figure_line $figure_log $logged_slow_hold $logged_fast_hold]
if {abs([dict get $stage_hold slow] - $logged_slow_hold) > 0.5 || abs([dict get $stage_hold fast] - $logged_fast_hold) > 0.5} {
    census_error "session hold differs from the stage log by more than 0.5 ps"
}

# Cell kinds by master
proc is_buffer {master} { return [regexp {^(BUF|HB)} [$master getName]] }
proc is_sequential {master} {
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

# Database names escape the brackets that timing names leave bare
proc timing_name {name} { return [string map [list "\\\[" "\[" "\\\]" "\]"] $name] }

proc db_inst {pin} { return [[sta::sta_to_db_pin $pin] getInst] }

proc pin_instance_name {name} { return [string range $name 0 [expr {[string last / $name] - 1}]] }

# Endpoints reached from a hold cell: through buffers, and through logic up to a limit of pins
proc cell_endpoints {inst} {
    set endpoints {}
    set through_logic 0
    set pending [list [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]]
    set seen {}
    while {[llength $pending] && [llength $endpoints] < $::fanout_limit} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[is_sequential $master]} {
                lappend endpoints "[timing_name [$load getName]]/[[$iterm getMTerm] getName]"
                continue
            }
            if {![is_buffer $master]} { set through_logic 1 }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return [list [lsort -unique $endpoints] $through_logic]
}

set reach {}
set logic_cells 0
set endpoint_pins {}
foreach inst $hold_cells {
    lassign [cell_endpoints $inst] endpoints through_logic
    dict set reach [$inst getName] $endpoints
    if {$through_logic} { incr logic_cells }
    foreach endpoint $endpoints { dict set endpoint_pins $endpoint 1 }
}
puts "hold_buffer_census: [dict size $endpoint_pins] endpoint pins reached, $logic_cells hold cells reach them through logic"

# Clock branch of a register: the clock gate above its pin, or free when the tree reaches it from the port
set branch_cache {}
proc clock_branch {pin} {
    global branch_cache
    set clock_iterm [sta::sta_to_db_pin $pin]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { return none }
    set net [$clock_iterm getNet]
    set start [$net getName]
    if {[dict exists $branch_cache $start]} { return [dict get $branch_cache $start] }
    set branch free
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { set branch [timing_name [[$driver getInst] getName]]; break }
        set input ""
        foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    dict set branch_cache $start $branch
    return $branch
}

# Clock latency of a clock pin at a corner, midway between early and late, in ps
set latency_cache {}
proc clock_latency {pin corner} {
    global latency_cache
    set name [get_full_name $pin]
    if {![dict exists $latency_cache $name]} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 2] ne "rise"} continue
                dict lappend times [lindex $key 1] $time
            }
        }
        set found {}
        dict for {key values} $times {
            dict set found $key [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        }
        dict set latency_cache $name $found
    }
    set found [dict get $latency_cache $name]
    if {![dict exists $found $corner]} { return "" }
    return [dict get $found $corner]
}

# Clock pin of the register or macro that starts a path
proc launch_clock_pin {pin} {
    if {[get_property $pin is_clock]} { return $pin }
    foreach iterm [[db_inst $pin] getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK rclk}} {
            return [sta::find_pin "[pin_instance_name [get_full_name $pin]]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

# Reference registers of the port budgets
set references {}
foreach clock {core_clk telemetry_clk} {
    set options [port_reference $clock]
    set index [lsearch $options -reference_pin]
    if {$index >= 0} { dict set references $clock [lindex $options [expr {$index + 1}]] }
}

# Worst hold path at each endpoint and corner, with the delay that the hold cells add on it
set pins {}
foreach name [dict keys $endpoint_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { census_error "no timing pin $name" }
    dict set endpoint_pins $name $pin
    lappend pins $pin
}
set paths {}
set on_path {}
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $pins -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set added 0.0
        set previous ""
        set cells {}
        foreach point [get_property $path points] {
            set inst_name [pin_instance_name [get_full_name [get_property $point pin]]]
            if {[dict exists $cell_kind $inst_name] && $previous ne "" && [lindex $previous 0] eq $inst_name} {
                set added [expr {$added + [get_property $point arrival] - [lindex $previous 1]}]
                lappend cells $inst_name
            }
            set previous [list $inst_name [get_property $point arrival]]
        }
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        dict set paths $endpoint $corner [dict create start [get_full_name $start] \
            start_is_port [expr {[get_property $start direction] eq "input" && ![string match */* [get_full_name $start]]}] \
            clock [get_full_name [get_property $path endpoint_clock]] slack $slack added $added \
            capture_clock_pin [get_property $path endpoint_clock_pin] start_pin $start]
        foreach cell $cells {
            dict lappend on_path $cell [list $endpoint $corner [expr {$slack - $added}]]
        }
    }
}
puts "hold_buffer_census: [dict size $paths] endpoints with a hold path"

# Endpoint class
proc endpoint_class {endpoint} {
    global endpoint_pins paths
    set pin [string range $endpoint [expr {[string last / $endpoint] + 1}] end]
    set master [[db_inst [dict get $endpoint_pins $endpoint]] getMaster]
    set from_port 0
    if {[dict exists $paths $endpoint]} {
        dict for {corner path} [dict get $paths $endpoint] {
            if {[dict get $path start_is_port]} { set from_port 1 }
        }
    }
    if {[$master isBlock]} { return [expr {$from_port ? "macro pin from an input port" : "macro pin"}] }
    if {[string match ICG* [$master getName]]} {
        return [expr {$pin eq "SE" ? "scan enable" : "clock-gate enable"}]
    }
    switch -- $pin {
        SI { return [expr {$from_port ? "scan input from scan_in" : "scan shift Q to SI"}] }
        SE { return "scan enable" }
        D { return [expr {$from_port ? "D from an input port" : "functional D"}] }
    }
    return "other ($pin)"
}

proc design_unit {endpoint} {
    set parts [split [pin_instance_name $endpoint] .]
    if {[llength $parts] < 2} { return "top level" }
    set unit [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
    if {[string match g_* $unit]} { append unit .[lindex $parts 1] }
    return $unit
}

# Slack without the hold cells is the path's slack less the delay of the hold cells on it; the lighter load on
# the driver without them is not counted.

# Each cell goes to one endpoint: the one with the least slack, without the hold cells, among the worst paths
# through it, or else among the endpoints it reaches.
proc bare_slack {endpoint} {
    global paths corners
    set low Inf
    set corner_needed ""
    if {![dict exists $paths $endpoint]} { return [list Inf ""] }
    foreach corner $corners {
        if {![dict exists $paths $endpoint $corner]} continue
        set path [dict get $paths $endpoint $corner]
        set value [expr {[dict get $path slack] - [dict get $path added]}]
        if {$value < $low} { set low $value; set corner_needed $corner }
    }
    return [list $low $corner_needed]
}

set owner {}
set unplaced 0
foreach inst $hold_cells {
    set name [$inst getName]
    set candidates {}
    if {[dict exists $on_path $name]} {
        set candidates [lsort -unique [lmap entry [dict get $on_path $name] { lindex $entry 0 }]]
    } else {
        set candidates [dict get $reach $name]
    }
    set best ""
    set best_slack Inf
    foreach endpoint $candidates {
        set slack [lindex [bare_slack $endpoint] 0]
        if {$best eq "" || $slack < $best_slack} { set best $endpoint; set best_slack $slack }
    }
    if {$best eq ""} { incr unplaced }
    dict set owner $name $best
}

# Totals by class and unit
set classes {}
set units {}
set endpoint_info {}
set owned {}
foreach inst $hold_cells {
    set name [$inst getName]
    set endpoint [dict get $owner $name]
    set kind [dict get $cell_kind $name]
    set area [dict get $cell_area $name]
    if {$endpoint eq ""} {
        set class "no endpoint"
        set unit "none"
    } else {
        set class [endpoint_class $endpoint]
        set unit [design_unit $endpoint]
        dict set endpoint_info $endpoint $class
        dict incr owned $endpoint
    }
    foreach {table key} [list classes $class units $unit] {
        foreach field [list $kind ${kind}_area] value [list 1 $area] {
            set total [expr {[dict exists [set $table] $key $field] ? [dict get [set $table] $key $field] : 0}]
            dict set $table $key $field [expr {$total + $value}]
        }
    }
}

# Endpoints by class: skew, gating, the corner that needed the cells and whether skew alone explains the miss
set stats {}
set samples {}
proc bump {class field {value 1}} {
    global stats
    set key [list $class $field]
    dict set stats $key [expr {[dict exists $stats $key] ? [dict get $stats $key] + $value : $value}]
}
proc stat {class field {default 0}} {
    global stats
    set key [list $class $field]
    return [expr {[dict exists $stats $key] ? [dict get $stats $key] : $default}]
}
set endpoint_table [open [file join $reports hold_buffer_endpoints$suffix.tsv] w]
puts $endpoint_table [join {endpoint class unit cells corner bare_slack_ps skew_ps capture_branch launch_branch distance_um start} \t]
dict for {endpoint class} $endpoint_info {
    bump $class endpoints
    lassign [bare_slack $endpoint] bare corner
    if {$corner eq ""} continue
    bump $class "corner $corner"
    set path [dict get $paths $endpoint $corner]
    set capture_pin [dict get $path capture_clock_pin]
    if {[dict get $path start_is_port]} {
        set clock [dict get $path clock]
        if {![dict exists $references $clock]} continue
        set launch_pin [dict get $references $clock]
    } else {
        set launch_pin [launch_clock_pin [dict get $path start_pin]]
        if {$launch_pin eq "" || $launch_pin eq "NULL"} continue
    }
    set capture [clock_latency $capture_pin $corner]
    set launch [clock_latency $launch_pin $corner]
    if {$capture eq "" || $launch eq ""} continue
    set skew [expr {$capture - $launch}]
    dict lappend stats [list $class skews] $skew
    dict lappend stats [list $class bares] $bare
    set capture_branch [clock_branch $capture_pin]
    set launch_branch [clock_branch $launch_pin]
    if {$capture_branch ne "free" && $launch_branch eq "free"} {
        bump $class "gated capture, free launch"
        bump $class "cells gated capture, free launch" [dict get $owned $endpoint]
    }
    set hold_margin [expr {[dict exists $class_margins $class] ? [dict get $class_margins $class] : $cts_hold_margins(base)}]
    if {$bare + $skew >= $hold_margin} {
        bump $class "skew alone"
        bump $class "cells skew alone" [dict get $owned $endpoint]
    }
    lassign [[sta::sta_to_db_pin $capture_pin] getAvgXY] found x0 y0
    lassign [[sta::sta_to_db_pin $launch_pin] getAvgXY] found x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts $endpoint_table [join [list $endpoint $class [design_unit $endpoint] [dict get $owned $endpoint] $corner \
        [format %.1f $bare] [format %.1f $skew] $capture_branch $launch_branch [format %.1f $distance] \
        [get_full_name [dict get $path start_pin]]] \t]
    if {[llength [dict get $stats [list $class skews]]] <= $skew_sample} {
        dict lappend samples $class [format "%s from %s, %s skew %.1f ps, slack without hold cells %.1f ps, %s capture" \
            $endpoint [get_full_name [dict get $path start_pin]] $corner $skew $bare $capture_branch]
    }
}

close $endpoint_table

# Sums must add up to the cells found
foreach table {classes units} {
    foreach kind {buffer delay} total [list $found_buffers $found_delay_cells] {
        set sum 0
        dict for {key fields} [set $table] {
            if {[dict exists $fields $kind]} { incr sum [dict get $fields $kind] }
        }
        if {$sum != $total} { census_error "$table total $sum of kind $kind against $total cells" }
    }
}
set area_sum 0.0
dict for {name area} $cell_area { set area_sum [expr {$area_sum + $area}] }
set class_area 0.0
dict for {key fields} $classes {
    foreach kind {buffer delay} {
        if {[dict exists $fields ${kind}_area]} { set class_area [expr {$class_area + [dict get $fields ${kind}_area]}] }
    }
}
if {abs($class_area - $area_sum) > 0.01} { census_error "class area $class_area against $area_sum um2" }

# Report
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
proc field {fields name} { return [expr {[dict exists $fields $name] ? [dict get $fields $name] : 0}] }

set report [open [file join $reports hold_buffer_census$suffix.txt] w]
foreach channel [list stdout $report] {
    puts $channel [format "hold cells: %d buffers and %d delay cells, %.1f um2, in %d of %d endpoints' cones, %d through logic, %d without an endpoint" \
        $found_buffers $found_delay_cells $area_sum [dict size $endpoint_info] [dict size $endpoint_pins] $logic_cells $unplaced]
    puts $channel "master | hold buffers | delay cells | area um2"
    foreach master [lsort -unique [lmap key [dict keys $masters] { lindex $key 0 }]] {
        set counts [lmap kind {buffer delay} { expr {[dict exists $masters [list $master $kind]] ? [dict get $masters [list $master $kind]] : 0} }]
        set area [expr {[tcl::mathop::+ {*}$counts] * [dict get $master_area $master]}]
        puts $channel [format "%s | %d | %d | %.1f" $master {*}$counts $area]
    }
    puts $channel "stage log | hold buffers | resizer's count | delay cells | cells added"
    dict for {name counts} $logged {
        puts $channel [format "%s | %d | %d | %d | %d" $name [dict get $counts buffers] [dict get $counts resizer] \
            [dict get $counts delay] [dict get $counts added]]
    }
    puts $channel "class | buffers | delay cells | area um2 | endpoints | slow | fast | gated capture, free launch (cells) | skew alone (cells) | skew p10/p50/p90 ps | bare slack p50 ps"
    foreach class [lsort [dict keys $classes]] {
        set fields [dict get $classes $class]
        set skews [stat $class skews {}]
        set bares [stat $class bares {}]
        set spread [expr {[llength $skews] ? [format "%.0f/%.0f/%.0f" [percentile $skews 0.1] [percentile $skews 0.5] \
                                                  [percentile $skews 0.9]] : "-"}]
        set middle [expr {[llength $bares] ? [format "%.0f" [percentile $bares 0.5]] : "-"}]
        puts $channel [format "%s | %d | %d | %.1f | %d | %d | %d | %d (%d) | %d (%d) | %s | %s" $class [field $fields buffer] \
            [field $fields delay] [expr {[field $fields buffer_area] + [field $fields delay_area]}] [stat $class endpoints] \
            [stat $class "corner slow"] [stat $class "corner fast"] [stat $class "gated capture, free launch"] \
            [stat $class "cells gated capture, free launch"] [stat $class "skew alone"] [stat $class "cells skew alone"] \
            $spread $middle]
    }
    puts $channel "unit | buffers | delay cells | area um2"
    foreach unit [lsort [dict keys $units]] {
        set fields [dict get $units $unit]
        puts $channel [format "%s | %d | %d | %.1f" $unit [field $fields buffer] [field $fields delay] \
            [expr {[field $fields buffer_area] + [field $fields delay_area]}]]
    }
    dict for {class lines} $samples {
        foreach line $lines { puts $channel "sample $class: $line" }
    }
}
close $report
puts "hold_buffer_census: PASS, class and unit totals add up to the cells found"
