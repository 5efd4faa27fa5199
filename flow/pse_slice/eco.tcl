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

# setup slack of the tree's two stages: into the leaf registers (T) and out of
# them through the root (W)
proc tree_reserve {label} {
    set leaves [get_cells {u_tree.leaf_*}]
    set into [find_timing_paths -to $leaves -path_delay max -group_path_count 1]
    set out [find_timing_paths -from $leaves -path_delay max -group_path_count 1]
    set file [open $::build/reports/eco.reserve a]
    puts $file "$label stage_t_ps [format %.1f [get_property $into slack]] [get_full_name [get_property $into endpoint]]"
    puts $file "$label stage_w_ps [format %.1f [get_property $out slack]] [get_full_name [get_property $out endpoint]]"
    close $file
}

# base revision on its own extracted wires
read_spef $base_build/final.spef
report_stage eco_start
file delete $build/reports/eco.reserve
tree_reserve base

set eco_metal_only 0
source flow/pse_slice/eco_netlist.tcl

# first places: each new cell at the middle of the cells it connects to, the
# new cells that join only new cells in later rounds, and wide nets only in
# the last rounds
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set unplaced [dict values $added]
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set waiting {}
    set places {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($round < 6 && [llength [$net getITerms]] > 24)} continue
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor eq $inst || [$neighbor getPlacementStatus] eq "NONE"} continue
                lassign [center $neighbor] x y
                lappend xs $x
                lappend ys $y
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        set master [$inst getMaster]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
        lappend places $inst $x $y
    }
    foreach {inst x y} $places {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: no place for [lmap inst $unplaced { $inst getName }]" }

# new flops take the clock leaf, scan enable and chain of the nearest flop of
# their own unit, and stand ahead of it in its chain
proc unit {name} {
    return [string range $name 0 [string last . $name]]
}

set flop_names [lmap inst $flops { $inst getName }]
set old_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [$inst getName] in $flop_names} continue
    dict lappend old_flops [unit [$inst getName]] $inst
}

foreach flop $flops {
    set group [unit [$flop getName]]
    set candidates [expr {[dict exists $old_flops $group] ? [dict get $old_flops $group] : [concat {*}[dict values $old_flops]]}]
    lassign [center $flop] x y
    set best ""
    foreach candidate $candidates {
        lassign [center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
    set sibling [lindex $best 1]

    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    set scan_input [$sibling findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $chain_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_[$flop getName]"]
        [$flop findITerm QN] connect $output
    }
    $scan_input connect $output
    touch $chain_net
    touch $output
    puts "eco: [$flop getName] on the clock leaf and ahead of [$sibling getName] in its chain"
}

# constants from shared tie cells, one within reach of each pin; repair
# leaves them shared
set tie_held {}
set tie_reach [expr {10 * $dbu}]
set tie_cells {}
set tie_count 0
foreach item $tie_loads {
    lassign $item term level
    lassign [center [$term getInst]] x y
    set tie ""
    foreach candidate $tie_cells {
        lassign $candidate tie_level tie_x tie_y tie_net
        if {$tie_level == $level && abs($tie_x - $x) + abs($tie_y - $y) <= $tie_reach} {
            set tie $tie_net
            break
        }
    }
    if {$tie eq ""} {
        lassign [expr {$level ? $tie_high_cell : $tie_low_cell}] master pin
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$tie_count]
        set tie [odb::dbNet_create $block eco_tie_net$tie_count]
        incr tie_count
        [$inst findITerm $pin] connect $tie
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set added [$inst getName] $inst
        lappend tie_cells [list $level $x $y $tie]
        lappend tie_held $inst $tie
    }
    $term connect $tie
    touch $tie
}

puts "eco: [llength $tie_loads] constant pins on $tie_count tie cells"

# logic that nothing reads any more, such as repair buffers behind removed cells
set swept 0
for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![is_logic $inst] || [dict exists $base_idle [$inst getName]] || ![idle $inst]} continue
        foreach term [$inst getITerms] { touch [$term getNet] }
        dict unset added [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
        set changed 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco: $swept idle cells removed"

# legal places for the cells that are new or changed, all others held
proc legalize {movable} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
}

legalize $added
global_connect
global_route -end_incremental

# the new cells are sized for setup on global routes; those that grow are
# legalized and their nets routed again
proc placement {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc changed_since {places} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            dict set changed $name $inst
        }
    }
    return $changed
}

