# Clock insertion delay at the registers and the spread of the port registers around its mean, for one corner
#
# LAYOUT=LAYOUT.odb PARASITICS=LAYOUT.spef CORNER=slow|typical|fast openroad -exit scripts/port_clocks.tcl

foreach name {LAYOUT PARASITICS CORNER} {
    if {![info exists ::env($name)]} {
        puts stderr "port_clocks: set LAYOUT, PARASITICS and CORNER"
        exit 2
    }
}
set database $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set corner $::env(CORNER)
foreach path [list $database $parasitics] {
    if {![file readable $path]} {
        puts stderr "port_clocks: cannot read $path"
        exit 1
    }
}
if {![info exists ::env(RESULTS)]} { set ::env(RESULTS) [file dirname $database] }
source flow/platform.tcl
if {$corner ni [dict keys $corner_files]} {
    puts stderr "port_clocks: no corner $corner"
    exit 1
}
read_kit_libs $corner
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_mode_constraints func

# Registers on port paths: the capturing register of every input path and the launching one of every output path
set inputs [get_ports {delta_valid* delta_queue* delta_length* config_in_* config_node_id* snapshot_ready}]
set outputs [get_ports {delta_ready event_* config_out_* snapshot_valid snapshot_first snapshot_last snapshot_data*}]
set port_pins {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_pins [get_full_name [get_property $path endpoint_clock_pin]] input
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]]] {
        if {[get_property $pin is_clock]} { dict set port_pins [get_full_name $pin] output }
    }
}
if {![dict size $port_pins]} {
    puts "port_clocks: FAIL: no port registers found"
    exit 1
}

puts [format "%-15s %-8s %-8s %10s %10s %10s %6s" clock corner side mean_ps min_ps max_ps count]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set mean [mean_clock_arrival $name]
    foreach side {input output} {
        set offsets {}
        dict for {pin_name kind} $port_pins {
            if {$kind ne $side} continue
            set pin [get_pins $pin_name]
            if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $name} continue
            # Clock gates take the enable from a port but are no registers of the budget
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            lappend offsets [expr {($early + $late) / 2.0 - $mean}]
        }
        if {![llength $offsets]} continue
        puts [format "%-15s %-8s %-8s %10.1f %10.1f %10.1f %6d" $name $corner $side $mean \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
    }
}
