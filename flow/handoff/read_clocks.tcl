# the constraints as written, read back alone, and the period of every clock
# as the timer derives it, generated clocks included
set handoff_corners {slow}
source flow/handoff/open_layout.tcl

read_sdc $::env(SDC_FILE)
set out [open $::env(CLOCK_FILE) w]
foreach clock [all_clocks] {
    puts $out "[get_name $clock] [get_property $clock period]"
}
close $out
