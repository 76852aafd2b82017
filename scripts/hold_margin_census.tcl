# Hold slack at every hold endpoint of one stage, and the change from a repair stage to the final layout by
# endpoint class, for choosing the hold margins of the tree and global-route stages
#
# One session a database, each writing RESULTS/reports/hold_margin_<stage>.tsv, then one session that joins them:
#   HOLD_DATABASE=/abs/4_cts.odb HOLD_LOG=/abs/4_cts.log HOLD_ESTIMATE=placement \
#     FLOW_HOME=/opt/orfs/flow RESULTS=/scratch openroad -no_init -no_splash -threads 2 -exit scripts/hold_margin_census.tcl
#   HOLD_JOIN="4_cts 5_1_grt 7_eco" FLOW_HOME=/opt/orfs/flow RESULTS=/scratch openroad ... scripts/hold_margin_census.tcl

source flow/platform.tcl

set corner_names {slow fast}
set near_margin_ps 25.0
set worse_limit_ps -10.0
set short_share 0.005
set sample_count 8

proc census_fail {message} {
    puts "hold_margin_census: FAIL $message"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}

proc required_file {name} {
    set path [setting $name]
    if {$path eq ""} { census_fail "$name is not set" }
    if {[file pathtype $path] ne "absolute"} { census_fail "$name must be an absolute path, not $path" }
    if {![file readable $path]} { census_fail "cannot read $path ($name)" }
    return $path
}

# Database names escape the brackets that timing names leave bare
proc timing_name {name} { return [string map [list "\\\[" "\[" "\\\]" "\]"] $name] }

proc pin_instance_name {name} { return [string range $name 0 [expr {[string last / $name] - 1}]] }

proc ps {value} { return [format %.2f $value] }

