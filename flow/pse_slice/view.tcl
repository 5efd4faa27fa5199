source flow/pse_slice/setup.tcl

# one corner a session: with several loaded, a view gets the slow corner's
# clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
read_kit $corners
read_db $build/final.odb

# the driving cell of the spine is the top's own, so the view leaves it out
set sdc [open $flow_sdc]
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
extract_wires $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
