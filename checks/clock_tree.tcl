source flow/common/platform.tcl
source checks/annotation.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set slice_dir $::env(SLICE_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set session "$level $mode $corner"

proc fail {reason} {
    puts "FAIL clock_tree $::session: $reason"
    exit 1
}

# inputs of the level
set files [list $slice_dir/final.v $slice_dir/final.spef constraints/pse_${level}_$mode.sdc]
if {$level eq "top"} {
    set top_dir $::env(TOP_DIR)
    lappend files $top_dir/final.v $top_dir/final.spef
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} { fail "missing or empty $file" }
}

# kit and netlists, the slices linked under their instances
set macros {fakeregfile_128x64}
if {$level eq "top"} { lappend macros fakeregfile_64x64 }
read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach file [cell_libs $corner] { read_liberty $file }
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
read_verilog $slice_dir/final.v
if {$level eq "top"} {
    read_verilog $top_dir/final.v
    link_design -hier pse_top
} else {
    link_design pse_slice
}

set ::clock_tree_built 1
read_sdc constraints/pse_${level}_$mode.sdc
set_propagated_clock [all_clocks]

# derates off, so that the figures are the tree's own delays; the on-chip
# variation belongs to the timing checks, and would widen every spread here
unset_timing_derate

if {$level eq "top"} {
    read_spef $top_dir/final.spef
    foreach slice $slices { read_spef -path $slice $slice_dir/final.spef }
} else {
    read_spef $slice_dir/final.spef
}

# parasitics on every driven net that has a load
set faults [parasitics_faults]
if {[llength $faults]} { fail [join $faults {; }] }

proc arrival {pin edge} {
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

# sinks by group; the register list also holds the read clocks of the macros
set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"]
set sinks {}
foreach pin [get_pins -quiet -of_objects $macro_cells -filter "name =~ *clk"] {
    dict set sinks [get_full_name $pin] [list $pin macros]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} { dict set sinks $name [list $pin registers] }
}

set groups [dict create all {} registers {} macros {}]
if {$level eq "top"} {
    foreach group [concat top $slices] { dict set groups $group {} }
}
dict for {name sink} $sinks {
    lassign $sink pin kind
    set entry [list [arrival $pin min] [arrival $pin max] $name]
    dict lappend groups all $entry
    dict lappend groups $kind $entry
    if {$level eq "top"} {
        set owner top
        regexp {^(u_slice\d)/} $name -> owner
        dict lappend groups $owner $entry
    }
}

proc spread {entries origin} {
    set earliest [lindex [lsort -real -index 0 $entries] 0]
    set latest [lindex [lsort -real -index 1 $entries] end]
    set low [expr {[lindex $earliest 0] - [lindex $origin 0]}]
    set high [expr {[lindex $latest 1] - [lindex $origin 1]}]
    format "sinks=%d min_ps=%.1f max_ps=%.1f skew_ps=%.1f earliest=%s latest=%s" \
        [llength $entries] $low $high [expr {$high - $low}] [lindex $earliest 2] [lindex $latest 2]
}

# insertion delay from the clock port
set port [get_ports clk]
set origin [list [arrival $port min] [arrival $port max]]
set lines [list [format "%s %s %s clk period period_ps=%.1f" $level $mode $corner [get_property [get_clocks clk] period]]]
dict for {group entries} $groups {
    if {![llength $entries]} { fail "no sinks in group $group" }
    lappend lines "$level $mode $corner clk $group [spread $entries $origin]"
}

if {$level eq "top"} {
    # clock pins of the slices
    foreach slice $slices {
        set pin [get_pins -quiet $slice/clk]
        if {$pin eq ""} { fail "no clock pin $slice/clk" }
        set early [expr {[arrival $pin min] - [lindex $origin 0]}]
        set late [expr {[arrival $pin max] - [lindex $origin 1]}]
        lappend lines [format "%s %s %s clk %s_pin min_ps=%.1f max_ps=%.1f" $level $mode $corner $slice $early $late]
    }

    # divided clock from the output of its gate
    set gate [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *u_clock_div*] \
        -filter "direction == output"]
    if {[llength $gate] != 1} { fail "no single divider gate output" }
    set gate_arrival [list [arrival $gate min] [arrival $gate max]]
    set divided {}
    dict for {name sink} $sinks {
        set pin [lindex $sink 0]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {"axi_clk" ni $clocks} continue
        lappend divided [list [arrival $pin min] [arrival $pin max] $name]
    }
    if {![llength $divided]} { fail "no sinks of axi_clk" }
    lappend lines [format "%s %s %s axi_clk gate min_ps=%.1f max_ps=%.1f" $level $mode $corner \
        [expr {[lindex $gate_arrival 0] - [lindex $origin 0]}] [expr {[lindex $gate_arrival 1] - [lindex $origin 1]}]]
    lappend lines "$level $mode $corner axi_clk sinks [spread $divided $gate_arrival]"
}

foreach line $lines { puts "FIGURE $line" }
set out [open $::env(FIGURES) w]
puts $out [join $lines \n]
close $out
