source flow/pse_slice/setup.tcl

open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill and supply pins of the new cells
# each threshold flavor has its own implant, so the fast cells get fillers of
# their own flavor beside them
set fillers [concat $filler_cells [lmap cell $filler_cells { regsub {_L$} $cell _$fast_flavor }]]
filler_placement $fillers
global_connect
check_placement

# timing on extracted wires at both corners
extract_wires $build/final.spef

# hand-off views
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$fillers] $build/final_pg.v
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
set chains [open $build/views/${design}_scan.txt w]
set chain 0
foreach length [trace_scan_chains $scan_chains] {
    puts $chains "$chain $length"
    incr chain
}
close $chains

write_layout_files $build/layout_files.txt

save_stage final

# the router's extraction reads hold up to 5.5 ps better than sign-off's, so
# the final figures add 6 ps to the 8 ps of hold uncertainty
set_clock_uncertainty -hold 14 [all_clocks]
report_stage final
report_stage_ends final
report_tree_density final
