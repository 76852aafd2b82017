# Abstract of the block for the top level

# Supply straps of one layer as pins of VDD and VSS
# The grid brings its pins out on M9 only, and the abstract writer lists only pins, so the straps of the layer are
# added to the supply terminals for this session. The database is not written back.
proc add_strap_pins {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "add_strap_pins: no layer $layer_name in the technology" }
    set count 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$net eq "NULL" || $bterm eq "NULL"} { error "add_strap_pins: no supply net or pin $net_name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {!$count} { error "add_strap_pins: no $layer_name straps on VDD or VSS" }
    return $count
}

# Parts of a rectangle outside a box
proc rect_minus_box {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} { return [list $rect] }
    set parts {}
    if {$by0 > $y0} { lappend parts [list $x0 $y0 $x1 $by0] }
    if {$by1 < $y1} { lappend parts [list $x0 $by1 $x1 $y1] }
    set low [expr {max($y0, $by0)}]
    set high [expr {min($y1, $by1)}]
    if {$bx0 > $x0} { lappend parts [list $x0 $low $bx0 $high] }
    if {$bx1 < $x1} { lappend parts [list $bx1 $low $x1 $high] }
    return $parts
}

# A length in microns to the database unit of 1 nm, without trailing zeros
proc lef_number {value} {
    set text [format %.3f $value]
    if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
    return $text
}

# Copy of a written abstract whose obstructions leave a box open on the given layers, under a header
# The writer bloats every occupied layer to the whole outline, the keep-out's own routing obstructions included,
# so the box is cut out of the text afterwards.
proc open_abstract_box {source target box layers header} {
    set channel [open $source r]
    set lines [split [read $channel] \n]
    close $channel

    set output [lmap line $header { string cat "# " $line }]
    set in_obs 0
    set layer ""
    set opened 0
    foreach line $lines {
        if {!$in_obs} {
            if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
            lappend output $line
            continue
        }
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            lappend output $line
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend output $line
            continue
        }
        if {$layer in $layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach part [rect_minus_box [list $x0 $y0 $x1 $y1] $box] {
                lappend output [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $part { lef_number $value }]]
            }
            incr opened
            continue
        }
        lappend output $line
    }
    if {!$opened} { error "open_abstract_box: no obstruction on [join $layers {, }] in $source" }

    set channel [open $target w]
    puts -nonewline $channel [join $output \n]
    close $channel
    return $opened
}
