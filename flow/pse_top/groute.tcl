source flow/pse_top/setup.tcl

set ::clock_tree_built 1
open_top_stage cts
dont_use_cells

# global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/groute.congestion.rpt

# repair on routed wires; ASAP7 has no antenna rules, so the antenna repair
# stays a check
estimate_parasitics -global_routing
repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas
check_antennas

estimate_parasitics -global_routing
save_stage groute
report_stage groute
