source checks/annotation.tcl

set side $::env(SIDE)
set level $::env(LEVEL)
set out $::env(OUT)

# every end of one check at one corner with its least slack in ps and the
# start of that path, and the worst paths in full
proc write_ends {channel check corner} {
    set delay [dict get {setup max hold min} $check]
    set options [list -path_delay $delay]
    if {$corner ne ""} { lappend options -corner $corner }

    set least {}
    foreach end [find_timing_paths {*}$options -group_path_count 100000000] {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        set start [get_property $end startpoint]
        set start [expr {$start eq "NULL" ? "clock" : [get_full_name $start]}]
        if {![dict exists $least $pin] || $slack < [lindex [dict get $least $pin] 0]} {
            dict set least $pin [list $slack $start]
        }
    }
    dict for {pin figures} $least {
        lassign $figures slack start
        puts $channel [format "end\t%s\t%s\t%.4f\t%s" $check $pin $slack $start]
    }
    set worst_options [list -$delay]
    if {$corner ne ""} { lappend worst_options -corner $corner }
    puts $channel [format "worst\t%s\t%.4f" $check [worst_slack {*}$worst_options]]
    puts $channel "ends\t$check\t[dict size $least]"

    report_checks {*}$options -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
        > [file rootname $::out].$check.rpt
}

if {$side eq "signoff"} {
    # sign-off's session: one corner, the kit's three flavors and both macros,
    # sequential views from the run's own copies where it keeps them
    source flow/common/platform.tcl
    set corner $::env(CORNER)
    set flavors {R L SL}
    set macros {fakeregfile_128x64 fakeregfile_64x64}
    set libraries [concat [cell_libs $corner $flavors] [lmap macro $macros { macro_lib $macro $corner }]]
    if {$level eq "top"} { lappend libraries $::env(SLICE_VIEWS)/pse_slice_$corner.lib }
    foreach file $libraries {
        set copy $::env(LIBERTY_COPIES)[file normalize $file]
        if {[file exists $copy]} { set file $copy }
        read_liberty $file
    }

    read_lef $tech_lef
    foreach flavor $flavors { read_lef [flavor_lef $flavor] }
    foreach macro $macros { read_lef [macro_lef $macro] }
    if {$level eq "top"} { read_lef $::env(SLICE_VIEWS)/pse_slice.lef }
    read_def $::env(DEF)

    # The port budgets count from the mean clock arrival, which the
    # constraints read once, so the wires are read before them and again after.
    set spef $::env(SPEF)
    if {![file exists $spef]} { error "no parasitics in $spef" }
    read_spef $spef
    set ::clock_tree_built 1
    source $::env(SDC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $spef

    set checks [dict get {slow setup fast hold} $corner]
    set timed_corner ""
} else {
    # the final stage's session: both corners, the flow's constraints before
    # its extracted wires, and the hold uncertainty of the final reports
    source flow/pse_$level/setup.tcl
    # the slice's final stage reads its constraints again once the tree is built
    if {$level eq "slice"} {
        open_stage final
        set ::clock_tree_built 1
        read_constraints
        set_propagated_clock [all_clocks]
    } else {
        set ::clock_tree_built 1
        open_top_stage final
    }
    read_spef $build/final.spef
    set_clock_uncertainty -hold 14 [all_clocks]

    set checks {setup hold}
}

set faults [parasitics_faults]
if {[llength $faults]} { error [join $faults {; }] }

set channel [open $out.new w]
puts $channel [format "period\t%.4f" [get_property [get_clocks clk] period]]

# inputs that the mode's case analysis holds constant, which sign-off does
# not time
if {$side eq "signoff"} {
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { puts $channel "held\t[get_full_name $pin]" }
    }
}

foreach check $checks {
    if {$side eq "flow"} { set timed_corner [dict get {setup slow hold fast} $check] }
    write_ends $channel $check $timed_corner
}
close $channel
file rename -force $out.new $out
