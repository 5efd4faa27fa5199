# the constraints of one mode as the timer holds them on the routed layout,
# with the port budgets resolved against its clock tree
set handoff_corners {slow}
source flow/handoff/open_layout.tcl

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(SDC_FILE)]
write_sdc -no_timestamp $::env(SDC_FILE)