# repair keeps to the new cells, the cells that they drive and the drivers
# that they load, so that the rest of the layout stays as the base revision
# has it
set free_cells $added
foreach inst [dict values $added] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if {$other eq $term || ![is_logic $neighbor] && ![$other isOutputSignal]} continue
            if {[$term isOutputSignal] != [$other isOutputSignal]} { dict set free_cells [$neighbor getName] $neighbor }
        }
    }
}
puts "eco: repair may change [dict size $free_cells] cells"

set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}

foreach object $tie_held { $object setDoNotTouch 1 }

# global routes read the tree's paths some 10 to 20 ps better than the
# extracted wires do, so the new paths are sized for 20 ps
global_route -start_incremental
set before_repair [placement]
set eco_setup_margin 20
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_vt_swap
legalize [changed_since $before_repair]
global_connect
dict for {name inst} [changed_since $before_repair] {
    foreach term [$inst getITerms] { touch [$term getNet] }
}
global_route -end_incremental

# detailed routes for the nets whose pins changed
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $build/reports/eco.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer
check_antennas

extract_wires $build/eco_route.spef
report_stage eco_route

# the new logic lengthens the tree's paths, so they are repaired on their
# extracted wires. The router's extraction reads hold up to 5.5 ps better than
# sign-off's, so repair holds every end 6 ps above the limit; the base
# revision's ends all stand above that and keep their wiring.
set eco_hold_margin 6
repair_routed $rcx_rules $eco_hold_margin $build/reports/eco.drc.rpt
check_antennas
foreach object [concat $held_cells $tie_held] { $object setDoNotTouch 0 }

# fill
filler_placement $filler_cells
global_connect
check_placement

# timing on extracted wires at both corners
extract_wires $build/final.spef
tree_reserve eco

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

# cells added, moved and resized against the base revision, counted as the
# stage reports count them, without taps and fill
set cells 0
set cells_added 0
set cells_moved 0
set cells_resized 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $inst] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    incr cells
    set name [$inst getName]
    if {![dict exists $base_places $name] || [function [lindex [dict get $base_places $name] 0]] ne [function $master]} {
        incr cells_added
        continue
    }
    dict set kept $name 1
    lassign [dict get $base_places $name] base_master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr cells_moved }
    if {$master ne $base_master} { incr cells_resized }
}
set base_cells 0
dict for {name item} $base_places {
    if {![string match TAPCELL* [lindex $item 0]] && ![string match fakeregfile* [lindex $item 0]]} { incr base_cells }
}
set figures [open $build/reports/eco.figures w]
puts $figures "base_cells $base_cells"
puts $figures "cells $cells"
puts $figures "cells_added $cells_added"
puts $figures "cells_removed [expr {$base_cells - [dict size $kept]}]"
puts $figures "cells_moved $cells_moved"
puts $figures "cells_resized $cells_resized"
puts $figures "added_or_moved_pct [format %.2f [expr {100.0 * ($cells_added + $cells_moved) / $base_cells}]]"

# chains and clock leaves of the new flops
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
set flop_report [open $build/reports/eco.flops w]
set joined_chains {}
set joined_leaves {}
set unchained 0
foreach name $flop_names {
    set flop [$block findInst $name]
    set chain none
    if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
        dict set joined_chains $chain 1
    } else {
        incr unchained
    }
    set leaf [[$flop findITerm CLK] getNet]
    set leaf_name [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]
    dict set joined_leaves $leaf_name 1
    puts $flop_report [list $name $chain $leaf_name]
}
close $flop_report
set chains_text [join [lsort -integer [dict keys $joined_chains]] ,]
puts $figures "new_flops [llength $flop_names]"
puts $figures "new_flop_chains [expr {$chains_text eq "" ? "none" : $chains_text}]"
puts $figures "new_flop_leaves [dict size $joined_leaves]"
puts $figures "new_flops_unchained $unchained"

# setup at the slow corner, hold at the fast, with 6 ps added to the 8 ps of
# hold uncertainty for what the router's extraction gains over sign-off's
set_clock_uncertainty -hold 14 [all_clocks]
puts $figures "setup_slow_ps [format %.1f [worst_slack -corner slow -max]]"
puts $figures "hold_fast_ps [format %.1f [worst_slack -corner fast -min]]"

# router violations
set violations 0
set drc_text [read_file $build/reports/eco.drc.rpt]
foreach line [split $drc_text \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
if {!$violations && [string trim $drc_text] ne ""} { error "eco: no violation read from a report that is not empty" }
puts $figures "router_violations $violations"
close $figures
puts [read_file $build/reports/eco.figures]

save_stage final
report_stage final
