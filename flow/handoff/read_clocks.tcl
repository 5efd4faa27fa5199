source flow/$::env(LEVEL)/setup.tcl

# the constraints as written, read back alone, and the period of every clock
# as the timer derives it, generated clocks included
set corners {slow}
read_kit $corners
if {[info exists slice_master]} {
    read_lef $slice_views/$slice_master.lef
    read_slice_views
}
read_db $::env(DATABASE)

read_sdc $::env(SDC_FILE)
set out [open $::env(CLOCK_FILE) w]
foreach clock [all_clocks] {
    puts $out "[get_name $clock] [get_property $clock period]"
}
close $out
