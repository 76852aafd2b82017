# Scan flops: every DFFHQN becomes its SDFH twin, enabled from scan_enable

source flow/platform.tcl
read_kit_lefs
read_kit_libs
read_verilog $results/1_synth.v
link_design $design
memory_check_database

# Buffers from technology mapping go; repair after placement buffers by distance
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} { error "scan: no scan_enable net" }

# Reset synchronizers stay on DFFASRHQN, which has no scan twin
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
        if {[string match DFF* $master]} { lappend kept $master }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

set report [open $reports/2_1_scan.txt w]
puts $report "scan flops $swapped"
foreach master [lsort -unique $kept] {
    puts $report "unscanned $master [llength [lsearch -all $kept $master]]"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] sequential cells left unscanned"

write_db [checkpoint 2_1_scan]
