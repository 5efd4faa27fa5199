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

# inputs of the level, or a placed database of the slice with wires estimated
# from the placement, for a layout that has no final views yet
set database ""
if {[info exists ::env(SLICE_DB)] && $::env(SLICE_DB) ne ""} { set database $::env(SLICE_DB) }
set files [list $slice_dir/final.v $slice_dir/final.spef constraints/pse_${level}_$mode.sdc]
if {$database ne ""} {
    if {$level ne "slice"} { fail "a placed database is read for the slice alone" }
    set files [list $database constraints/pse_${level}_$mode.sdc]
}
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
if {$database eq ""} {
    read_lef $tech_lef
    foreach lef [cell_lefs] { read_lef $lef }
    foreach macro $macros { read_lef [macro_lef $macro] }
}
foreach file [cell_libs $corner] { read_liberty $file }
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
if {$database ne ""} {
    read_db $database
} else {
    read_verilog $slice_dir/final.v
    if {$level eq "top"} {
        read_verilog $top_dir/final.v
        link_design -hier pse_top
    } else {
        link_design pse_slice
    }
}

set ::clock_tree_built 1
read_sdc constraints/pse_${level}_$mode.sdc
set_propagated_clock [all_clocks]

# derates off, so that the figures are the tree's own delays; the on-chip
# variation belongs to the timing checks, and would widen every spread here
unset_timing_derate

if {$database ne ""} {
    # the flow's wire values, the tree on M5
    source $rc_file
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$level eq "top"} {
    read_spef $top_dir/final.spef
    foreach slice $slices { read_spef -path $slice $slice_dir/final.spef }
} else {
    read_spef $slice_dir/final.spef
}

# parasitics on every driven net that has a load
if {$database eq ""} {
    set faults [parasitics_faults]
    if {[llength $faults]} { fail [join $faults {; }] }
}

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

# the tree from the port down: each pin of its buffers, inverters, gates and
# sinks, with the register gate whose branch it is in, its kind of branch, and
# whether the slew limit holds there (sinks and gate outputs)
set divider_pattern *u_clock_div*
set gate_pattern *u_gate_*
set tree_pins {}
set reached {}
set branches {}
set visited {}
proc branch_kind {branch} { expr {$branch eq "" ? "free" : "gated"} }

set root [get_nets -quiet -of_objects $port]
if {$root eq ""} { fail "no net on the clk port" }
set pending [list [list $root ""]]
while {[llength $pending]} {
    set pending [lassign $pending next]
    lassign $next net branch
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} { fail "clock net $net_name reached twice" }
    dict set visited $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet $name]
            if {$inner eq ""} { fail "no net inside $name" }
            lappend pending [list $inner $branch]
            continue
        }
        if {[dict exists $sinks $name]} {
            dict set reached $name $branch
            lappend tree_pins [list $pin [branch_kind $branch] 1]
            continue
        }
        lappend tree_pins [list $pin [branch_kind $branch] 0]

        set cell [get_property $pin instance]
        set cell_name [get_full_name $cell]
        set ref [get_property $cell ref_name]
        set gate [get_property $cell is_clock_gate]
        set below $branch
        if {$gate} {
            if {[get_property [get_property $pin liberty_port] name] ne "CLK"} { fail "clock reaches $name of $ref" }
            if {[string match $gate_pattern $cell_name]} {
                set below $cell_name
            } elseif {![string match $divider_pattern $cell_name]} {
                fail "clock gate $cell_name is neither the divider's nor a register gate"
            }
        } elseif {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            fail "clock reaches $name of $ref"
        }

        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1} { fail "clock cell $cell_name has [llength $outputs] outputs" }
        set output [lindex $outputs 0]
        if {$below ne $branch} {
            dict set branches $below $output
            lappend tree_pins [list $output gates 1]
        } else {
            lappend tree_pins [list $output [branch_kind $branch] $gate]
        }
        set next_net [get_nets -quiet -of_objects $output]
        if {$next_net eq ""} { fail "clock cell $cell_name drives no net" }
        lappend pending [list $next_net $below]
    }
}
dict for {name sink} $sinks {
    if {![dict exists $reached $name]} { fail "sink $name is not reached from the clk port" }
}

