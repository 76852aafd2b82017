# Hold readings through one ECO round: flow/eco.tcl as the Makefile runs it, with the hold slack read after the
# driver-side hold repair, after the endpoint delay cells and after legalization
#
# Same environment as the round's make rule (ECO_FROM, ECO_TO, the margins), with RESULTS a folder of its own that
# holds or links the ECO_FROM stage's .odb and .spef, since the round writes its outputs there:
#   openroad -exit scripts/eco_hold_trace.tcl
# Each reading gives, at each corner, the five worst hold endpoints and the count of endpoints under the margin.

proc eco_hold_reading {label} {
    set margin $::env(ECO_HOLD_MARGIN_PS)
    foreach corner [sta::scenes] {
        set worst {}
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1] {
            lappend worst [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set under [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                                -endpoint_path_count 1 -slack_max $margin]]
        puts "eco_hold_trace: $label, $corner: $under endpoints under $margin ps; worst [join $worst {; }]"
    }
}

# The round sources flow/backend_procs.tcl itself, so the readings hook on its procedures once that is read
proc eco_hold_hooks {command code result operation} {
    if {![string match "*backend_procs.tcl*" $command]} return
    trace add execution repair_hold_at_pins enter [list apply {{args} { eco_hold_reading "after hold repair" }}]
    trace add execution repair_hold_at_pins leave [list apply {{args} { eco_hold_reading "after the delay cells" }}]
    trace add execution report_stage enter [list apply {{command operation} {
        if {[string match "*_repaired" [lindex $command 1]]} { eco_hold_reading "after legalization" }
    }}]
}
trace add execution source leave eco_hold_hooks
source flow/eco.tcl
