# Timing ECO on a routed database: repair on extracted parasitics and legalize; flow/eco_route.tcl routes what changed
#
# Up to four rounds: the first on the finish stage (6_final to 7_1_eco), which also mends clock tree nets whose
# slew routing raised over the limit; the second (7_1_eco to 7_2_eco) on the routed and extracted first round and
# its tree; the third and fourth (to 7_3_eco and 7_eco) on what the routing of the one before moved. A round whose
# layout meets its trigger changes nothing. flow/backend.mk names the stages and margins.
#   ECO_FROM, ECO_TO        stage read (its .odb and .spef) and stage written (ECO_TO_repaired.odb, ECO_TO.guide)
#   ECO_SETUP_MARGIN_PS, ECO_HOLD_MARGIN_PS
#   ECO_TRIGGER_PS          setup under this at either corner starts a repair
#   ECO_HOLD_TRIGGER_PS     hold under this at either corner starts a repair
#   ECO_CLOCK_TRIGGER_PS    a tree pin over this slew at the slow corner starts a repair, where the round mends the tree
#   ECO_CLOCK_DRIVE_PS      tree nets with a pin over this slew at the slow corner get a stronger driver of the
#                           same kind; 0 leaves the drivers as they are
#   ECO_CLOCK_SLEW_PS       tree nets with a load still over this slew get a second driver or a repeater; 0 leaves
#                           the tree's structure as it is

source flow/platform.tcl
source flow/backend_procs.tcl
foreach name {ECO_FROM ECO_TO ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_CLOCK_DRIVE_PS ECO_CLOCK_SLEW_PS ECO_TRIGGER_PS
              ECO_HOLD_TRIGGER_PS ECO_CLOCK_TRIGGER_PS} {
    if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set clock_drive_limit $::env(ECO_CLOCK_DRIVE_PS)
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set trigger $::env(ECO_TRIGGER_PS)
set hold_trigger $::env(ECO_HOLD_TRIGGER_PS)
set clock_trigger $::env(ECO_CLOCK_TRIGGER_PS)

read_kit_libs {slow fast}
read_db [checkpoint $from]
set ::clock_tree_built 1
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
file delete $results/${to}_pins.txt $results/${to}.unchanged

# Fillers go and the incremental global route starts ahead of the estimate below, since the estimator refuses a
# repair (EST-0104) once the database has changed under it
remove_fillers
global_route -start_incremental

# Parasitics per corner, then the constraints
# A pin that the repair adds to an extracted net is not in the net's extracted network, and without an estimate
# OpenSTA timed it at the driver with no wire: a delay cell at a far load of an input port's buffer read 15 ps
# less hold at that load instead of 30 ps more, so the rounds stacked up to three cells on a pin. Every net is
# therefore estimated on placement first and then takes the stage's extraction, so that a net the repair changes
# falls back to Steiner wires; its other loads then read 3 to 9 ps early, the safe side for hold.
# The kit has one set of extraction rules, so both corners read the stage's extraction. The SDC comes after it,
# since the port budgets take the register nearest the mean clock arrival as their reference: read before the
# parasitics, that choice was made on bare wires and fell on a register whose late arrival was 9.6 ps earlier
# than the one that sign-off picks, and the flow read input setup 9.6 ps better than sign-off.
estimate_parasitics -placement
foreach corner [sta::scenes] {
    read_spef -corner $corner $results/$from.spef
}
read_mode_constraints func
report_stage ${to}_before

# Trigger
# A round repairs only what the layout misses: setup or hold under the trigger at a corner, a slew or capacitance
# limit, or a tree pin over the clock drive limit. Otherwise the stage read goes on as it is, fill included, and
# the routing session copies its outputs, so that a round with nothing to do costs minutes, not a detailed route.
# OpenSTA's fanout count crashes the session here (signal 11 in CheckFanouts), so fanout is left to sign-off.
proc clock_net_slew_ps {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set worst [expr {max($worst, [pin_slew_ps $iterm])}] }
    }
    return $worst
}
source flow/clock_procs.tcl
set misses {}
foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {kind min_max} {setup max hold min} {
        set slack [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
        set limit [expr {$kind eq "hold" ? $hold_trigger : $trigger}]
        if {$slack < $limit} { lappend misses [format "%s %s %.1f ps" $corner $kind $slack] }
    }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} { lappend misses "$count $kind limit misses" }
}
# The tree's trigger lies between the drive limit that the edits aim at and the 60 ps limit, since a net behind
# a clock gate that is already at its strongest stays a little over the drive limit
if {$clock_drive_limit > 0 || $clock_slew_limit > 0} {
    set worst_clock 0.0
    foreach clock_net [sta::find_all_clk_nets] {
        set worst_clock [expr {max($worst_clock, [clock_net_slew_ps [$block findNet [$clock_net getName]]])}]
    }
    if {$worst_clock > $clock_trigger} { lappend misses [format "clock slew %.1f ps" $worst_clock] }
}
if {![llength $misses]} {
    puts [format "eco: %s meets the %.1f ps setup and %.1f ps hold triggers and every limit; %s is %s unchanged" \
        $from $trigger $hold_trigger $to $from]
    set marker [open $results/${to}.unchanged w]
    puts $marker "$from meets the triggers of $trigger ps for setup and $hold_trigger ps for hold"
    close $marker
    # The copy takes the time it is made, not the stage's, so that make keeps the stages after it
    file copy -force [checkpoint $from] [checkpoint ${to}_repaired]
    file mtime [checkpoint ${to}_repaired] [clock seconds]
    exit
}
puts "eco: repair for [join $misses {, }]"

