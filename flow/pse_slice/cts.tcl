source flow/pse_slice/setup.tcl
source flow/common/clock.tcl

open_stage place
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# register tree
set detached [detach_macro_clocks $column_macro $macro_clock_pins]
build_clock_tree $clock_buffers $clock_root_buffer $clock_skew $clock_sink_slew
attach_macro_clocks $detached $macro_clock_levels
set_propagated_clock [all_clocks]
detailed_placement

# port delays follow the tree
set ::clock_tree_built 1
read_constraints

# setup at the slow corner, hold at both
estimate_parasitics -placement
stage_reserve 1
repair_setup $setup_margin
stage_reserve 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_cts -out_file $build/reports/cts.tree.rpt
report_clock_skew > $build/reports/cts.skew.rpt
save_stage cts
report_stage cts
report_stage_ends cts
