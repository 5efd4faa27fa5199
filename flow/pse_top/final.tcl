source flow/pse_top/setup.tcl

set ::clock_tree_built 1
open_top_stage route

# fill and supply pins of the new cells
# each threshold flavor has its own implant, so the fast cells get fillers of
# their own flavor beside them
set fillers [concat $filler_cells [lmap cell $filler_cells { regsub {_L$} $cell _$fast_flavor }]]
filler_placement $fillers
global_connect
check_placement

# extracted wires for the final figures
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef

# hand-off views; the merged layout takes the slice's own GDS, by full
# paths since the layout reader counts them from the DEF's folder
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$fillers] $build/final_pg.v
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_layout_files $build/layout_files.txt
set files [open $build/layout_files.txt a]
puts $files "lef [file normalize $slice_views/$slice_master.lef]"
puts $files "gds [file normalize $slice_gds]"
close $files

save_stage final

# the router's extraction reads hold up to 5.5 ps better than sign-off's, so
# the final figures add 6 ps to the 8 ps of hold uncertainty
set_clock_uncertainty -hold 14 [all_clocks]
report_stage final
