#!/usr/bin/env tclsh
# Bad timing model: the clock arc of delta_ready 20 ps slower, every arc of config_in_data[5] dropped, and
# telemetry_clk no longer a clock pin
#
# tclsh tests/cases/model_faults.tcl SOURCE.lib TARGET.lib

lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

# Start and end of the braced group that opens at a line
proc group_range {text opening} {
    set start [string first $opening $text]
    if {$start < 0} { error "no $opening" }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
        }
    }
    error "$opening is not closed"
}

lassign [group_range $text {pin("delta_ready")}] start end
set pin [string range $text $start $end]
foreach table {cell_rise cell_fall} {
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*values\("([^"]+)"\)}]
    regexp -indices $pattern $pin -> values
    lassign $values first last
    set moved [join [lmap value [split [string range $pin $first $last] ,] { format %.5f [expr {$value + 20.0}] }] ,]
    set pin [string replace $pin $first $last $moved]
}
set text [string replace $text $start $end $pin]

lassign [group_range $text {pin("config_in_data[5]")}] start end
set text [string replace $text $start $end "pin(\"config_in_data\[5\]\") \{\n      direction : input;\n    \}"]

lassign [group_range $text {pin("telemetry_clk")}] start end
set pin [regsub {\n\s*clock : true;} [string range $text $start $end] {}]
set text [string replace $text $start $end $pin]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
