# Memory set-up: the shapes of the current memory release and their views

namespace eval memories {
    variable platform [file join $::env(FLOW_HOME) platforms asap7]

    # Current release
    variable shapes {fakeregfile_128x64 fakeregfile_64x64}

    # Withdrawn by the current release
    variable withdrawn {
        fakeram_256x64 "the 256x64 1R1W shape is withdrawn; queue state lives in sixteen fakeregfile_128x64"
    }
}

proc memory_shapes {} {
    return $::memories::shapes
}

proc memory_lef {shape} {
    memory_check_names [list $shape]
    return [file join $::memories::platform lef $shape.lef]
}

proc memory_lib {shape} {
    memory_check_names [list $shape]
    return [file join $::memories::platform lib NLDM $shape.lib]
}

proc memory_lefs {} {
    return [lmap shape [memory_shapes] { memory_lef $shape }]
}

proc memory_libs {} {
    return [lmap shape [memory_shapes] { memory_lib $shape }]
}

# Names of every macro that the kit offers, current or not
proc memory_kit_macros {} {
    set names {}
    foreach lef [glob -nocomplain -directory [file join $::memories::platform lef] *.lef] {
        set name [file rootname [file tail $lef]]
        if {[string match asap7* $name]} continue
        lappend names $name
    }
    return [lsort -unique [concat $names [dict keys $::memories::withdrawn]]]
}

# Stop on any macro name outside the current release
proc memory_check_names {names} {
    set refused {}
    foreach name [lsort -unique $names] {
        if {[dict exists $::memories::withdrawn $name]} {
            lappend refused "$name: [dict get $::memories::withdrawn $name]"
        }
    }
    foreach name [lsort -unique $names] {
        if {$name in $::memories::shapes || [dict exists $::memories::withdrawn $name]} continue
        lappend refused "$name: not a shape of the current memory release ([join $::memories::shapes {, }])"
    }
    if {[llength $refused]} {
        error "memories: [join $refused {; }]"
    }
    return [llength $names]
}

proc memory_read {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Kit macros named anywhere in the RTL, comments aside
proc memory_check_rtl {files} {
    set kit [memory_kit_macros]
    set found {}
    foreach path $files {
        set text [memory_read $path]
        regsub -all {//[^\n]*} $text {} text
        regsub -all {/\*.*?\*/} $text {} text
        foreach word [regexp -all -inline {\m[A-Za-z_][A-Za-z0-9_]*\M} $text] {
            if {$word in $kit} { lappend found $word }
        }
    }
    memory_check_names $found
    return [lsort -unique $found]
}

# Masters of a structural netlist that are neither kit standard cells nor modules of the netlist
proc memory_check_netlist {path} {
    set text [memory_read $path]
    set modules [regexp -all -inline -line {^\s*module\s+(\S+)} $text]
    set defined [lmap {match name} $modules { set name }]
    set found {}
    foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*\)\s*)?\\?[^\s(]+\s*\(} $text] {
        if {$master in {module input output inout wire reg assign}} continue
        if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master]} continue
        if {$master in $defined} continue
        lappend found $master
    }
    memory_check_names $found
    return [lsort -unique $found]
}

# Block masters of the loaded OpenROAD database
proc memory_check_database {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { lappend found [$master getName] }
    }
    memory_check_names $found
    return [lsort -unique $found]
}
