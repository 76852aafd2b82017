# Placed design and flow settings against the floorplan and scan targets of the specification

source flow/settings.tcl
source flow/scan_trace.tcl
source flow/memories.tcl

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/occupancy_monitor"}]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_3_place.odb"}]
set floorplanned [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_2_floorplan.odb"}]
set floorplan_report [expr {[info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) : "$results/reports/2_2_floorplan.txt"}]

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# A missing input is a failure, never a skip
proc need_file {path} {
    if {![file exists $path]} {
        verdict "input [file tail $path]" 0 "missing $path"
        puts "check_floorplan: $::passed passed, $::failed failed"
        exit 1
    }
}

foreach path [list $placed $floorplanned $floorplan_report signoff/occupancy_monitor.limits.toml] {
    need_file $path
}

# Floorplan report, section by section
set report_values {}
set channel [open $floorplan_report r]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} { dict lappend report_values [lindex $line 0] [lrange $line 1 end] }
}
close $channel
foreach key {die_um core_um keepout_um cell_area_um2 macro_area_um2 utilization histogram_block_um channel_um} {
    if {![dict exists $report_values $key]} {
        verdict "floorplan report" 0 "section $key missing from $floorplan_report"
    }
}
if {$failed} {
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}

# Flow settings
verdict "setting outline" [expr {$die_outline eq {285.93 190.62}}] "die_outline $die_outline, frozen at RTL freeze"
verdict "setting keep-out" [expr {abs($keepout_size - 0.2 * [lindex $die_outline 1]) < 0.27 && $keepout_routing_layers eq {M1 M2 M3 M4 M5}}] \
    "side $keepout_size um, routing blocked on $keepout_routing_layers"
verdict "setting channels" [expr {$channel_width >= 14.0 && $macro_halo == 2.0}] \
    "channel $channel_width um, halo $macro_halo um"
verdict "setting scan" [expr {$scan_chains_core == 23 && $scan_chains_telemetry == 1 && $scan_chain_max_length <= 1000}] \
    "$scan_chains_core core chains, $scan_chains_telemetry telemetry chain, at most $scan_chain_max_length flops"
set limits [open signoff/occupancy_monitor.limits.toml r]
set limits_text [read $limits]
close $limits
set top_layer ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer
set layer_numbers [lmap layer [concat $signal_layers $clock_layers] { string range $layer 1 end }]
verdict "setting routing layers" [expr {$top_layer eq "M7" && [tcl::mathfunc::max {*}$layer_numbers] <= 7 && [tcl::mathfunc::min {*}$layer_numbers] >= 1}] \
    "signals $signal_layers, clocks $clock_layers, specification's top layer $top_layer"

# Utilization at the start, from the floorplan checkpoint
set start [odb::dbDatabase_create]
odb::read_db $start $floorplanned
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
proc box_um {box} { return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set side $keepout_size
set keepout [list [expr {$die_x1 - $side}] [expr {$die_y1 - $side}] $die_x1 $die_y1]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign $keepout kx0 ky0 kx1 ky1
set inside [expr {max(0.0, min($kx1, $core_x1) - max($kx0, $core_x0)) * max(0.0, min($ky1, $core_y1) - max($ky0, $core_y0))}]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $inside}]
set utilization [expr {$area / $free}]
verdict "utilization" [expr {abs($utilization - 0.52) <= 0.01}] [format "%.1f%% of the core less the keep-out" [expr {100 * $utilization}]]

# Outline
set aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
verdict "outline" [expr {$aspect >= 1.49 && $aspect <= 1.51 && $die_area <= 54510 && [llength [$block getDieAreaPolygon]] <= 4}] \
    [format "%.2f by %.2f um, %.0f um2, %.3f:1, rectangular" $die_width $die_height $die_area $aspect]

# From here on, the placed design
read_db $placed
set block [ord::get_db_block]

