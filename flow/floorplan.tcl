# Floorplan: frozen outline, macros and pins placed from the data flow

source flow/platform.tcl
read_db [checkpoint 2_1_scan]
memory_check_database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc units {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value pitch {origin 0}} { return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}] }
proc snap_up {value pitch {origin 0}} { return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}] }

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die and the keep-out were frozen at RTL freeze and are no longer derived from the synthesized area; the
# starting utilization is reported on them below.
set margin $floorplan_margin
lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {length pitch} [list $core_width $site_width $core_height [expr {2 * $row_height}]] {
    if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
        error "floorplan: core length $length um is not a multiple of $pitch um"
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# Keep-out for the pipe's thermal and process monitor, in the northeast corner
set keepout $keepout_size
set keepout_x0 [expr {$die_width - $keepout}]
set keepout_y0 [expr {$die_height - $keepout}]
set blockage [odb::dbBlockage_create $block [units $keepout_x0] [units $keepout_y0] [units $die_width] [units $die_height]]
foreach name $keepout_routing_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [units $keepout_x0] [units $keepout_y0] [units $die_width] [units $die_height]
}

# Rows stop short of the keep-out, so that no tap or filler lands in it; a row whose rail runs along its edge
# stops too, since the rail would lie in the routing blockage
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] < $keepout_y0 - 1e-6} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {int(floor(([units $keepout_x0] - [lindex $origin 0]) / double([$site getWidth])))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Macros by kind, indexed by their position in the data flow
proc macro_slot {name} {
    set indices [lmap {match index} [regexp -all -inline {\\?\[(\d+)\\?\]} $name] { set index }]
    if {[llength $indices] == 1} { return [lindex $indices 0] }
    # With eight banks each bank's two macros form one facing pair
    if {[llength $indices] == 2} { return [expr {2 * [lindex $indices 0] + [lindex $indices 1]}] }
    error "floorplan: no bank index in macro name $name"
}

set queue_macros {}
set histogram_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { dict set queue_macros [macro_slot [$inst getName]] $inst }
        fakeregfile_64x64 { dict set histogram_macros [macro_slot [$inst getName]] $inst }
    }
}
if {[dict size $queue_macros] != 16 || [dict size $histogram_macros] != 8} {
    error "floorplan: expected 16 queue and 8 histogram macros, found [dict size $queue_macros] and [dict size $histogram_macros]"
}

set queue_master [[dict get $queue_macros 0] getMaster]
set histogram_master [[dict get $histogram_macros 0] getMaster]
set macro_width [microns [$queue_master getWidth]]
set queue_height [microns [$queue_master getHeight]]
set histogram_height [microns [$histogram_master getHeight]]
set pair_span [snap_up [expr {$macro_width + $channel_width}] $site_width]
set pair_width [expr {$pair_span + $macro_width}]

# Macro rows sit on multiples of 2.16 um, where the row grid (0.27 um) meets the M4 tracks (0.048 um) of the pins
set macro_pitch_y 2.16

# A pair faces its pins (all on the west edge in R0) across the shared channel
proc place_pair {left right x y} {
    global pair_span
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list [expr {$x + $pair_span}] $y] -orientation R0 -exact
}

# Queue banks: banks 0 to 7 along the north edge, 8 to 15 along the south, west to east
set west_zone [snap_up [expr {0.135 * $core_width}] $site_width]
set row_x0 [expr {$core_x0 + $west_zone}]
set row_x1 [expr {$keepout_x0 - $macro_halo}]
set pair_gap [expr {($row_x1 - $row_x0 - 4 * $pair_width) / 3.0}]
if {$pair_gap < 2 * $macro_halo} {
    error "floorplan: queue rows need [expr {4 * $pair_width + 6 * $macro_halo}] um, have [expr {$row_x1 - $row_x0}]"
}
# Gaps too narrow for tapped rows close up, back to back
if {$pair_gap < 2 * $macro_halo + 14.0} { set pair_gap [expr {2 * $macro_halo}] }
set north_y [snap_down [expr {$core_y1 - $queue_height}] $macro_pitch_y $core_y0]
set south_y $core_y0
for {set pair 0} {$pair < 4} {incr pair} {
    set x [snap_down [expr {$row_x0 + $pair * ($pair_width + $pair_gap)}] $site_width $core_x0]
    place_pair [dict get $queue_macros [expr {2 * $pair}]] [dict get $queue_macros [expr {2 * $pair + 1}]] $x $north_y
    place_pair [dict get $queue_macros [expr {8 + 2 * $pair}]] [dict get $queue_macros [expr {9 + 2 * $pair}]] $x $south_y
}

