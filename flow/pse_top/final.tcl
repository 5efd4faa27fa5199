source flow/pse_top/setup.tcl

set ::clock_tree_built 1
open_top_stage route

# fill and supply pins of the new cells
filler_placement $filler_cells
global_connect
check_placement

# extracted wires for the final figures
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef

save_stage final
write_verilog $build/final.v
report_stage final
