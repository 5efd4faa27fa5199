source flow/pse_slice/setup.tcl

open_stage groute
dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer

# repair on extracted wires, with a new route of the nets it touches
stage_reserve 1
repair_routed $rcx_rules $hold_margin $build/reports/route.drc.rpt
stage_reserve 0
check_antennas
extract_wires $build/route.spef

save_stage route
report_stage route
report_stage_ends route
