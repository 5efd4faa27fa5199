# options of laypnr's own, behind the procs that the flow calls

# the skew bound keeps the tree builder from spending skew on timing
proc build_clock_tree {buffers root skew sink_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew -max_sink_slew $sink_slew
}

# setup and hold repair on extracted wires, with a new route of the nets it touches
proc repair_routed {rules hold_margin drc_report} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -route_args [list -output_drc $drc_report]
}

# setup repair that changes a few cells at a time, each timed; before
# detailed routing the repair otherwise sizes every cell together once any
# end fails
proc repair_setup_few_cells {margin args} {
    repair_timing -setup -setup_margin $margin -few_cells {*}$args
}
