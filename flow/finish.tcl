# Final database, DEF, netlist, parasitics, GDS and layout picture

source flow/platform.tcl
source flow/backend_procs.tcl
read_kit_libs {slow fast}
read_db [checkpoint 5_2_route]
set ::clock_tree_built 1
set_kit_rc

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db [checkpoint 6_final]
write_def $results/6_final.def
write_verilog -remove_cells [physical_masters] $results/6_final.v

# Parasitics
# The kit has one set of extraction rules, so every corner reads the same SPEF.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
# The constraints follow the parasitics, so that the port budgets' reference register is chosen on them
foreach corner [sta::scenes] {
    read_spef -corner $corner $results/6_final.spef
}
read_mode_constraints func
report_stage 6_final

# GDS
write_stage_gds 6_final
