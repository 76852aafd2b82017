# Detailed route, fill and supply connections

source flow/platform.tcl
source flow/backend_procs.tcl
read_kit_libs {slow fast}
read_db [checkpoint 5_1_grt]
set ::clock_tree_built 1
read_mode_constraints func
set_kit_rc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -verbose 1]

read_guides $results/5_1_grt.guide
detailed_route {*}$route_arguments -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_route.maze

# Antennas
# Each repair moves wires, so the router runs again after it, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/5_2_route_antennas.txt]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments -output_drc $reports/5_2_route_drc.rpt
}

# Fill
# Plain fillers only: they carry the rails and nothing else on M1, whereas a decap cell placed after routing
# can sit too close to a routed wire.
fill_rows
check_placement
global_connect

set violations [drt::detailed_route_num_drvs]
puts "route_detail: $violations violations after detailed routing"
write_db [checkpoint 5_2_route]
