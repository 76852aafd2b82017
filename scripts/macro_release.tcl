#!/usr/bin/env tclsh
# Every macro of a netlist belongs to the current memory release, and the block holds its 24 macros
#
# tclsh scripts/macro_release.tcl NETLIST.v

if {[llength $argv] != 1} {
    puts stderr "usage: macro_release.tcl NETLIST.v"
    exit 2
}
source [file join [file dirname [info script]] .. flow memories.tcl]
set path [lindex $argv 0]
if {![file readable $path]} {
    puts stderr "macro_release: cannot read $path"
    exit 1
}

if {[catch {memory_check_netlist $path} message]} {
    puts "macro_release: FAIL: $message"
    exit 1
}

# Instances of each shape
set expected {fakeregfile_128x64 16 fakeregfile_64x64 8}
set text [memory_read $path]
set failed 0
dict for {shape count} $expected {
    set found [llength [regexp -all -inline -line "^\\s*$shape\\s" $text]]
    puts "macro_release: $shape $found instances, $count expected"
    if {$found != $count} { set failed 1 }
}
if {$failed} {
    puts "macro_release: FAIL"
    exit 1
}
puts "macro_release: PASS"
