source flow/pse_slice/setup.tcl

set base_build $::env(BASE_DIR)
set patch_file $::env(PATCH_FILE)

read_kit $corners
read_db $base_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# spares and the cells of the patch were held only from the base's repairs
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

proc tree_reserve {label} {
    set leaves [get_cells {u_tree.leaf_*}]
    set into [find_timing_paths -to $leaves -path_delay max -group_path_count 1]
    set out [find_timing_paths -from $leaves -path_delay max -group_path_count 1]
    set file [open $::build/reports/metal.reserve a]
    puts $file "$label stage_t_ps [format %.1f [get_property $into slack]] [get_full_name [get_property $into endpoint]]"
    puts $file "$label stage_w_ps [format %.1f [get_property $out slack]] [get_full_name [get_property $out endpoint]]"
    close $file
}

# spare base on its own extracted wires
read_spef $base_build/final.spef
report_stage metal_start
file delete $build/reports/metal.reserve
tree_reserve base

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# the mark registers' loads leave the gates that held the marks clear and go
# back to the registers, whose gates then stand with open outputs
set unmasked 0
set connected {}
if {$::env(METAL_UNMASK)} {
    foreach gate [$block getInsts] {
        if {![regexp {^mark_hold[0-9]+$} [$gate getName]]} continue
        set held [[$gate findITerm Y] getNet]
        set mark [[$gate findITerm A] getNet]
        foreach term [$mark getITerms] {
            if {[$term isOutputSignal]} { lappend connected [[$term getInst] getName] }
        }
        foreach term [$held getITerms] {
            if {[$term getInst] eq $gate} continue
            $term disconnect
            $term connect $mark
        }
        [$gate findITerm Y] disconnect
        touch $mark
        odb::dbNet_destroy $held
        incr unmasked
    }
    if {$unmasked != 20} { error "metal: $unmasked mark registers held clear, not 20" }
    if {[llength [lsort -unique $connected]] != $unmasked} { error "metal: [llength [lsort -unique $connected]] mark registers drive $unmasked gates" }
}
puts "metal: $unmasked mark registers connected"

# the patch, with new cells as stand-ins that take no place; the fill stays
# and cells that the patch takes out keep their places with open outputs
set eco_metal_only 1
source flow/pse_slice/eco_netlist.tcl

# free spares by function: gates with open outputs, flops on their tie
proc spare_function {master} {
    regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} $master {} name
    return $name
}

proc tie_net {net} {
    expr {$net ne "NULL" && [string match spare_*_tie_net [$net getName]]}
}

set free {}
set tie_high {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    if {[string match TIELO* [$master getName]]} continue
    if {[string match TIEHI* [$master getName]]} {
        if {[[$inst findITerm H] getNet] eq "NULL"} { lappend tie_high $inst }
        continue
    }
    set open 1
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$master isSequential]} {
            if {[[$term getMTerm] getName] eq "D" && ![tie_net $net]} { set open 0 }
        } elseif {[$term isOutputSignal] && $net ne "NULL"} {
            set open 0
        }
    }
    if {$open} { dict lappend free [spare_function [$master getName]] $inst }
}
puts "metal: free spares [dict map {function cells} $free { llength $cells }]"

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc drive {master} {
    if {[regexp {x([0-9]+)(p[0-9]+)?(f)?_ASAP7} $master -> whole]} { return $whole }
    return 1
}

# the nearest free spare of the stand-in's function; a stand-in of a larger
# drive, or one with a wide output net, takes a larger spare where one stands
# within 5 um more
proc take_spare {inst x y} {
    set master [[$inst getMaster] getName]
    set function [spare_function $master]
    if {![dict exists $::free $function] || ![llength [dict get $::free $function]]} {
        error "metal: no free spare of $function for [$inst getName]"
    }
    set wide [drive $master]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 6} { set wide 2 }
    }
    set best ""
    set index 0
    foreach spare [dict get $::free $function] {
        lassign [center $spare] sx sy
        set cost [expr {abs($sx - $x) + abs($sy - $y)}]
        if {[drive [[$spare getMaster] getName]] < $wide} { set cost [expr {$cost + 5 * $::dbu}] }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $spare] }
        incr index
    }
    lassign $best cost index spare
    dict set ::free $function [lreplace [dict get $::free $function] $index $index]
    return $spare
}

