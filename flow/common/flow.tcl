proc read_kit {corners} {
    read_lef $::tech_lef
    foreach lef [cell_lefs] { read_lef $lef }
    foreach macro $::macros { read_lef [macro_lef $macro] }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [cell_libs $corner] { read_liberty -corner $corner $file }
            foreach macro $::macros { read_liberty -corner $corner [macro_lib $macro $corner] }
        }
    } else {
        foreach file [cell_libs $corners] { read_liberty $file }
        foreach macro $::macros { read_liberty [macro_lib $macro $corners] }
    }
}

proc set_wires {} {
    source $::rc_file
    # the tree is built on M5, whose resistance is a third of the platform's clock figure
    set_wire_rc -clock -layer M5
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::flow_sdc }
    read_sdc $sdc
    set_wires
}

proc open_stage {stage} {
    read_kit $::corners
    read_db $::build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::build/$stage.odb.new
    write_def $::build/$stage.def
    file rename -force $::build/$stage.odb.new $::build/$stage.odb
}

# the fast flavor is kept for the setup repair of paths that LVT leaves failing
proc dont_use_cells {} {
    set_dont_use $::dont_use_cells
    set_dont_use $::fast_cells
}

# figures of a stage, one per line, for the run records and the stamps of later checks
proc report_stage {stage} {
    set out $::build/reports/$stage
    file mkdir $::build/reports

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt
    report_design_area > $out.area.rpt

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set fast_cells 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} continue
        incr cells
        if {[string match *_SL $name]} { incr fast_cells }
        if {[string match SDFH* $name]} { incr scan_flops }
    }

    set figures [open $out.figures w]
    puts $figures "stage $stage"
    puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
    puts $figures "hold_tns_ps [format %.1f [total_negative_slack -min]]"
    puts $figures "cells $cells"
    puts $figures "scan_flops $scan_flops"
    puts $figures "fast_cells_pct [format %.1f [expr {$cells ? 100.0 * $fast_cells / $cells : 0}]]"
    puts $figures "cell_area_um2 [format %.1f $cell_area]"
    puts $figures "macro_area_um2 [format %.1f $macro_area]"
    puts $figures "core_area_um2 [format %.1f $core_area]"
    puts $figures "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
    close $figures
    puts [read_file $out.figures]
}

proc read_file {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# setup repair in LVT first; SLVT only for the ends that LVT leaves failing
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_vt_swap
    if {[worst_slack -max] < 0} {
        unset_dont_use $::fast_cells
        repair_timing -setup -setup_margin $margin
        set_dont_use $::fast_cells
    }
}

# the same, changing the cells of failing paths alone, a few at a time
proc repair_failing_setup {margin} {
    repair_setup_few_cells $margin -skip_vt_swap
    if {[worst_slack -max] < 0} {
        unset_dont_use $::fast_cells
        repair_setup_few_cells $margin
        set_dont_use $::fast_cells
    }
}

# the files from which the layout is streamed out, for the GDS merge
proc write_layout_files {name} {
    set out [open $name w]
    puts $out "tech $::platform_dir/KLayout/asap7.lyt"
    puts $out "lef $::tech_lef"
    foreach lef [cell_lefs] { puts $out "lef $lef" }
    foreach macro $::macros { puts $out "lef [macro_lef $macro]" }
    foreach gds [cell_gds] { puts $out "gds $gds" }
    foreach macro $::macros { puts $out "empty $macro" }
    close $out
}

# extracted wires for the timer, through a SPEF file
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
}

# procs with the layout tool's own options: build_clock_tree, repair_routed
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
