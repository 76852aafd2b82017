# Global placement, timing driven

source flow/platform.tcl
read_kit_libs
read_db [checkpoint 2_3_pdn]
read_mode_constraints func
set_kit_rc
set_kit_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Timing-driven passes would rebuffer every net virtually, which takes about half an hour at this size. The nets
# are held untouched while placing, so the net weights follow the slack of the unbuffered netlist.
set_dont_touch [get_nets *]
global_placement -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow \
    -density $place_density -pad_left 1 -pad_right 1
unset_dont_touch [get_nets *]

write_db [checkpoint 3_1_global]
