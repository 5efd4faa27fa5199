# the routed database of LEVEL at the corners that the caller sets in
# handoff_corners, with the slices' views where the level holds slices
source flow/$::env(LEVEL)/setup.tcl

set corners $handoff_corners
read_kit $corners
if {[info exists slice_master]} {
    read_lef $slice_views/$slice_master.lef
    read_slice_views
}
read_db $::env(DATABASE)
