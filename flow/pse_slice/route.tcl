source flow/pse_slice/setup.tcl

open_stage groute
dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer
check_antennas

save_stage route
report_stage route
