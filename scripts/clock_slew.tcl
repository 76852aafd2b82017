# Slew at every pin of the clock tree against the clock path limit, for one corner and one mode
#
# LAYOUT=LAYOUT.odb PARASITICS=LAYOUT.spef CORNER=slow|typical|fast MODE=func|shift [EXTRA_SDC="A.sdc ..."]
# [CLOCK_SLEW_LIMIT=ps] openroad -exit scripts/clock_slew.tcl

# Limit used when the SDC sets no clock path transition, in ps
set clock_slew_limit 60.0
# The kit's clock slew limit at the typical corner, in ps
set kit_clock_slew_limit 60.0
set kit_corner typical

proc stop {text} {
    puts "clock_slew: FAIL: $text"
    exit 1
}

foreach name {LAYOUT PARASITICS CORNER MODE} {
    if {![info exists ::env($name)]} {
        puts stderr "clock_slew: set LAYOUT, PARASITICS, CORNER and MODE"
        exit 2
    }
}
set database $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set corner $::env(CORNER)
set mode $::env(MODE)
set extra_constraints [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set constraints [concat [list constraints/$mode.sdc constraints/crossings.sdc] $extra_constraints]
foreach path [concat [list $database $parasitics] $constraints] {
    if {![file readable $path]} { stop "cannot read $path" }
}
if {$corner ni {slow typical fast}} { stop "no corner $corner" }
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} { set clock_slew_limit $::env(CLOCK_SLEW_LIMIT) }

# Views of the corner, the layout, the mode's constraints and the parasitics
if {![info exists ::env(RESULTS)]} { set ::env(RESULTS) [file dirname $database] }
source flow/platform.tcl
if {[catch {read_kit_libs $corner} message]} { stop "corner $corner not loaded: $message" }
if {[llength [get_lib_cells -quiet */BUFx12f_ASAP7_75t_L]] == 0} { stop "corner $corner has no clock buffer cells" }
read_db $database
set ::clock_tree_built 1
foreach path $constraints { read_sdc $path }

# Clock path limit of the SDC: set_max_transition with -clock_path, or with neither path option
set sdc_limit ""
foreach path $constraints {
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} continue
        set clock_path [expr {[string match *-clock_path* $arguments] || ![string match *-data_path* $arguments]}]
        if {!$clock_path || ![regexp {(?:^|\s)(\d+(?:\.\d*)?)(?:\s|$)} $arguments -> value]} continue
        if {$sdc_limit eq "" || $value < $sdc_limit} { set sdc_limit $value }
    }
    close $channel
}
if {$sdc_limit ne ""} {
    set limit $sdc_limit
    puts [format "clock_slew: limit %.1f ps from set_max_transition in the SDC" $limit]
} else {
    set limit $clock_slew_limit
    puts [format "clock_slew: the SDC sets no clock path transition, so the limit is clock_slew_limit, %.1f ps" $limit]
}
set limits [list $limit]
if {$corner eq $kit_corner} {
    lappend limits $kit_clock_slew_limit
    puts [format "clock_slew: kit limit %.1f ps at the %s corner" $kit_clock_slew_limit $kit_corner]
}
set limit [tcl::mathfunc::min {*}$limits]

# Every pin on the clock nets that timing propagates the clocks through
set clock_nets [lmap net [sta::find_all_clk_nets] { get_nets [$net getName] }]
set pins {}
foreach net $clock_nets {
    lappend pins {*}[get_pins -quiet -of_objects $net]
}
set pins [lsort -unique $pins]
if {[llength $pins] == 0} { stop "no clock pins in $database" }

# Parasitics of the clock nets alone
# Only the clock nets' parasitics set the slews in the tree, and the whole file takes most of a minute to read,
# so their sections are copied out of it first. The name map and header are kept whole.
set work [file join $results clock_slew]
file mkdir $work
set net_list [file join $work ${corner}_$mode.nets]
set clock_parasitics [file join $work ${corner}_$mode.spef]
set channel [open $net_list w]
foreach net $clock_nets { puts $channel [get_full_name $net] }
close $channel
set select_sections {
    BEGIN { while ((getline name < nets) > 0) wanted[name] = 1 }
    !started && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in wanted) mapped[$1] = 1 }
    /^\*D_NET/ { name = $2; gsub(/\\/, "", name); keep = (name in mapped) || (name in wanted); started = 1 }
    !started { print; next }
    keep { print }
    /^\*END/ { keep = 0 }
}
if {[catch {exec awk -v nets=$net_list $select_sections $parasitics > $clock_parasitics} message]} {
    stop "parasitics $parasitics not read: $message"
}
if {[catch {exec grep -c {^\*D_NET} $clock_parasitics} sections] || $sections == 0} {
    stop "$parasitics holds no parasitics of the clock nets"
}
if {[catch {read_spef $clock_parasitics} message]} { stop "parasitics $parasitics not read: $message" }

# Every clock net driver annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] { dict set unannotated_pins [string trim $line] 1 }
# A driver whose net has no load has no wire, so the extraction writes no section for it; it is counted and left
# out of this test. Its own slew is still measured below.
set unannotated 0
set unloaded {}
foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    if {![dict exists $unannotated_pins [get_full_name $pin]]} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        lappend unloaded [get_full_name $pin]
        continue
    }
    incr unannotated
}
if {[llength $unloaded]} {
    puts [format "clock_slew: %d clock net drivers drive no load, so their nets have no wire and no parasitics: %s" \
        [llength $unloaded] [join [lrange $unloaded 0 9] " "]]
}
if {$unannotated} { stop "$unannotated clock net drivers have no parasitics in $parasitics" }

proc pin_kind {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -regexp -- $master {
        {^ICG} { return gate }
        {^(SDFH|DFF)} { return register }
        {^fakeregfile} { return macro }
        {^(BUF|INV|CKINV|HB)} { return tree }
        default { return other }
    }
}

# Slews
set failures 0
set worst {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    set kind [pin_kind $pin]
    set name [get_full_name $pin]
    if {![string is double -strict $slew]} {
        incr failures
        puts "clock_slew: FAIL $name has no slew"
        continue
    }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    dict incr counts $kind
    if {$slew > $limit} {
        incr failures
        if {$failures <= 50} {
            puts [format "clock_slew: FAIL %s (%s) slew %.1f ps over %.1f ps" $name $kind $slew $limit]
        }
    }
}

# Every register clock pin among the pins measured
set measured {}
foreach pin $pins { dict set measured [get_full_name $pin] 1 }
set register_pins [all_registers -clock_pins]
set missed 0
foreach pin $register_pins {
    if {![dict exists $measured [get_full_name $pin]]} { incr missed }
}
puts [format "clock_slew: %s corner, %s mode: %d pins on %d clock nets, %d register clock pins" \
    $corner $mode [llength $pins] [llength $clock_nets] [llength $register_pins]]
foreach kind {tree gate register macro other} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] slew name
    puts [format "  %-8s %6d pins, worst %6.1f ps at %s" $kind [dict get $counts $kind] $slew $name]
}
if {$missed} { stop "$missed register clock pins are on no clock net" }
if {$failures} {
    puts [format "clock_slew: FAIL, %d pins over %.1f ps at the %s corner in %s mode" $failures $limit $corner $mode]
    exit 1
}
puts [format "clock_slew: PASS, every clock pin at or under %.1f ps at the %s corner in %s mode" $limit $corner $mode]
