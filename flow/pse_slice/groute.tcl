source flow/pse_slice/setup.tcl

open_stage cts
dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/groute.congestion.rpt

# repair on routed wires; ASAP7 has no antenna rules, so the antenna repair
# stays a check
estimate_parasitics -global_routing
repair_design
stage_reserve 1
if {[info exists groute_failing_only] && $groute_failing_only} {
    repair_failing_setup $setup_margin
} else {
    repair_setup $setup_margin
}
stage_reserve 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas
check_antennas

estimate_parasitics -global_routing
save_stage groute
report_stage groute
report_stage_ends groute
