#!/usr/bin/env tclsh
# The block's abstract leaves the keep-out open on its routing layers, brings each signal out on its edge and
# layers, and gives VDD and VSS pins on the M8 and M9 mesh
#
# tclsh scripts/check_abstract.tcl ABSTRACT.lef

if {[llength $argv] != 1} {
    puts stderr "usage: check_abstract.tcl ABSTRACT.lef"
    exit 2
}
source [file join [file dirname [info script]] .. flow settings.tcl]
set path [lindex $argv 0]
if {![file readable $path]} {
    puts "check_abstract: FAIL: cannot read $path"
    exit 1
}

set edges [dict create \
    west  [list $pin_layers_west {delta_*}] \
    east  [list $pin_layers_east {event_* snapshot_* telemetry_*}] \
    south [list $pin_layers_south {config_* core_* scan_* test_mode}]]
set supply_layers {M8 M9}
set design occupancy_monitor

# Reading
# Pins come back as {name {use USE shapes {{layer x0 y0 x1 y1} ...}}} and obstructions as {layer {{x0 y0 x1 y1} ...}}.
proc parse_abstract {path design} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set size {}
    set pins {}
    set obstructions {}
    set section ""
    set pin ""
    set layer ""
    set number {-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp "^MACRO\\s+(\\S+)" $line -> name]} {
            set section [expr {$name eq $design ? "macro" : "other"}]
            continue
        }
        if {$section eq "other" || $section eq ""} continue
        if {[regexp "^SIZE\\s+($number)\\s+BY\\s+($number)\\s*;" $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            set section pin
            dict set pins $pin {use SIGNAL shapes {}}
        } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
            dict set pins $pin use $use
        } elseif {$section eq "pin" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
            set section macro
        } elseif {$section eq "macro" && $line eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $line eq "END"} {
            set section macro
        } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        } elseif {[regexp "^RECT\\s+(?:MASK\\s+\\d+\\s+)?($number)\\s+($number)\\s+($number)\\s+($number)\\s*;" $line -> x0 y0 x1 y1]} {
            set rect [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            switch $section {
                pin { dict with pins $pin { lappend shapes [list $layer {*}$rect] } }
                obs { dict lappend obstructions $layer $rect }
                default { error "a RECT outside a pin or the obstructions: $line" }
            }
        } elseif {[regexp {^(RECT|POLYGON)\M} $line]} {
            error "unreadable shape: $line"
        } elseif {[regexp "^END\\s+$design\\s*$" $line]} {
            set section ""
        }
    }
    if {![llength $size]} { error "no MACRO $design with a SIZE" }
    if {![dict size $pins]} { error "MACRO $design has no pins" }
    return [list $size $pins $obstructions]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Area of a union of rectangles clipped to a box
proc union_area {rects box} {
    lassign $box bx0 by0 bx1 by1
    set clipped {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $bx0)}]; set y0 [expr {max($y0, $by0)}]
        set x1 [expr {min($x1, $bx1)}]; set y1 [expr {min($y1, $by1)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set xs [lsort -real -unique [concat {*}[lmap rect $clipped { list [lindex $rect 0] [lindex $rect 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap rect $clipped { list [lindex $rect 1] [lindex $rect 3] }]]]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach rect $clipped {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

if {[catch {parse_abstract $path $design} parsed]} {
    puts "check_abstract: FAIL: cannot parse $path: $parsed"
    exit 1
}
lassign $parsed size pins obstructions
lassign $size width height
set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]
set tolerance 0.0005
puts [format "check_abstract: %s is %s by %s um, keep-out %.3f %.3f %.3f %.3f" $design $width $height {*}$keepout]

set failures {}
proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 20} { puts "check_abstract: $text" }
}

# Keep-out open, the rest of each of its layers obstructed
set outline [list 0 0 $width $height]
set outside [expr {$width * $height - $keepout_size * $keepout_size}]
foreach layer $keepout_routing_layers {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach rect $rects {
        if {[overlap $rect $keepout]} { fail "obstruction on $layer in the keep-out: $rect" }
    }
    set covered [expr {[union_area $rects $outline] - [union_area $rects $keepout]}]
    if {$covered < $outside - 0.01} {
        fail [format "obstructions on %s cover %.1f of the %.1f um2 outside the keep-out" $layer $covered $outside]
    }
}

# Signal pins on their edges and layers, none in the keep-out
set counts {}
dict for {pin entry} $pins {
    set use [dict get $entry use]
    set shapes [dict get $entry shapes]
    if {$use in {POWER GROUND}} continue
    set edge ""
    dict for {name rule} $edges {
        foreach pattern [lindex $rule 1] {
            if {[string match $pattern $pin]} { set edge $name }
        }
    }
    if {$edge eq ""} {
        fail "pin $pin belongs to no edge"
        continue
    }
    if {![llength $shapes]} {
        fail "pin $pin has no shape"
        continue
    }
    dict incr counts $edge
    set layers [lindex [dict get $edges $edge] 0]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $layers} { fail "pin $pin on $layer, not on the $edge edge's [join $layers { or }]" }
        switch $edge {
            west { set touches [expr {abs($x0) < $tolerance}] }
            east { set touches [expr {abs($x1 - $width) < $tolerance}] }
            south { set touches [expr {abs($y0) < $tolerance}] }
        }
        if {!$touches} { fail "pin $pin at $x0 $y0 $x1 $y1 is off the $edge edge" }
        if {$layer in $keepout_routing_layers && [overlap [lrange $shape 1 4] $keepout]} {
            fail "pin $pin on $layer lies in the keep-out"
        }
    }
}
foreach edge [dict keys $edges] {
    if {![dict exists $counts $edge]} { fail "no signal pin on the $edge edge" }
}

# Supply pins on the mesh
foreach {pin use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $pin]} {
        fail "no pin $pin"
        continue
    }
    if {[dict get $pins $pin use] ne $use} { fail "pin $pin is USE [dict get $pins $pin use], not $use" }
    set layers [lsort -unique [lmap shape [dict get $pins $pin shapes] { lindex $shape 0 }]]
    foreach layer $supply_layers {
        if {$layer ni $layers} { fail "pin $pin has no shape on $layer" }
    }
    foreach layer $layers {
        if {$layer ni $supply_layers} { fail "pin $pin has shapes on $layer, off the mesh" }
    }
}

if {[llength $failures]} {
    puts "check_abstract: FAIL: [llength $failures] problems"
    exit 1
}
puts "check_abstract: PASS: [join [lmap {edge count} $counts { string cat "$count $edge" }] {, }] signal pins;\
    keep-out open on [join $keepout_routing_layers {, }]; VDD and VSS on [join $supply_layers { and }]"
