# summary of the flat sessions against each level timed alone in the same
# mode and corner, and against its sign-off figures from reports made from
# the current layouts; the differences from both are in parentheses
if {$::env(MODE) eq "summary"} {
    package require json
    set failures {}
    set rows {}
    foreach file $::env(FIGURES) {
        if {![file exists $file]} {
            lappend failures "no figures in $file"
            continue
        }
        set channel [open $file]
        foreach row [split [string trim [read $channel]] \n] { lappend rows $row }
        close $channel
    }

    # a report counts only if every product of the build folder that it
    # read, its layout among them, is still as it was
    set build [file dirname [file normalize $::env(BUILD_DIR)/x]]
    foreach level {top slice} {
        set report $::env([string toupper $level]_REPORT)
        set layout [file normalize $::env([string toupper $level]_DEF)]
        set own($level) ""
        if {![file exists $report]} {
            lappend failures "no sign-off report $report"
            continue
        }
        set channel [open $report]
        set data [::json::json2dict [read $channel]]
        close $channel
        set products {}
        foreach {name digest} [dict get $data inputs] {
            dict set products [file normalize $name] $digest
        }
        if {![dict exists $products $layout]} {
            lappend failures "$report was not made from $layout"
            continue
        }
        set changed {}
        dict for {name digest} $products {
            if {![string match $build/* $name]} continue
            if {![file exists $name] || $digest ne [lindex [exec sha256sum $name] 0]} { lappend changed $name }
        }
        if {[llength $changed]} {
            lappend failures "$report was made from older products: [join $changed {, }]"
            continue
        }
        set own($level) [dict get $data figures]
    }

    set worst {}
    set means {}
    set periods {}
    foreach row $rows {
        lassign $row mode corner level check slack path
        if {$level eq "mean"} {
            lappend means [format "%s %s %.1f ps" $mode $corner $slack]
            continue
        }
        if {$level eq "period"} {
            dict set periods "$mode $corner $path" $slack
            continue
        }
        switch -glob -- $level {
            *-alone { set group $level }
            u_slice* { set group slice }
            default { set group $level }
        }
        set key [list $mode $corner $check $group]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack "$level: $path"]
        }
    }

    set lines {}
    set total {}
    foreach session $::env(SESSIONS) {
        lassign [split $session -] mode corner
        set sign_off_corner [dict get {slow SS fast FF typical TT} $corner]
        foreach check {setup hold} {
            foreach group {top slice registers} {
                set key [list $mode $corner $check $group]
                if {![dict exists $worst $key]} {
                    lappend failures "no flat $check figure for $group in $mode $corner"
                    continue
                }
                lassign [dict get $worst $key] slack path
                if {$slack < 0} { lappend failures [format "negative %s slack at the %s level, %s %s" $check $group $mode $corner] }
                if {![dict exists $total $check] || $slack < [dict get $total $check]} { dict set total $check $slack }
                if {$group eq "registers"} {
                    lappend lines [format "  %-5s %-4s %-5s %-9s flat %+8.1f ps, between registers and macros alone, %s" \
                        $mode $corner $check $group $slack $path]
                    continue
                }
                set alone_key [list $mode $corner $check $group-alone]
                set figure ${check}_slack_${mode}_${sign_off_corner}_ns
                if {![dict exists $worst $alone_key]} {
                    lappend failures "no $check figure for the $group alone in $mode $corner"
                    continue
                }
                set alone [lindex [dict get $worst $alone_key] 0]
                set sign_off "   none"
                if {$own($group) ne ""} {
                    if {![dict exists $own($group) $figure]} {
                        lappend failures "no $figure in the $group level's sign-off report"
                        continue
                    }
                    set sign_off [expr {1000.0 * [dict get $own($group) $figure]}]
                    set sign_off [format "%+8.1f ps (%+6.1f)" $sign_off [expr {$slack - $sign_off}]]
                }
                lappend lines [format "  %-5s %-4s %-5s %-9s flat %+8.1f ps, alone %+8.1f ps (%+6.1f), sign-off %s, %s" \
                    $mode $corner $check $group $slack $alone [expr {$slack - $alone}] $sign_off $path]
            }
        }
    }
    lappend lines "  mean clk arrival at the registers, which the port budgets count from: [join $means {, }]"

    # every function session times clk at the revision's core period
    set timed {}
    foreach session $::env(SESSIONS) {
        lassign [split $session -] mode corner
        if {$mode ne "func"} continue
        foreach view {flat slice top} {
            if {![dict exists $periods "$mode $corner $view"]} {
                lappend failures "no clk period from the $view session in $mode $corner"
                continue
            }
            set period [dict get $periods "$mode $corner $view"]
            lappend timed [format "%s %s %.0f ps" $view $corner $period]
            if {abs($period - $::env(PERIOD_PS)) > 0.5} {
                lappend failures [format "clk timed at %.1f ps in the %s session, %s %s, not %s ps" \
                    $period $view $mode $corner $::env(PERIOD_PS)]
            }
        }
    }
    lappend lines "  clk period in func: [join $timed {, }]"
    set figure [join [lmap {check slack} $total { format "%s %+.1f ps" $check $slack }] ", "]
    foreach failure $failures { lappend lines "  $failure" }
    if {[llength $failures]} {
        lappend lines "FAIL flat_timing $::env(NAME): $figure"
    } else {
        lappend lines "PASS flat_timing $::env(NAME): $figure"
    }
    set out [open $::env(SUMMARY) w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    exit [expr {[llength $failures] > 0}]
}

source flow/common/platform.tcl
source checks/annotation.tcl

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {fakeregfile_64x64 fakeregfile_128x64}

# kit and netlists; flat, the slices are linked under their instances, and
# the top alone takes the slice's timing view of the same corner
read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach file [cell_libs $corner] { read_liberty $file }
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
if {$view eq "slice"} {
    read_verilog $::env(SLICE_NETLIST)
    link_design pse_slice
} elseif {$view eq "top"} {
    read_lef $::env(SLICE_VIEWS)/pse_slice.lef
    read_liberty $::env(SLICE_VIEWS)/pse_slice_$corner.lib
    read_verilog $::env(TOP_NETLIST)
    link_design pse_top
} else {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier pse_top
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
puts [format "  clk period %.1f ps" $period]

# the slices' column macros have a typical view only, as in the slice's own
# constraints, which the top's constraints do not repeat
if {$view eq "flat"} {
    set column_macros [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early 0.90 -cell_delay $column_macros
    set_timing_derate -late 1.10 -cell_delay $column_macros
    set_timing_derate -early 1.10 -cell_check $column_macros
    set_timing_derate -late 1.10 -cell_check $column_macros
}

if {$view eq "slice"} {
    read_spef $::env(SLICE_SPEF)
} else {
    read_spef $::env(TOP_SPEF)
}
if {$view eq "flat"} {
    foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }
}

set failures {}

# parasitics on every driven net that has a load
lappend failures {*}[parasitics_faults]

proc worst {min_max {to ""} {from ""}} {
    set worst ""
    set where ""
    set options [list -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {$to ne ""} { lappend options -to $to }
    if {$from ne ""} { lappend options -from $from }
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    return [list $worst $where]
}

# flat, the worst slack at the endpoints of each level, and of the paths
# between registers and macros alone, which the top's port budgets do not
# touch; a level alone, the worst slack of every endpoint
if {$view eq "flat"} {
    set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
    set ends(top) [all_outputs]
    foreach slice $slices { set ends($slice) {} }
    foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $macro_cells -filter "direction == input"]] {
        set level top
        regexp {^(u_slice\d+)/} [get_full_name $pin] -> level
        lappend ends($level) $pin
    }
    set launches [concat [all_registers -clock_pins] [get_pins -of_objects $macro_cells -filter "name =~ *clk"]]
    set captures [concat [all_registers -data_pins] [get_pins -of_objects $macro_cells -filter "direction == input"]]
    set groups [list top [list $ends(top)]]
    foreach slice $slices { lappend groups $slice [list $ends($slice)] }
    lappend groups registers [list $captures $launches]
} else {
    set groups [list $view-alone {}]
}

set lines {}
set figures {}
foreach check {setup hold} min_max {max min} {
    foreach {level group} $groups {
        lassign [worst $min_max {*}$group] slack path
        if {$slack eq ""} {
            lappend failures "no constrained $check endpoint in $level"
            continue
        }
        lappend lines [format "  %-5s %-11s %+8.1f ps  %s" $check $level $slack $path]
        lappend figures [list $mode $corner $level $check $slack $path]
    }
}

puts [join $lines \n]
if {$view eq "flat"} {
    set mean [mean_clock_arrival clk]
    puts [format "  mean clk arrival at the registers %.1f ps" $mean]
    lappend figures [list $mode $corner mean arrival $mean -]
}
if {[llength $failures]} {
    foreach failure $failures { puts "  $failure" }
    puts "FAIL flat_timing $view $mode $corner: could not be timed"
    exit 1
}
lappend figures [list $mode $corner period clk $period $view]
set out [open $::env(FIGURES) w]
puts $out [join $figures \n]
close $out