# Keep-out: blockages, no cell and no wire on M1 to M5
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} continue
    set box [box_um [$blockage getBBox]]
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $kx0 + 1e-3 && $by0 <= $ky0 + 1e-3 && $bx1 >= $kx1 - 1e-3 && $by1 >= $ky1 - 1e-3} { set hard 1 }
}
verdict "keep-out placement blockage" $hard [format "square of %.2f um at %.2f %.2f" $side $kx0 $ky0]

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] bx0 by0 bx1 by1
    if {$bx0 <= $kx0 + 1e-3 && $by0 <= $ky0 + 1e-3 && $bx1 >= $kx1 - 1e-3 && $by1 >= $ky1 - 1e-3} { lappend obstructed $layer }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $obstructed} { lappend missing $layer }
}
verdict "keep-out routing blockage" [expr {[llength $missing] == 0}] "blocked on [lsort -unique $obstructed]"

set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
verdict "keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"

set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ni {M1 M2 M3 M4 M5}} continue
            if {[overlap [box_um $box] $keepout]} { incr wires }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach box [$wire getShapes] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ni {M1 M2 M3 M4 M5}} continue
            if {[overlap [box_um $box] $keepout]} { incr wires }
        }
    }
}
verdict "keep-out wires" [expr {$wires == 0}] "$wires shapes on M1 to M5 inside"

# Pins by interface and edge
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            if {$x0 <= $::die_x0 + 1e-3} { return [list west $layer $x $y] }
            if {$x1 >= $::die_x1 - 1e-3} { return [list east $layer $x $y] }
            if {$y0 <= $::die_y0 + 1e-3} { return [list south $layer $x $y] }
            if {$y1 >= $::die_y1 - 1e-3} { return [list north $layer $x $y] }
            return [list inside $layer $x $y]
        }
    }
    return ""
}

set sides {
    {^delta_} west {M4 M6}
    {^(event_|snapshot_|telemetry_)} east {M4 M6}
    {^(config_|scan_|test_mode$|core_clk$|core_rst_n$)} south {M5 M7}
}
set wrong {}
set histogram_box [lindex [dict get $report_values histogram_block_um] 0]
lassign $histogram_box hx0 hy0 hx1 hy1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set place [pin_place $name]
    if {$place eq ""} { lappend wrong "$name unplaced"; continue }
    lassign $place edge layer x y
    set expected ""
    foreach {pattern want layers} $sides {
        if {[regexp $pattern $name]} { set expected $want; set allowed $layers; break }
    }
    if {$expected eq ""} { lappend wrong "$name has no side"; continue }
    if {$edge ne $expected || $layer ni $allowed} { lappend wrong "$name on $edge $layer" }
    if {$edge eq "east" && ($y >= $ky0 || ($y > $hy0 && $y < $hy1))} { lappend wrong "$name beside the histogram block or keep-out" }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

set order_ok 1
for {set lane 0} {$lane < 7} {incr lane} {
    set this [lindex [pin_place "delta_valid\[$lane\]"] 3]
    set next [lindex [pin_place "delta_valid\[[expr {$lane + 1}]\]"] 3]
    foreach bit {0 10} {
        set queue [lindex [pin_place "delta_queue\[[expr {11 * $lane + $bit}]\]"] 3]
        set below [lindex [pin_place "delta_queue\[[expr {11 * ($lane + 1) + $bit}]\]"] 3]
        if {$queue eq "" || $below eq "" || $queue <= $below} { set order_ok 0 }
    }
    if {$this eq "" || $next eq "" || $this <= $next} { set order_ok 0 }
}
verdict "lane order" $order_ok "lanes 0 to 7 from north to south"

# Macros: current shapes, grid, orientation, pairing and rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set shapes [lmap inst $macros { [$inst getMaster] getName }]
set legal [expr {![catch { memory_check_names $shapes } message]}]
if {$legal} { set message "[llength [lsearch -all $shapes fakeregfile_128x64]] fakeregfile_128x64, [llength [lsearch -all $shapes fakeregfile_64x64]] fakeregfile_64x64" }
verdict "macro shapes" [expr {$legal && [llength [lsearch -all $shapes fakeregfile_128x64]] == 16 && [llength [lsearch -all $shapes fakeregfile_64x64]] == 8}] $message

