source flow/pse_slice/setup.tcl

open_stage power
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# every port gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# first placement, which orders the scan chains
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_band

# the scan enable and other wide nets get buffer trees
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $place_density
detailed_placement

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
repair_setup $setup_margin
detailed_placement
check_placement

save_stage place
report_stage place
