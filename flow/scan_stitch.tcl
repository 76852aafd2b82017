# Scan chains: stitched by location after global placement, one set per clock

source flow/platform.tcl
source flow/scan_trace.tcl
read_db [checkpoint 3_1_global]

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [scan_clock_of $inst] $inst
}
foreach clock [dict keys $flops] {
    if {$clock ni {core_clk telemetry_clk}} {
        error "scan: [llength [dict get $flops $clock]] scan flops clocked from $clock"
    }
}

# A synchronizer's first stage travels with its second, so that no chain ends between them
proc scan_units {insts} {
    set second_of {}
    set seconds {}
    foreach inst $insts {
        set second [scan_second_stage $inst]
        if {$second ne ""} {
            dict set second_of [$inst getName] $second
            lappend seconds [$second getName]
        }
    }
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $seconds} continue
        if {[dict exists $second_of $name]} {
            lappend units [list $inst [dict get $second_of $name]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# Chains run up the west half of their strip and back down the east half, so both ends lie at the south edge
proc order_strip {units} {
    set xs [lmap unit $units { lindex [unit_location $unit] 0 }]
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        if {$x < $middle} { lappend up [list $y $unit] } else { lappend down [list $y $unit] }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $up] { lappend ordered [lindex $entry 1] }
    foreach entry [lsort -integer -decreasing -index 0 $down] { lappend ordered [lindex $entry 1] }
    return $ordered
}

proc split_chains {units count} {
    global scan_chain_max_length
    set by_x [lmap entry [lsort -integer -index 0 [lmap unit $units { list [lindex [unit_location $unit] 0] $unit }]] {
        lindex $entry 1
    }]
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set target [expr {int(ceil($total / double($count)))}]
    # The limit is held by the floorplan check; the flow goes on so that placement and timing can be judged
    if {$target > $scan_chain_max_length} {
        puts "WARNING scan: $total flops need chains of $target, over the limit of $scan_chain_max_length"
    }
    set chains {}
    set strip {}
    set length 0
    foreach unit $by_x {
        if {$length + [llength $unit] > $target && [llength $chains] < $count - 1} {
            lappend chains [order_strip $strip]
            set strip {}
            set length 0
        }
        lappend strip $unit
        incr length [llength $unit]
    }
    lappend chains [order_strip $strip]
    return $chains
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low; the port leaves that net for a buffer from the last flop of the chain
proc drive_scan_out {chain last} {
    set name "scan_out\[$chain\]"
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $::block "scan_out_$chain"]
    $bterm connect $net
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net $last]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

proc stitch {chain units} {
    set previous [port_net "scan_in\[$chain\]"]
    set flops [concat {*}$units]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out $chain [lindex $flops end]
    return [llength $flops]
}

set report [open $reports/3_2_scan_chains.txt w]
set chain 0
foreach {clock count} [list core_clk $scan_chains_core telemetry_clk $scan_chains_telemetry] {
    set units [scan_units [dict get $flops $clock]]
    foreach units_of_chain [split_chains $units $count] {
        set length [stitch $chain $units_of_chain]
        puts $report "chain $chain $clock $length"
        incr chain
    }
}
close $report

write_db [checkpoint 3_2_stitch]
