source flow/pse_top/setup.tcl

open_top_stage place
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# register tree
set detached [detach_macro_clocks $queue_macro $macro_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_skew -max_sink_slew $clock_sink_slew
attach_macro_clocks $detached $macro_clock_levels
set_propagated_clock [all_clocks]
detailed_placement

# port delays follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both
estimate_parasitics -placement
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_cts -out_file $build/reports/cts.tree.rpt
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_latency > $build/reports/cts.latency.rpt
save_stage cts
report_stage cts