# Cells as routed: master, place and the signal net on each pin
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] } else { lappend nets "" }
    }
    return $nets
}
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}


# Clock tree drivers
# A clock gate, a macro's clock buffer or a tree buffer sized down at the tree stage whose own output is over the
# limit is too weak for its net. A stronger cell of the same kind fixes that without a new net, so the extracted
# wires stay valid for the repair below.
set clock_buffer BUFx12f_ASAP7_75t_L
set stronger {
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
if {$clock_drive_limit > 0} {
    set resized {}
    foreach clock_net [sta::find_all_clk_nets] {
        set net [$block findNet [$clock_net getName]]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set first [[$inst getMaster] getName]
        set worst [clock_net_slew_ps $net]
        while {$worst > $clock_drive_limit && [dict exists $stronger [[$inst getMaster] getName]]} {
            replace_cell [get_cells [$inst getName]] [dict get $stronger [[$inst getMaster] getName]]
            set worst [clock_net_slew_ps $net]
        }
        if {[[$inst getMaster] getName] ne $first} {
            lappend resized [format "%s %s to %s, %.1f ps" [$inst getName] $first [[$inst getMaster] getName] $worst]
        }
    }
    puts "eco: [llength $resized] clock drivers made stronger for [format %.1f $clock_drive_limit] ps"
    foreach entry $resized { puts "eco:   $entry" }
}

# Clock tree slew
# Leaf nets that read under the tree stage's estimate can route longer around the macros, and the wire from the
# clock port's buffer to the root buffer runs across half the die. On the extracted layout, a tree net with a
# load over the limit gets a second driver beside its first that takes the far half of its loads, or, where it
# has three loads or fewer, a repeater halfway to each load over the limit. A second driver keeps the registers'
# depth in the tree; a repeater delays only what lies behind it.
if {$clock_slew_limit > 0} {
    set edits {}
    foreach clock_net [sta::find_all_clk_nets] {
        set net [$block findNet [$clock_net getName]]
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set over [lmap iterm $loads { if {[pin_slew_ps $iterm] <= $clock_slew_limit} continue; set iterm }]
        if {![llength $over]} continue
        set worst [tcl::mathfunc::max {*}[lmap iterm $over { pin_slew_ps $iterm }]]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts [format "eco: clock net %s reaches %.1f ps behind a port or a gate, left as it is" [$net getName] $worst]
            continue
        }
        set index [llength $edits]
        if {[llength $loads] > 3} {
            split_clock_net $net eco_split_$index
            lappend edits [format "%s %.1f ps, %d loads: second driver" [$net getName] $worst [llength $loads]]
            continue
        }
        lassign [$driver getAvgXY] found x y
        foreach iterm $over {
            lassign [$iterm getAvgXY] found load_x load_y
            buffer_clock_net $net eco_repeat_${index}_[llength $edits] [expr {($x + $load_x) / 2}] \
                [expr {($y + $load_y) / 2}] [list $iterm]
            lappend edits [format "%s %.1f ps at %s: repeater" [$net getName] $worst [[$iterm getInst] getName]]
        }
    }
    puts "eco: [llength $edits] clock tree edits over [format %.1f $clock_slew_limit] ps"
    foreach edit $edits { puts "eco:   $edit" }
}

# Parasitics after the tree edits
# The edits change the database outside the resizer, and the estimator then refuses every repair (EST-0104). The
# nets are estimated again and take the stage's extraction once more, so that the new tree nets run on estimates
# and the others on their extraction. A split tree net keeps its old extraction, wires to the loads that it gave
# up included, which makes its driver read slow.
if {$clock_drive_limit > 0 || $clock_slew_limit > 0} {
    estimate_parasitics -placement
    foreach corner [sta::scenes] {
        read_spef -corner $corner $results/$from.spef
    }
}

# Repair
# The repair keeps setup and hold in hand for the difference between this extraction and the next. Hold repair
# keeps off the input ports' nets and keeps the setup margin on what it delays, so that no hold buffer lands
# ahead of a setup-critical cone.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "eco: [repair_hold_by_class $hold_margin {} $setup_margin 5 none] delay cells at hold endpoints"
puts "eco: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance limit misses"

# Only new and resized cells move; every other cell is locked through legalization
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
report_stage ${to}_repaired

# Nets whose pins changed or moved: those of new, resized, moved or reconnected cells, before and after, and those
# that lost a removed cell. A cell whose pin went to another net (a load taken by a new driver, swapped inputs)
# leaves its old net with a wire to that pin.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set nets [signal_nets $inst]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location old_nets
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $nets eq $old_nets} continue
        foreach net_name $old_nets {
            if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} { dict set touched $net_name 1 }
        }
    }
    incr changed
    foreach net_name $nets {
        if {$net_name ne ""} { dict set touched $net_name 1 }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr changed
    foreach net_name [lindex $entry 2] {
        if {[$block findNet $net_name] ne "NULL"} { dict set touched $net_name 1 }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed cells added, resized, moved, reconnected or removed; wires of $destroyed of [dict size $touched] touched nets removed"

# Guides for the touched nets; the routing session reads them with the rest
global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
write_guides $results/$to.guide
write_db [checkpoint ${to}_repaired]
