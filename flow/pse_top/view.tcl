source flow/pse_top/setup.tcl

# one corner a session: with several loaded, a view gets the slow corner's
# clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
read_kit $corners
read_lef $slice_views/$slice_master.lef
read_slice_views
read_db $build/final.odb

# function constraints without the board's driving cell, which the view
# would otherwise count into every arc
set sdc [open constraints/pse_top_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell}]
close $sdc
set view_sdc $build/views/${design}_view.sdc
file mkdir $build/views
set out [open $view_sdc w]
puts $out [join $lines \n]
close $out

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
