# Memory set-up: refuses the withdrawn shape and any other macro, takes the current release

source flow/memories.tcl

set passed 0
set failed 0
proc expect {name outcome script} {
    global passed failed
    set refused [catch { uplevel 1 $script } message]
    set seen [expr {$refused ? "refused" : "accepted"}]
    if {$seen eq $outcome} {
        incr passed
        puts "PASS $name: $seen"
    } else {
        incr failed
        puts "FAIL $name: $seen, expected $outcome ($message)"
    }
    if {$refused} { puts "     $message" }
}

expect "withdrawn shape in a netlist" refused { memory_check_netlist tests/cases/memories_withdrawn.v }
expect "withdrawn shape in RTL" refused { memory_check_rtl [list tests/cases/memories_withdrawn.sv] }
expect "withdrawn shape in a list" refused { memory_check_names {fakeregfile_128x64 fakeram_256x64} }
expect "other kit macro in a list" refused { memory_check_names {fakeram7_256x32} }
expect "view of the withdrawn shape" refused { memory_lef fakeram_256x64 }
expect "current shapes in a list" accepted { memory_check_names [memory_shapes] }
expect "current shapes in a netlist" accepted { memory_check_netlist tests/cases/memories_current.v }
expect "views of the current shapes" accepted {
    foreach path [concat [memory_lefs] [memory_libs]] {
        if {![file exists $path]} { error "missing $path" }
    }
}
expect "project RTL" accepted {
    set files [glob -nocomplain rtl/*.sv]
    if {![llength $files]} { error "no RTL found" }
    memory_check_rtl $files
}

puts "memories: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