set off_grid {}
set bad_orient {}
set unpaired {}
set outside {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    set sites [expr {($x0 - $core_x0) / 0.054}]
    set rows [expr {($y0 - $core_y0) / 0.27}]
    if {abs($sites - round($sites)) > 1e-3 || abs($rows - round($rows)) > 1e-3} { lappend off_grid $name }
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orient "$name [$inst getOrient]" }
    if {![$inst isFixed]} { lappend bad_orient "$name not fixed" }
    if {$x0 < $core_x0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y0 < $core_y0 - 1e-3 || $y1 > $core_y1 + 1e-3} { lappend outside $name }
    if {[$inst getOrient] ne "MY"} continue
    set partner ""
    foreach other $macros {
        if {[$other getOrient] ne "R0" || [$other getMaster] ne [$inst getMaster]} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {abs($oy0 - $y0) > 1e-3} continue
        set gap [expr {$ox0 - $x1}]
        if {$gap >= 14.0 - 1e-3 && $gap <= $channel_width + 0.06} { set partner $other }
    }
    if {$partner eq ""} { lappend unpaired $name }
}
set mirrored 0
foreach inst $macros {
    if {[$inst getOrient] eq "MY"} { incr mirrored }
}
verdict "macro grid" [expr {[llength $off_grid] == 0 && [llength $outside] == 0}] "[llength $off_grid] off the placement grid, [llength $outside] outside the core"
verdict "macro orientation" [expr {[llength $bad_orient] == 0 && $mirrored == 12}] "$mirrored mirrored of [llength $macros], [lrange $bad_orient 0 3]"
verdict "macro pairs" [expr {[llength $unpaired] == 0}] "pin edges face a channel of 14 um or more; unpaired [lrange $unpaired 0 3]"

set north 0
set south 0
set east 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {$core_y1 - $y1 >= 0 && $core_y1 - $y1 < 2.16} { incr north } elseif {abs($y0 - $core_y0) < 1e-3} { incr south }
        }
        fakeregfile_64x64 {
            if {$x0 > ($die_x0 + $die_x1) / 2.0} { incr east }
        }
    }
}
verdict "macro rows" [expr {$north == 8 && $south == 8 && $east == 8}] \
    "$north queue macros along the north edge, $south along the south, $east histogram macros east of centre"

# Halos: no standard cell within 2 um of a macro
set crowding 0
set macro_boxes [lmap inst $macros { box_um [$inst getBBox] }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        set grown [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
        if {[overlap $box $grown]} { incr crowding; break }
    }
}
verdict "macro halos" [expr {$crowding == 0}] "$crowding cells within $macro_halo um of a macro"

# Taps on every row
set untapped 0
set rows 0
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps [lindex [$inst getLocation] 1]
    }
}
set tapped_rows [lsort -unique -integer $taps]
foreach row [$block getRows] {
    incr rows
    set y [lindex [$row getOrigin] 1]
    if {[lsearch -sorted -integer $tapped_rows $y] < 0} { incr untapped }
}
verdict "taps" [expr {$untapped == 0 && $rows > 0}] "$untapped of $rows rows without a tap cell"

# Channel density after placement
set densest 0.0
foreach channel [dict get $report_values channel_um] {
    lassign $channel x0 y0 x1 y1
    set inner [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
        lassign $inner ix0 iy0 ix1 iy1
        set w [expr {min($cx1, $ix1) - max($cx0, $ix0)}]
        set h [expr {min($cy1, $iy1) - max($cy0, $iy0)}]
        if {$w > 0 && $h > 0} { set used [expr {$used + $w * $h}] }
    }
    set density [expr {$used / (($ix1 - $ix0) * ($iy1 - $iy0))}]
    set densest [expr {max($densest, $density)}]
}
verdict "channel density" [expr {$densest <= $channel_max_density + 0.10}] [format "densest queue channel %.0f%%" [expr {100 * $densest}]]