# gated and free sinks, those of the three-cycle loop apart (stage C
# results, tree leaves, write and bypass registers), and each register
# gate's branch
set loop_pattern {(^|/)(g_cost\[\d+\]\.g_column\.u_cost\.(cost|eligible|sum|label|newest_mark)|u_tree\.leaf_|u_update\.(p1_|p2_|bypass_|rate_bypass_))}
if {[dict size $branches]} {
    set groups [dict create gated {} free {} loop_gated {} loop_free {}]
    set branch_sinks {}
    dict for {name sink} $sinks {
        set pin [lindex $sink 0]
        set entry [list [arrival $pin min] [arrival $pin max] $name]
        set branch [dict get $reached $name]
        dict lappend groups [branch_kind $branch] $entry
        if {[regexp $loop_pattern $name]} { dict lappend groups loop_[branch_kind $branch] $entry }
        if {$branch ne ""} { dict lappend branch_sinks $branch $entry }
    }
    dict for {group entries} $groups {
        if {![llength $entries]} { fail "no $group sinks" }
        lappend lines "$level $mode $corner clk $group [spread $entries $origin]"
    }
    dict for {gate output} $branches {
        if {![dict exists $branch_sinks $gate]} { fail "register gate $gate drives no sink" }
        lappend lines [format "%s %s %s clk gate:%s output_min_ps=%.1f output_max_ps=%.1f %s" \
            $level $mode $corner $gate [expr {[arrival $output min] - [lindex $origin 0]}] \
            [expr {[arrival $output max] - [lindex $origin 1]}] [spread [dict get $branch_sinks $gate] $origin]]
    }
}

# slew at every pin of the tree, the worst of each kind of branch
proc slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value] || $value <= 0 || $value > 1e6} {
        fail "no slew at [get_full_name $pin] ($value)"
    }
    return $value
}

set kinds free
if {[dict size $branches]} { lappend kinds gated gates }
set slews [dict create]
set held {}
foreach entry $tree_pins {
    lassign $entry pin kind limited
    set item [list [slew $pin] [get_full_name $pin]]
    dict lappend slews $kind $item
    if {$limited} { lappend held $item }
}
foreach kind $kinds {
    if {![dict exists $slews $kind]} { fail "no tree pins in the $kind branches" }
    set entries [dict get $slews $kind]
    lassign [lindex [lsort -real -index 0 $entries] end] value name
    lappend lines [format "%s %s %s clk slew_%s pins=%d slew_ps=%.1f pin=%s" $level $mode $corner $kind \
        [llength $entries] $value $name]
}

# slew limit at every sink and gate output
if {[info exists ::env(SLEW_LIMIT_PS)] && $::env(SLEW_LIMIT_PS) ne ""} {
    set limit $::env(SLEW_LIMIT_PS)
    if {![string is double -strict $limit] || $limit <= 0} { fail "slew limit $limit is not a time" }
    set held [lsort -real -decreasing -index 0 $held]
    set over [lmap entry $held { if {[lindex $entry 0] > $limit} { set entry } else continue }]
    lappend lines [format "%s %s %s clk slew_limit limit_ps=%.1f pins=%d over=%d slew_ps=%.1f pin=%s" \
        $level $mode $corner $limit [llength $held] [llength $over] {*}[lindex $held 0]]
    foreach entry $over {
        lassign $entry value name
        set kind [expr {[dict exists $sinks $name] ? "sink" : "gate_output"}]
        lappend lines [format "%s %s %s clk over:%s slew_ps=%.1f kind=%s" $level $mode $corner $name $value $kind]
    }
}

foreach line $lines { puts "FIGURE $line" }
set out [open $::env(FIGURES) w]
puts $out [join $lines \n]
close $out
