# Keep-out and signal layers of a layout: no cell in the northeast square a fifth of the block height on a side,
# no signal wire or pin there on M1 to M5, and signals on M1 to M7 only
#
# LAYOUT=LAYOUT.odb|LAYOUT.def openroad -exit scripts/keepout_layers.tcl

set blocked_layers {M1 M2 M3 M4 M5}
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}

if {![info exists ::env(LAYOUT)]} {
    puts stderr "keepout_layers: set LAYOUT to an .odb or .def file"
    exit 2
}
set path $::env(LAYOUT)
if {![file readable $path]} {
    puts stderr "keepout_layers: cannot read $path"
    exit 1
}
if {[file extension $path] eq ".def"} {
    if {![info exists ::env(RESULTS)]} { set ::env(RESULTS) build/keepout_layers }
    source flow/platform.tcl
    read_kit_lefs
    read_def $path
} else {
    read_db $path
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {([$die yMax] - [$die yMin]) / 5}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
puts [format "keepout_layers: keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout { expr {$value / double($dbu)} }]]

proc overlaps {x0 y0 x1 y1} {
    lassign $::keepout kx0 ky0 kx1 ky1
    return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

set failures {}
proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 20} { puts "keepout_layers: $text" }
}

# Cells, fill and taps included
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "cell [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
    }
}

# Signal wires and vias
proc check_shape {net layer x0 y0 x1 y1} {
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} return
    set name [$layer getName]
    if {$name ni $::allowed_layers} {
        fail "net [$net getName] has a wire on $name"
    }
    if {$name in $::blocked_layers && [overlaps $x0 $y0 $x1 $y1]} {
        fail "net [$net getName] has a wire on $name in the keep-out"
    }
}

set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    check_shape $net $layer {*}$box
                }
            } else {
                check_shape $net [$piece cget -layer] {*}$box
            }
        }
    }
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            check_shape [$bterm getNet] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

if {$wires == 0} {
    fail "no routed signal net in $path"
}
if {[llength $failures]} {
    puts "keepout_layers: FAIL, [llength $failures] findings"
    exit 1
}
puts "keepout_layers: PASS, [llength [$block getInsts]] cells and $wires routed nets checked"