# Scan chains, traced from each scan_in port through any buffer tree
proc chain_next {net chain} {
    set nets [list $net]
    set found {}
    set port 0
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { set port 1 }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found $inst
                } elseif {[scan_is_repeater $master] && $pin eq "A"} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return [list $found $port]
}

proc follow_chain {chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    set flops {}
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list $flops ""] }
    set net [$bterm getNet]
    for {set step 0} {$step < 5000} {incr step} {
        lassign [chain_next $net $chain] found port
        if {[llength $found] == 0 && $port} { return [list $flops "scan_out\[$chain\]"] }
        if {[llength $found] != 1 || $port} { return [list $flops ""] }
        set inst [lindex $found 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { return [list $flops ""] }
    }
    return [list $flops ""]
}

set chained {}
set chain_faults {}
set counts {core_clk 0 telemetry_clk 0}
set longest 0
set chains [expr {$scan_chains_core + $scan_chains_telemetry}]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [follow_chain $chain] flops end
    if {$end eq ""} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"; continue }
    set clocks [lsort -unique [lmap inst $flops { scan_clock_of $inst }]]
    if {[llength $clocks] != 1} { lappend chain_faults "chain $chain mixes clocks $clocks"; continue }
    dict incr counts [lindex $clocks 0]
    set longest [expr {max($longest, [llength $flops])}]
    if {[llength $flops] > $scan_chain_max_length} { lappend chain_faults "chain $chain holds [llength $flops] flops" }
    if {[scan_is_first_stage [lindex $flops end]]} { lappend chain_faults "chain $chain ends on a first synchronizer stage" }
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set second [scan_second_stage $inst]
        if {$second ne "" && [lindex $flops [expr {$index + 1}]] ne $second} {
            lappend chain_faults "chain $chain splits [$inst getName] from its second stage"
        }
        lappend chained [$inst getName]
    }
}
verdict "scan chains" [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
verdict "scan clocks" [expr {[dict get $counts core_clk] == $scan_chains_core && [dict get $counts telemetry_clk] == $scan_chains_telemetry}] \
    "[dict get $counts core_clk] chains on core_clk, [dict get $counts telemetry_clk] on telemetry_clk, longest $longest"

set all_scan 0
set unscanned_dff 0
set bad_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr all_scan
        set net [[$inst findITerm SE] getNet]
        for {set depth 0} {$depth < 1000 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
            set driver [scan_driver $net]
            if {$driver eq "" || ![scan_is_repeater [[[$driver getInst] getMaster] getName]]} { set net "NULL"; break }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_enable"} {
            incr bad_enable
            if {$bad_enable == 1} { puts "first scan flop off scan_enable: [$inst getName]" }
        }
    } elseif {[regexp {^DFFHQN} $master]} {
        incr unscanned_dff
    }
}
verdict "scan coverage" [expr {[llength [lsort -unique $chained]] == $all_scan && [llength $chained] == $all_scan && $unscanned_dff == 0}] \
    "[llength $chained] of $all_scan scan flops chained once, $unscanned_dff plain flops left"
verdict "scan enable" [expr {$bad_enable == 0}] "$bad_enable scan flops not enabled from scan_enable"

# Bump points of the drop analysis must lie on the M9 straps of their rail
set config [open signoff/occupancy_monitor.toml r]
set config_text [read $config]
close $config
set stray 0
set points 0
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net\\s*=\\s*\\\[(\[^\n\]*)\\\]" $config_text -> list]} {
        verdict "bump points $net" 0 "no sources.$net in signoff/occupancy_monitor.toml"
        continue
    }
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend boxes [box_um $box] }
        }
    }
    foreach {match x y} [regexp -all -inline {"M9",\s*([0-9.]+),\s*([0-9.]+)} $list] {
        incr points
        set on 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set on 1; break }
        }
        if {!$on} { incr stray }
    }
}
verdict "bump points" [expr {$points > 0 && $stray == 0}] "$stray of $points feed points off their M9 straps"

# Signal layers
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [$wire getShapes] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { incr high }
    }
}
verdict "signal layers" [expr {$high == 0}] "$high signal shapes on M8 or M9"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