proc move_terms {from to} {
    foreach term [$from getITerms] {
        $term disconnect
        $term connect $to
    }
    foreach port [$from getBTerms] { error "metal: net [$from getName] of port [$port getName] cannot merge" }
    touch $to
    odb::dbNet_destroy $from
}

# constants: a low pin keeps the spare's own tie or takes the nearest tie-low
# spare, a high pin the nearest tie-high spare
proc nearest {cells x y} {
    set best ""
    foreach cell $cells {
        lassign [center $cell] cx cy
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cell] }
    }
    return [lindex $best 1]
}

proc tie_pin {term level} {
    set net [$term getNet]
    if {!$level && [tie_net $net]} return
    if {$net ne "NULL"} {
        $term disconnect
        touch $net
    }
    lassign [center [$term getInst]] x y
    if {!$level} {
        set net [[[nearest $::tie_lows $x $y] findITerm L] getNet]
    } else {
        set tie [nearest $::tie_high $x $y]
        if {$tie eq ""} { error "metal: no tie-high spare left" }
        set net [[$tie findITerm H] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] [$tie getName]_net]
            [$tie findITerm H] connect $net
            dict set ::used [$tie getName] [list tie_high [[$tie getMaster] getName]]
        }
    }
    $term connect $net
    touch $net
}

set tie_lows {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} { lappend tie_lows $inst }
}

# the stand-in's connections go to the spare; a spare flop keeps its clock,
# scan enable and chain, and its chain net takes the loads of the output
set used {}
proc use_spare {inst spare} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        set pin [[$term getMTerm] getName]
        set target [$spare findITerm $pin]
        if {$target eq "NULL"} { error "metal: [$spare getName] has no pin $pin" }
        set key [$inst getName]/$pin
        if {$net eq "NULL"} {
            if {[dict exists $::tie_pins $key]} { tie_pin $target [dict get $::tie_pins $key] }
            continue
        }
        if {[$net getSigType] ne "SIGNAL" || $pin in {CLK SE SI}} continue
        $term disconnect
        set old [$target getNet]
        if {$pin eq "QN" && $old ne "NULL"} {
            move_terms $net $old
            continue
        }
        if {$old ne "NULL"} {
            $target disconnect
            touch $old
        }
        $target connect $net
        touch $net
    }
    dict set ::used [$spare getName] [list [$inst getName] [[$spare getMaster] getName]]
    odb::dbInst_destroy $inst
}

# stand-ins in waves: each one near the placed cells it connects to, those
# that join only stand-ins later, and wide nets only in the last waves
set stand_ins [dict values $added]
set stand_in_names {}
foreach inst $stand_ins { dict set stand_in_names [$inst getName] 1 }
set tie_pins {}
foreach item $tie_loads {
    lassign $item term level
    dict set tie_pins [[$term getInst] getName]/[[$term getMTerm] getName] $level
}
set base_tie_loads {}
foreach item $tie_loads {
    if {![dict exists $stand_in_names [[[lindex $item 0] getInst] getName]]} { lappend base_tie_loads $item }
}
for {set wave 0} {$wave < 12 && [llength $stand_ins]} {incr wave} {
    set waiting {}
    set places {}
    foreach inst $stand_ins {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($wave < 8 && [llength [$net getITerms]] > 24)} continue
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor eq $inst || [$neighbor getPlacementStatus] eq "NONE" || [tie_net $net]} continue
                lassign [center $neighbor] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        lappend places [list [llength $xs] $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    foreach item [lsort -integer -decreasing -index 0 $places] {
        lassign $item count inst x y
        use_spare $inst [take_spare $inst $x $y]
    }
    set stand_ins $waiting
}
if {[llength $stand_ins]} { error "metal: no place for [lmap inst $stand_ins { $inst getName }]" }

