source flow/pse_top/setup.tcl

set ::clock_tree_built 1
open_top_stage groute
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer
check_antennas

# extracted wires for the figures
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
read_spef $build/route.spef

save_stage route
report_stage route
