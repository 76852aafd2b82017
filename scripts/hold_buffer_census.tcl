# Hold cells of the tree stage by the endpoint they delay: the resizer's hold buffers (holdN) and the endpoint
# delay cells (hold_pin_N) of 4_cts, sorted by endpoint class and design unit, with the skew and corner behind them
#
# RESULTS is a folder of its own that holds or links the stage's 4_cts.odb and cts.log; the census goes to
# RESULTS/reports/hold_buffer_census.txt and one line an endpoint to RESULTS/reports/hold_buffer_endpoints.tsv:
#   FLOW_HOME=/opt/orfs/flow RESULTS=/path/to/folder openroad -no_init -no_splash -threads 2 -exit scripts/hold_buffer_census.tcl
# The session loads the stage as flow/cts.tcl leaves it: both corners, the func constraints against the built tree
# and the placement estimate.

source flow/platform.tcl

set hold_margin 15.0
set skew_sample 5
set fanout_limit 400

proc census_error {message} {
    puts "hold_buffer_census: FAIL $message"
    error "hold_buffer_census: $message"
}

# Counts from the stage's log
set log_path [file join $results cts.log]
if {![file exists $log_path]} { census_error "no cts.log in $results" }
set channel [open $log_path r]
set log_text [read $channel]
close $channel
if {![regexp {Inserted (\d+) hold buffers} $log_text -> logged_buffers]} { census_error "cts.log has no hold buffer count" }
if {![regexp {cts: (\d+) delay cells at hold endpoints} $log_text -> logged_delay_cells]} {
    census_error "cts.log has no delay cell count"
}
if {![regexp {\n4_cts:  slow setup \S+ ps \(tns \S+\), hold (\S+) ps .* fast setup \S+ ps \(tns \S+\), hold (\S+) ps} \
          $log_text -> logged_slow_hold logged_fast_hold]} {
    census_error "cts.log has no 4_cts stage line"
}

read_kit_libs {slow fast}
read_db [checkpoint 4_cts]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells in the database
# The resizer names its hold buffers holdN, and repair_hold_at_pins names its delay cells hold_pin_N; no other
# cell of the stage starts with hold.
set hold_cells {}
set cell_kind {}
set cell_area {}
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set kind buffer
    } elseif {[regexp {^hold_pin_[0-9]+$} $name]} {
        set kind delay
    } else {
        continue
    }
    set master [$inst getMaster]
    lappend hold_cells $inst
    dict set cell_kind $name $kind
    dict set cell_area $name [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr masters [list $kind [$master getName]]
}
set found_buffers [llength [lmap inst $hold_cells { if {[dict get $cell_kind [$inst getName]] ne "buffer"} continue; set inst }]]
set found_delay_cells [expr {[llength $hold_cells] - $found_buffers}]
puts "hold_buffer_census: $found_buffers hold buffers and $found_delay_cells delay cells in [checkpoint 4_cts]"
if {$found_buffers != $logged_buffers || $found_delay_cells != $logged_delay_cells} {
    census_error "database holds $found_buffers hold buffers and $found_delay_cells delay cells, the log $logged_buffers and $logged_delay_cells"
}

# Timing as the stage leaves it
# The constraints are read twice, as in the stage, so that the port budgets' reference register is chosen on the
# estimated tree rather than on bare wires.
set_kit_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corners [sta::scenes]
set stage_hold {}
foreach corner $corners {
    dict set stage_hold $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
}
puts [format "hold_buffer_census: worst hold slow %.1f ps, fast %.1f ps (stage log %s, %s)" \
    [dict get $stage_hold slow] [dict get $stage_hold fast] $logged_slow_hold $logged_fast_hold]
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
set endpoint_table [open [file join $reports hold_buffer_endpoints.tsv] w]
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

set report [open [file join $reports hold_buffer_census.txt] w]
foreach channel [list stdout $report] {
    puts $channel [format "hold cells: %d buffers and %d delay cells, %.1f um2, in %d of %d endpoints' cones, %d through logic, %d without an endpoint" \
        $found_buffers $found_delay_cells $area_sum [dict size $endpoint_info] [dict size $endpoint_pins] $logic_cells $unplaced]
    dict for {key count} $masters { puts $channel "master [lindex $key 0] [lindex $key 1] $count" }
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