# constants on pins of base cells
foreach item $base_tie_loads { tie_pin {*}$item }
puts "metal: [dict size $used] spares used, [llength $tie_loads] constant pins"

# the changed nets alone are routed again
global_route -end_incremental
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
detailed_route -output_drc $build/reports/metal.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer
check_antennas

# timing on extracted wires at both corners
extract_wires $build/final.spef
tree_reserve metal

# hand-off views
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$filler_cells] $build/final_pg.v
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
set chains [open $build/views/${design}_scan.txt w]
set chain 0
foreach length [trace_scan_chains $scan_chains] {
    puts $chains "$chain $length"
    incr chain
}
close $chains
write_layout_files $build/layout_files.txt

# every cell of the spare base in its place, with its master
set cells_added 0
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr cells_added
        continue
    }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        incr cells_changed
    }
}
set cells_removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - $cells_added)}]

# spares used, and the chains and clock leaves of the spare flops that now
# hold registers
set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    while {1} {
        set next [next_scan_flop $net]
        if {$next eq "" || [dict exists $chain_of [$next getName]]} break
        dict set chain_of [$next getName] $chain
        set net [[$next findITerm QN] getNet]
    }
}
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} { incr spares }
}
set used_by_type {}
set flop_report [open $build/reports/metal.flops w]
set spare_report [open $build/reports/metal.spares w]
set unchained 0
set leaves {}
dict for {name item} $used {
    lassign $item stand_in master
    dict incr used_by_type $master
    puts $spare_report [list $name $master $stand_in]
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} continue
    set chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "none"}]
    if {$chain eq "none"} { incr unchained }
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaves [$leaf getName] 1
    puts $flop_report [list $name $chain [$leaf getName] $stand_in]
}
close $flop_report
close $spare_report

# the mark registers that the stage connected
set register_report [open $build/reports/metal.registers w]
set registers_unchained 0
foreach name [lsort $connected] {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} { error "metal: mark driver $name is no register" }
    set chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "none"}]
    if {$chain eq "none"} { incr registers_unchained }
    set register [string map {\\ {}} $name]
    puts $register_report [list $register $chain [[[$inst findITerm CLK] getNet] getName] $register]
}
close $register_report
set flops_used 0
dict for {name item} $used {
    if {[[[$block findInst $name] getMaster] isSequential]} { incr flops_used }
}

set figures [open $build/reports/metal.figures w]
puts $figures "base_cells [dict size $base_cells]"
puts $figures "cells_added $cells_added"
puts $figures "cells_removed $cells_removed"
puts $figures "cells_changed $cells_changed"
puts $figures "spare_cells $spares"
puts $figures "spares_used [dict size $used]"
dict for {master count} [lsort -stride 2 -index 0 $used_by_type] { puts $figures "spares_used_$master $count" }
puts $figures "spare_flops_used $flops_used"
puts $figures "registers_connected [llength $connected]"
puts $figures "registers_unchained $registers_unchained"
puts $figures "spare_flops_unchained $unchained"
puts $figures "spare_flop_leaves [dict size $leaves]"
puts $figures "nets_rerouted $rerouted"

# setup at the slow corner, hold at the fast, with 6 ps added to the 8 ps of
# hold uncertainty for what the router's extraction gains over sign-off's
set_clock_uncertainty -hold 14 [all_clocks]
puts $figures "setup_slow_ps [format %.1f [worst_slack -corner slow -max]]"
puts $figures "hold_fast_ps [format %.1f [worst_slack -corner fast -min]]"
set violations 0
set drc_text [read_file $build/reports/metal.drc.rpt]
foreach line [split $drc_text \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
if {!$violations && [string trim $drc_text] ne ""} { error "metal: no violation read from a report that is not empty" }
puts $figures "router_violations $violations"
close $figures
puts [read_file $build/reports/metal.figures]
puts [read_file $build/reports/metal.reserve]

save_stage final
report_stage final