proc measure_stage {} {
    global corner_names reports

    set database [required_file HOLD_DATABASE]
    set log_path [required_file HOLD_LOG]
    set estimate [setting HOLD_ESTIMATE]
    if {$estimate ni {placement global_routing extraction}} {
        census_fail "HOLD_ESTIMATE is placement, global_routing or extraction, not '$estimate'"
    }
    if {$estimate ne "placement"} { set parasitics [required_file HOLD_SPEF] }
    # A global route made again reads a few ps off the stage's own, and HOLD_TOLERANCE_PS widens the check for it
    set tolerance [expr {[setting HOLD_TOLERANCE_PS] eq "" ? 0.5 : [setting HOLD_TOLERANCE_PS]}]
    set stage [file rootname [file tail $database]]

    # Last stage line of the log
    set channel [open $log_path r]
    set log_text [read $channel]
    close $channel
    set lines [regexp -all -inline -line \
        {^(\S+):  slow setup \S+ ps \(tns \S+\), hold (\S+) ps \(tns \S+\)  fast setup \S+ ps \(tns \S+\), hold (\S+) ps \(tns \S+\)  cells (\d+)} \
        $log_text]
    if {![llength $lines]} { census_fail "$log_path has no stage line" }
    lassign [lrange $lines end-4 end] logged_line logged_stage logged_slow logged_fast logged_cells

    read_kit_libs $corner_names
    read_db $database
    set block [ord::get_db_block]

    # Cells and hold cells
    set masters {}
    set counted 0
    set hold_cells 0
    set cell_table [open [file join $reports hold_margin_${stage}_cells.tsv] w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set name [timing_name [$inst getName]]
        dict set masters $name [$master getName]
        puts $cell_table "$name\t[$master getName]"
        if {![$master isBlock] && [$master getType] eq "CORE"} { incr counted }
        if {[regexp {^hold([0-9]+|_pin_[0-9]+)$} $name]} { incr hold_cells }
    }
    close $cell_table
    puts "hold_margin_census: $stage has $counted cells and $hold_cells hold cells, its log $logged_cells cells ($logged_stage)"
    if {!$hold_cells} { census_fail "$database holds no hold buffers or delay cells" }
    if {$counted != $logged_cells} { census_fail "$database holds $counted cells, $log_path $logged_cells" }

    set_kit_rc
    set ::clock_tree_built 1

    # Parasitics as the stage saw them
    # The tree stage reads its constraints on the estimated tree and then once more, so that the port budgets'
    # reference register is chosen with wires. The global-route stage reads them ahead of any wire, and its
    # estimate comes from a SPEF file that estimate_parasitics -global_routing wrote. A routed round reads the
    # constraints after its extraction. Every net of these stages has wires in its SPEF, so none is estimated on
    # placement, which would hold a second set of parasitics in memory.
    # OpenROAD estimates nothing from guides that read_guides loads (GRT-0008). The global-route SPEF therefore
    # comes from the stage's database routed again with the stage's layer adjustments, written by
    # estimate_parasitics -global_routing -spef_file. Reduced networks gave the same slack at every endpoint as
    # the full ones and take a fifth less memory.
    switch -- $estimate {
        placement {
            set_wire_rc -clock -layer M5
            read_mode_constraints func
            set_propagated_clock [all_clocks]
            estimate_parasitics -placement
            read_mode_constraints func
            set_propagated_clock [all_clocks]
            estimate_parasitics -placement
        }
        global_routing {
            read_mode_constraints func
            foreach corner $corner_names {
                if {[catch {read_spef -reduce -corner $corner $parasitics} message]} {
                    census_fail "parasitics $parasitics not read for $corner: $message"
                }
            }
        }
        extraction {
            foreach corner $corner_names {
                if {[catch {read_spef -reduce -corner $corner $parasitics} message]} {
                    census_fail "parasitics $parasitics not read for $corner: $message"
                }
            }
            read_mode_constraints func
        }
    }

    # Session against the stage log
    set session {}
    foreach corner $corner_names {
        dict set session $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    }
    puts [format "hold_margin_census: %s worst hold slow %.1f ps, fast %.1f ps (%s line: %s, %s)" $stage \
        [dict get $session slow] [dict get $session fast] $logged_stage $logged_slow $logged_fast]
    if {abs([dict get $session slow] - $logged_slow) > $tolerance || abs([dict get $session fast] - $logged_fast) > $tolerance} {
        census_fail "session hold differs from the $logged_stage line by more than $tolerance ps"
    }

    # Worst hold path at every endpoint and corner
    # The points of a path run from its startpoint, a register's output pin or an input port, to the endpoint.
    # Its cells, with the delay of each, decide later whether another stage changed the path.
    set paths {}
    set endpoint_pins {}
    set unstarted 0
    foreach corner $corner_names {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                          -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input"} continue
            set endpoint [get_full_name $pin]
            set start [get_property $path startpoint]
            set start_name [get_full_name $start]
            set points [get_property $path points]
            if {[get_full_name [get_property [lindex $points 0] pin]] ne $start_name} {
                incr unstarted
                continue
            }
            set cells {}
            set previous ""
            set previous_arrival 0.0
            foreach point $points {
                set name [get_full_name [get_property $point pin]]
                set arrival [get_property $point arrival]
                set inst [pin_instance_name $name]
                if {$inst ne "" && $inst eq $previous} {
                    lset cells end 2 [ps [expr {$arrival - $previous_arrival}]]
                } elseif {$inst ne ""} {
                    set master [expr {[dict exists $masters $inst] ? [dict get $masters $inst] : "unknown"}]
                    lappend cells [list $inst $master 0.00]
                }
                set previous $inst
                set previous_arrival $arrival
            }
            set slack [get_property $path slack]
            dict set endpoint_pins $endpoint $pin
            dict set paths $endpoint $corner [dict create slack $slack \
                launch [get_property [lindex $points 0] arrival] arrival $previous_arrival \
                required [expr {$previous_arrival - $slack}] capture [expr {1e12 * [$path target_clk_delay]}] \
                start $start_name \
                start_is_port [expr {[get_property $start direction] eq "input" && ![string match */* $start_name]}] \
                cells [join $cells]]
        }
    }
    if {$unstarted} { census_fail "$unstarted hold paths without their startpoint among their points" }
    if {![dict size $paths]} { census_fail "no hold endpoints in $database" }

    # Endpoint class, as the hold buffer census sorts them
    set classes {}
    dict for {endpoint corners} $paths {
        set pin_name [string range $endpoint [expr {[string last / $endpoint] + 1}] end]
        set master [[[sta::sta_to_db_pin [dict get $endpoint_pins $endpoint]] getInst] getMaster]
        set from_port 0
        dict for {corner path} $corners {
            if {[dict get $path start_is_port]} { set from_port 1 }
        }
        if {[$master isBlock]} {
            set class [expr {$from_port ? "macro pin from an input port" : "macro pin"}]
        } elseif {[string match ICG* [$master getName]]} {
            set class [expr {$pin_name eq "SE" ? "scan enable" : "clock-gate enable"}]
        } else {
            switch -- $pin_name {
                SI { set class [expr {$from_port ? "SI from scan_in" : "scan shift Q to SI"}] }
                SE { set class "scan enable" }
                D { set class [expr {$from_port ? "D from an input port" : "functional D"}] }
                default { set class "other ($pin_name)" }
            }
        }
        dict set classes $endpoint $class
    }

    # One line an endpoint and corner
    set table [open [file join $reports hold_margin_${stage}.tsv] w]
    puts $table [join {endpoint class corner slack_ps startpoint launch_ps arrival_ps required_ps capture_clock_ps cells} \t]
    set counts {}
    dict for {endpoint corners} $paths {
        set class [dict get $classes $endpoint]
        dict for {corner path} $corners {
            puts $table [join [list $endpoint $class $corner [ps [dict get $path slack]] [dict get $path start] \
                [ps [dict get $path launch]] [ps [dict get $path arrival]] [ps [dict get $path required]] \
                [ps [dict get $path capture]] [dict get $path cells]] \t]
            dict incr counts [list $class $corner]
        }
    }
    close $table
    foreach key [lsort [dict keys $counts]] {
        puts "hold_margin_census: $stage [lindex $key 1] [lindex $key 0]: [dict get $counts $key] endpoints"
    }
    puts "hold_margin_census: PASS $stage, [dict size $paths] hold endpoints in [file join $reports hold_margin_${stage}.tsv]"
}

# Readers for the join
proc read_rows {stage} {
    global reports
    set path [file join $reports hold_margin_${stage}.tsv]
    if {![file readable $path]} { census_fail "no $path; run the session on $stage first" }
    set channel [open $path r]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] endpoint class corner slack start launch arrival required capture cells
        dict set rows [list $endpoint $corner] [list $class $slack $start $launch $arrival $required $capture $cells]
    }
    close $channel
    if {![dict size $rows]} { census_fail "$path has no endpoints" }
    return $rows
}

proc read_cells {stage} {
    global reports
    set path [file join $reports hold_margin_${stage}_cells.tsv]
    if {![file readable $path]} { census_fail "no $path; run the session on $stage first" }
    set channel [open $path r]
    set cells {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master
        dict set cells $name $master
    }
    close $channel
    return $cells
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc spread {values} {
    if {![llength $values]} { return "-" }
    set sorted [lsort -real $values]
    return [join [lmap fraction {0 0.001 0.01 0.05 0.5 0.95} { format %.1f [percentile $sorted $fraction] }] " / "]
}

# Smallest whole margin in ps that leaves at most the allowed share of a class short on the final layout. An
# endpoint that the stage left within the near-margin band is taken to sit at the margin, as the repair would
# leave it. The others keep the slack they had, and those of them that end short are counted apart, since no
# margin at the stage reaches them.
proc margin_for {entries} {
    global near_margin_ps short_share
    set allowed [expr {int(floor($short_share * [llength $entries]))}]
    set beyond 0
    set near {}
    foreach entry $entries {
        lassign $entry slack change
        if {$slack <= $near_margin_ps} {
            lappend near $change
        } elseif {$slack + $change < 0} {
            incr beyond
        }
    }
    for {set margin 0} {$margin <= 100} {incr margin} {
        set short [llength [lmap change $near { if {$margin + $change >= 0} continue; set change }]]
        if {$short <= $allowed} { return [list $margin $short $beyond $allowed] }
    }
    return [list ">100" $short $beyond $allowed]
}

proc join_stages {labels} {
    global corner_names near_margin_ps worse_limit_ps sample_count reports
    if {[llength $labels] < 2} { census_fail "HOLD_JOIN names the repair stages and then the final layout" }
    foreach stage $labels {
        foreach suffix {"" _cells} {
            set path [file join $reports hold_margin_${stage}${suffix}.tsv]
            if {![file readable $path]} { census_fail "no $path; run the session on $stage first" }
        }
    }
    set final [lindex $labels end]
    set final_rows [read_rows $final]
    set final_cells [read_cells $final]
    set report [open [file join $reports hold_margin_census.txt] w]
    set out [list stdout $report]

    foreach stage [lrange $labels 0 end-1] {
        set stage_rows [read_rows $stage]
        set stage_cells [read_cells $stage]

        # Change per endpoint, kept only where no cell of either worst path was added, removed or resized
        # between the stage and the final layout. The delay of cells added on the final path is also taken
        # out, as an estimate of the change that those endpoints would have seen without them.
        set kept {}
        set excluded {}
        set unmatched {}
        set reclassed 0
        set added_only {}
        set worse {}
        dict for {key row} $final_rows {
            lassign $key endpoint corner
            lassign $row class slack start launch arrival required capture cells
            if {![dict exists $stage_rows $key]} {
                dict incr unmatched $class
                continue
            }
            lassign [dict get $stage_rows $key] stage_class stage_slack stage_start stage_launch stage_arrival \
                stage_required stage_capture stage_cells_on_path
            if {$stage_class ne $class} { incr reclassed }
            set added_delay 0.0
            set changed 0
            set only_added 1
            foreach {inst master delay} $cells {
                if {![dict exists $stage_cells $inst]} {
                    set added_delay [expr {$added_delay + $delay}]
                    set changed 1
                } elseif {[dict get $stage_cells $inst] ne $master} {
                    set changed 1
                    set only_added 0
                }
            }
            foreach {inst master delay} $stage_cells_on_path {
                if {![dict exists $final_cells $inst] || [dict get $final_cells $inst] ne $master} {
                    set changed 1
                    set only_added 0
                }
            }
            set change [expr {$slack - $stage_slack}]
            set group [list $class $corner]
            if {$changed} {
                dict incr excluded $group
                if {$only_added} {
                    dict lappend added_only $group [list $stage_slack [expr {$change - $added_delay}]]
                }
                continue
            }
            dict lappend kept $group [list $stage_slack $change]
            if {$change < $worse_limit_ps} {
                set data_change [expr {($arrival - $launch) - ($stage_arrival - $stage_launch)}]
                set launch_change [expr {$launch - $stage_launch}]
                set capture_change [expr {$capture - $stage_capture}]
                dict lappend worse $group [list $change $data_change $launch_change $capture_change $endpoint $start \
                    $stage_slack $slack]
            }
        }

        set total_unmatched [tcl::mathop::+ 0 {*}[dict values $unmatched]]
        set stage_only [expr {[dict size $stage_rows] - ([dict size $final_rows] - $total_unmatched)}]
        foreach channel $out {
            puts $channel ""
            puts $channel "$stage to $final"
            puts $channel [format "endpoints and corners: %d on %s, %d on %s, %d of %s's not on %s, %d of %s's not on %s, %d classed otherwise" \
                [dict size $stage_rows] $stage [dict size $final_rows] $final $total_unmatched $final $stage \
                $stage_only $stage $final $reclassed]
            puts $channel "change of hold slack, final less stage, in ps (min / 0.1% / 1% / 5% / 50% / 95%)"
            puts $channel "class | corner | kept | excluded | change, all kept | near margin | change, near margin | worse than [format %.0f $worse_limit_ps] ps"
        }
        set groups [lsort -unique [concat [dict keys $kept] [dict keys $excluded]]]
        foreach group $groups {
            lassign $group class corner
            set entries [expr {[dict exists $kept $group] ? [dict get $kept $group] : {}}]
            set changes [lmap entry $entries { lindex $entry 1 }]
            set near [lmap entry $entries {
                if {[lindex $entry 0] < 0 || [lindex $entry 0] > $near_margin_ps} continue
                lindex $entry 1
            }]
            set excluded_count [expr {[dict exists $excluded $group] ? [dict get $excluded $group] : 0}]
            set worse_count [expr {[dict exists $worse $group] ? [llength [dict get $worse $group]] : 0}]
            foreach channel $out {
                puts $channel [format "%s | %s | %d | %d | %s | %d | %s | %d" $class $corner [llength $entries] \
                    $excluded_count [spread $changes] [llength $near] [spread $near] $worse_count]
            }
        }

        # Endpoints with cells added later, their delay taken out
        foreach channel $out {
            puts $channel "excluded endpoints whose paths only gained cells, change less the added cells' delay"
            puts $channel "class | corner | endpoints | change | near margin | change, near margin"
        }
        foreach group [lsort [dict keys $added_only]] {
            set entries [dict get $added_only $group]
            set near [lmap entry $entries {
                if {[lindex $entry 0] < 0 || [lindex $entry 0] > $near_margin_ps} continue
                lindex $entry 1
            }]
            foreach channel $out {
                puts $channel [format "%s | %s | %d | %s | %d | %s" {*}$group [llength $entries] \
                    [spread [lmap entry $entries { lindex $entry 1 }]] [llength $near] [spread $near]]
            }
        }

        # Margin by class: the larger of the two corners
        # The second figure adds the excluded endpoints whose paths only gained cells, with those cells' delay
        # taken out. They are the ones that the later stages had to repair, so leaving them out favours the margin.
        foreach channel $out {
            puts $channel "margin over the SDC's hold uncertainty for $stage, at most [format %.1f [expr {100 * $::short_share}]]% of a class's endpoints short on $final"
            puts $channel "class | corner | margin ps, kept | short | short at any margin | allowed | margin ps, with the repaired | short | short at any margin | allowed | 0.5% change, kept near margin"
        }
        foreach class [lsort -unique [lmap group [dict keys $kept] { lindex $group 0 }]] {
            set chosen {}
            foreach corner $corner_names {
                set group [list $class $corner]
                if {![dict exists $kept $group]} continue
                set entries [dict get $kept $group]
                set repaired [expr {[dict exists $added_only $group] ? [dict get $added_only $group] : {}}]
                set figures [concat [margin_for $entries] [margin_for [concat $entries $repaired]]]
                set near [lsort -real [lmap entry $entries {
                    if {[lindex $entry 0] < 0 || [lindex $entry 0] > $near_margin_ps} continue
                    lindex $entry 1
                }]]
                set tail [expr {[llength $near] ? [format %.1f [percentile $near 0.005]] : "-"}]
                foreach channel $out {
                    puts $channel [format "%s | %s | %s | %d | %d | %d | %s | %d | %d | %d | %s" $class $corner {*}$figures $tail]
                }
                foreach index {0 1} value [list [lindex $figures 0] [lindex $figures 4]] {
                    if {[llength $chosen] <= $index} { lappend chosen $value; continue }
                    lset chosen $index [expr {[string is integer $value] && [string is integer [lindex $chosen $index]] ?
                        max($value, [lindex $chosen $index]) : ">100"}]
                }
            }
            foreach channel $out {
                puts $channel "margin $stage $class: [lindex $chosen 0] ps on kept endpoints, [lindex $chosen 1] ps with the repaired ones"
            }
        }

        # The data side is the delay from the startpoint to the endpoint, the launch the arrival at the startpoint
        # (clock and clock-to-output, or the port's budget), the capture the clock's arrival at the endpoint's
        # register; pessimism removal and the hold time make up the rest.
        foreach channel $out {
            puts $channel "kept endpoints worse by more than [format %.0f [expr {-$worse_limit_ps}]] ps, changes in ps"
        }
        foreach group [lsort [dict keys $worse]] {
            set entries [lsort -real -index 0 [dict get $worse $group]]
            set by_clock [llength [lmap entry $entries {
                if {abs([lindex $entry 0] - [lindex $entry 1]) <= abs([lindex $entry 1])} continue
                set entry
            }]]
            foreach channel $out {
                puts $channel [format "%s | %s | %d worse, %d more on the clock side than on the data side" {*}$group \
                    [llength $entries] $by_clock]
                foreach entry [lrange $entries 0 [expr {$sample_count - 1}]] {
                    lassign $entry change data launch capture endpoint start stage_slack slack
                    puts $channel [format "  %s from %s: %.1f to %.1f ps, change %.1f, data %.1f, launch %.1f, capture %.1f, rest %.1f" \
                        $endpoint $start $stage_slack $slack $change $data $launch $capture \
                        [expr {$change - $data - $launch + $capture}]]
                }
            }
        }
    }
    close $report
    puts "hold_margin_census: PASS, figures in [file join $reports hold_margin_census.txt]"
}

set join_labels [setting HOLD_JOIN]
if {$join_labels ne ""} {
    join_stages $join_labels
} else {
    measure_stage
}
