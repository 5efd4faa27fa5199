# summary of the sessions against the levels' own figures, which are the
# worst over both corners of each final layout
if {$::env(MODE) eq "summary"} {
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
    foreach level {top slice} {
        set channel [open $::env([string toupper $level]_DIR)/reports/final.figures]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 2} { dict set own($level) {*}$line }
        }
        close $channel
    }

    set worst {}
    set means {}
    foreach row $rows {
        lassign $row mode corner level check slack path
        if {$level eq "mean"} {
            lappend means [format "%s %s %.1f ps" $mode $corner $slack]
            continue
        }
        set group [expr {$level in {top registers} ? $level : "slice"}]
        if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
            dict set worst $group $check [list $slack "$mode $corner" "$level: $path"]
        }
    }
    set total {}
    foreach check {setup hold} key {setup_wns_ps hold_wns_ps} {
        foreach group {top slice registers} {
            if {![dict exists $worst $group $check]} {
                lappend failures "no $check figure for $group"
                continue
            }
            lassign [dict get $worst $group $check] slack session path
            if {$group eq "registers"} {
                puts [format "  %-5s %-9s flat %+8.1f ps (%s), between registers and macros alone, %s" \
                    $check $group $slack $session $path]
                continue
            }
            if {![dict exists $own($group) $key]} {
                lappend failures "no $key in the $group level's own figures"
                continue
            }
            set reference [dict get $own($group) $key]
            puts [format "  %-5s %-9s flat %+8.1f ps (%s), own %+7.1f ps, flat minus own %+6.1f ps, %s" \
                $check $group $slack $session $reference [expr {$slack - $reference}] $path]
            if {$slack < 0} { lappend failures [format "negative %s slack at the %s level, %s" $check $group $session] }
            if {![dict exists $total $check] || $slack < [dict get $total $check]} { dict set total $check $slack }
        }
    }
    puts "  mean clk arrival at the registers, which the port budgets count from: [join $means {, }]"
    set figure [join [lmap {check slack} $total { format "%s %+.1f ps" $check $slack }] ", "]
    if {[llength $failures]} {
        foreach failure $failures { puts "  $failure" }
        puts "FAIL flat_timing: $figure"
        exit 1
    }
    puts "PASS flat_timing: $figure"
    exit 0
}

source flow/common/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set slice_dir $::env(SLICE_DIR)
set sdc $::env(SDC)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {fakeregfile_64x64 fakeregfile_128x64}

# kit and netlists, the slices linked under their instances
read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach file [cell_libs $corner] { read_liberty $file }
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design -hier pse_top

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the slices' column macros have a typical view only, as in the slice's own
# constraints, which the top's constraints do not repeat
set column_macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $column_macros
set_timing_derate -late 1.10 -cell_delay $column_macros
set_timing_derate -early 1.10 -cell_check $column_macros
set_timing_derate -late 1.10 -cell_check $column_macros

read_spef $top_dir/final.spef
foreach slice $slices { read_spef -path $slice $slice_dir/final.spef }

set failures {}

# parasitics on every driven net that has a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend failures "unannotated driver $name not found"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
}
if {$bare} { lappend failures "$bare loaded nets without parasitics" }

# endpoints of each level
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

proc worst {min_max to {from ""}} {
    set worst ""
    set where ""
    set options [list -path_delay $min_max -to $to -group_path_count 1 -endpoint_path_count 1]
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

# worst slack of each level, and of the paths between registers and macros
# alone, which the top's port budgets do not touch
set mean [mean_clock_arrival clk]
set lines {}
set figures {}
foreach check {setup hold} min_max {max min} {
    set groups [list top [list $ends(top)]]
    foreach slice $slices { lappend groups $slice [list $ends($slice)] }
    lappend groups registers [list $captures $launches]
    foreach {level group} $groups {
        lassign [worst $min_max {*}$group] slack path
        if {$slack eq ""} {
            lappend failures "no constrained $check endpoint in $level"
            continue
        }
        lappend lines [format "  %-5s %-9s %+8.1f ps  %s" $check $level $slack $path]
        lappend figures [list $mode $corner $level $check $slack $path]
    }
}

puts [join $lines \n]
puts [format "  mean clk arrival at the registers %.1f ps" $mean]
if {[llength $failures]} {
    foreach failure $failures { puts "  $failure" }
    puts "FAIL flat_timing $mode $corner: could not be timed"
    exit 1
}
lappend figures [list $mode $corner mean arrival $mean -]
set out [open $::env(FIGURES) w]
puts $out [join $figures \n]
close $out