# Histogram banks: four pairs in two columns against the east edge, between the south row and the keep-out
set block_width [snap_up [expr {2 * $pair_width + 2 * $macro_halo}] $site_width]
set block_height [snap_up [expr {2 * $histogram_height + 2 * $macro_halo}] $macro_pitch_y]
set band_y0 [expr {$south_y + $queue_height + $macro_halo}]
set band_y1 [expr {$keepout_y0 - $macro_halo}]
set histogram_x0 [snap_down [expr {$core_x1 - $block_width - $site_width}] $site_width $core_x0]
set histogram_y0 [snap_down [expr {($band_y0 + $band_y1 - $block_height) / 2.0}] $macro_pitch_y $core_y0]
set histogram_y1 [expr {$histogram_y0 + $block_height}]
for {set column 0} {$column < 2} {incr column} {
    set x [snap_up [expr {$histogram_x0 + $column * ($pair_width + 2 * $macro_halo)}] $site_width $core_x0]
    place_pair [dict get $histogram_macros [expr {4 * $column}]] [dict get $histogram_macros [expr {4 * $column + 1}]] \
        $x [snap_up [expr {$histogram_y0 + $histogram_height + 2 * $macro_halo}] $macro_pitch_y $core_y0]
    place_pair [dict get $histogram_macros [expr {4 * $column + 2}]] [dict get $histogram_macros [expr {4 * $column + 3}]] \
        $x $histogram_y0
}
foreach inst [concat [dict values $queue_macros] [dict values $histogram_macros]] {
    $inst setPlacementStatus FIRM
}

# Channels keep room for the read loop and the hold buffers of their pair
set channels {}
foreach inst [dict values $queue_macros] {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    lappend channels [list [microns [$box xMax]] [microns [$box yMin]] \
        [expr {[microns [$box xMin]] + $pair_span}] [microns [$box yMax]]]
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set limit [odb::dbBlockage_create $block [units [expr {$x0 + $macro_halo}]] [units $y0] \
        [units [expr {$x1 - $macro_halo}]] [units $y1]]
    $limit setMaxDensity [expr {100.0 * $channel_max_density}]
}

# Rows around the macros, taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: each edge takes its list in order, alternating between two layers
suppress_message PPL 70
proc place_edge {edge layers entries} {
    global die_width die_height
    set sizes {M4 {0.24 0.024} M6 {0.24 0.032} M5 {0.024 0.24} M7 {0.032 0.24}}
    set index 0
    foreach entry [lsort -real -index 1 $entries] {
        lassign $entry pin position
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size [dict get $sizes $layer] -force_to_die_boundary
        incr index
    }
}

# Spread names evenly over a window of an edge
proc spread {names from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set entries {}
    set index 0
    foreach name $names {
        lappend entries [list $name [expr {$from + ($index + 0.5) * $step}]]
        incr index
    }
    return $entries
}

proc bus {name high {low 0}} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$name\[$bit\]" }
    return $names
}

# Delta lanes on the west edge, lane 0 at the north end
set west {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend west "delta_valid\[$lane\]" {*}[bus delta_queue [expr {11 * $lane + 10}] [expr {11 * $lane}]] \
        {*}[bus delta_length [expr {14 * $lane + 13}] [expr {14 * $lane}]]
    if {$lane == 3} { lappend west delta_ready }
}
place_edge west $pin_layers_west [spread [lreverse $west] $core_y0 $core_y1]

# Events beside the southeast zone; snapshot stream and telemetry clock between the histogram block and the keep-out
set events [list event_valid event_high {*}[bus event_queue 10] {*}[bus event_depth 19]]
set snapshot [list telemetry_clk telemetry_rst_n snapshot_ready snapshot_valid snapshot_first snapshot_last \
    {*}[bus snapshot_data 63]]
place_edge east $pin_layers_east [concat \
    [spread [lreverse $events] $core_y0 [expr {$histogram_y0 - $macro_halo}]] \
    [spread [lreverse $snapshot] [expr {$histogram_y1 + $macro_halo}] [expr {$keepout_y0 - $macro_halo}]]]

# South edge: configuration toward the west, clock, reset and test enables mid-edge, scan ports by chain
set configuration [list config_in_valid {*}[bus config_in_data 31] {*}[bus config_node_id 3] \
    config_out_valid {*}[bus config_out_data 31]]
set south [spread $configuration $core_x0 [expr {$core_x0 + $west_zone + 0.15 * $core_width}]]
set middle [expr {$die_width / 2.0}]
lappend south [list core_clk $middle] [list core_rst_n [expr {$middle + 0.5}]] \
    [list scan_enable [expr {$middle + 1.0}]] [list test_mode [expr {$middle + 1.5}]]
set chains [expr {$scan_chains_core + $scan_chains_telemetry}]
set scan_x0 [expr {$core_x0 + $west_zone + 0.15 * $core_width + 2.0}]
set scan_step [expr {($core_x1 - $scan_x0) / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$scan_x0 + ($chain + 0.5) * $scan_step}]
    if {abs($x - $middle) < 2.5} { set x [expr {$middle + 2.5}] }
    lappend south [list "scan_in\[$chain\]" $x] [list "scan_out\[$chain\]" [expr {$x + 0.5}]]
}
place_edge south $pin_layers_south $south

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins left unplaced: $unplaced" }

# Report
set report [open $reports/2_2_floorplan.txt w]
set free [expr {$core_width * $core_height - ($keepout - $margin) ** 2}]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / $free}]]
puts $report [format "histogram_block_um %.3f %.3f %.3f %.3f" $histogram_x0 $histogram_y0 $core_x1 $histogram_y1]
foreach channel $channels { puts $report "channel_um $channel" }
close $report

write_db [checkpoint 2_2_floorplan]
