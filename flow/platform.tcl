# Kit views and settings shared by the OpenROAD stages

source flow/memories.tcl
source flow/settings.tcl

set design occupancy_monitor
set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(RESULTS)
set reports [file join $results reports]
file mkdir $reports

set corner_files {slow SS typical TT fast FF}
set flavours {L LVT SL SLVT}

proc read_kit_lefs {} {
    global platform flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach {suffix flavour} $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
    foreach lef [memory_lefs] { read_lef $lef }
}

# Standard cells in both flavours; the macros have a typical view only
proc read_kit_libs {{corners slow}} {
    global platform corner_files flavours
    source $platform/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set process [dict get $corner_files $corner]
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach {suffix flavour} $flavours {
            foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_*.lib*] {
                if {[string match *FAKE* $library]} continue
                read_liberty {*}$corner_args $library
            }
        }
        foreach library [memory_libs] { read_liberty {*}$corner_args $library }
    }
}

# Cells kept out of sizing and buffering
proc set_kit_dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}]
}

proc set_kit_rc {} {
    global platform
    source $platform/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops the grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Via resistance for extraction
# The kit's tech LEF gives the cut layers no resistance, so extraction took every via as a short and the flow's
# setup read about 11 ps better than sign-off's on the same layout. The cut layers get the kit's estimate values,
# which setRC.tcl holds in kilohms.
proc set_cut_resistance {} {
    global platform
    set channel [open $platform/setRC.tcl r]
    set text [read $channel]
    close $channel
    set count 0
    foreach {line via resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} { error "set_cut_resistance: no layer $via in the technology" }
        $layer setResistance [expr {1000.0 * $resistance}]
        incr count
    }
    if {$count < 8} { error "set_cut_resistance: $count via resistances found in $platform/setRC.tcl" }
}

proc read_mode_constraints {mode} {
    read_sdc constraints/$mode.sdc
    read_sdc constraints/crossings.sdc
}

proc checkpoint {name} {
    global results
    return [file join $results $name.odb]
}
