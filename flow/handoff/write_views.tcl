# one corner a session, as the flow writes its own views
set corner $::env(CORNER)
set handoff_corners [list $corner]
source flow/handoff/open_layout.tcl

# extracted wires of this corner, or those written before for it
set spef $::env(SPEF_FILE)
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}

if {![info exists ::env(LIBERTY_FILE)]} { exit }

# the timing view reads constraints without the driving cells, which it
# would otherwise count into every arc
set sdc [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell}]
close $sdc
set liberty $::env(LIBERTY_FILE)
set view_sdc [file rootname $liberty].view.sdc
file mkdir [file dirname $liberty]
set out [open $view_sdc w]
puts $out [join $lines \n]
close $out

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
