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

proc is_fill {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match FILLER* $name] || [string match DECAP* $name]}
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![is_fill $inst] && ![string match TAPCELL* [$master getName]]}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    return $count
}

proc idle {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [loads [$term getNet]]} { return 0 }
    }
    return 1
}

set base_places {}
set base_idle {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[is_logic $inst] && [idle $inst]} { dict set base_idle [$inst getName] 1 }
}

# patch
# the edit list names the base nets with their drivers in the synthesized
# netlist, and the new nets; a base net keeps its name in the layout unless
# repair has replaced its driver
set removals {}
set additions {}
set connections {}
set rewires {}
set net_kinds {}
set gates {}
set base_drivers {}
set port_nets {}
foreach line [split [read_file $patch_file] \n] {
    switch [lindex $line 0] {
        remove  { lappend removals [lindex $line 1] }
        add     { dict set additions [lindex $line 1] [lindex $line 2] }
        connect { lappend connections [lrange $line 1 end] }
        rewire  { lappend rewires [lrange $line 1 end] }
        port - base - new { dict set net_kinds [lindex $line 1] $line }
        gate    { dict set gates [lindex $line 1] [lrange $line 2 end] }
        driver  { dict set base_drivers [lindex $line 1] [lrange $line 2 end] }
        port_net { dict set port_nets [lindex $line 1] [lindex $line 2] }
        ""      {}
        default { error "eco: unknown patch line: $line" }
    }
}
puts "eco: the patch removes [llength $removals] cells, adds [dict size $additions] and moves [llength $rewires] pins of others"

# constants of the patch come from shared tie cells placed later
set tie_nets {}
foreach item $connections {
    lassign $item name pin net
    set master [dict get $additions $name]
    if {[string match TIEHI* $master]} { dict set tie_nets $net 1 }
    if {[string match TIELO* $master]} { dict set tie_nets $net 0 }
}

# the logic net behind an input port is the one after its port buffer
proc port_logic_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set inputs [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    set buffer [[lindex $inputs 0] getInst]
    if {[llength $inputs] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
    }
    return $net
}

# Repair merges some base cells into others. Where the patch reaches a net
# inside such a merged cell, the base cells around that net are built again
# from the base netlist and take over the outputs of the merged cell.
proc base_net {name} {
    set block [ord::get_db_block]
    if {[dict exists $::port_nets $name]} { return [port_logic_net [dict get $::port_nets $name]] }
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![dict exists $::base_drivers $name]} { error "eco: base net $name has no driver" }
    lassign [dict get $::base_drivers $name] driver pin
    set inst [$block findInst $driver]
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} { return [[$inst findITerm $pin] getNet] }
    if {$driver in $::removals} {
        set net [odb::dbNet_create $block eco_copy_$name]
        dict set ::resolved $name $net
        restore_loads $name
        return $net
    }
    copy_cell $driver
    return [dict get $::resolved $name]
}

proc input_net {name} {
    if {[dict exists $::net_kinds $name]} { return [patch_net $name] }
    return [base_net $name]
}

proc copy_cell {gate} {
    if {[dict exists $::copies $gate]} return
    set block [ord::get_db_block]
    lassign [dict get $::gates $gate] master pins
    if {[dict exists $::moved_pins $gate]} { set pins [dict merge $pins [dict get $::moved_pins $gate]] }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_copy_$gate]
    dict set ::copies $gate $copy
    dict set ::added [$copy getName] $copy
    puts "eco: $gate built again from the base netlist"

    set created {}
    dict for {pin net} $pins {
        set term [$copy findITerm $pin]
        if {![$term isOutputSignal]} continue
        set layout [$block findNet $net]
        if {$layout eq "NULL"} {
            set layout [odb::dbNet_create $block eco_copy_$net]
            lappend created $net
        } else {
            foreach other [$layout getITerms] {
                if {[$other isOutputSignal]} { $other disconnect }
            }
        }
        dict set ::resolved $net $layout
        $term connect $layout
        touch $layout
    }
    dict for {pin net} $pins {
        set term [$copy findITerm $pin]
        if {[$term isOutputSignal]} continue
        if {[dict exists $::tie_nets $net]} {
            lappend ::tie_loads [list $term [dict get $::tie_nets $net]]
            continue
        }
        set layout [input_net $net]
        $term connect $layout
        touch $layout
    }
    foreach net $created { restore_loads $net }
}

proc restore_loads {name} {
    if {![dict exists $::base_loads $name]} return
    foreach gate [dict get $::base_loads $name] {
        if {$gate in $::removals || [[ord::get_db_block] findInst $gate] ne "NULL"} continue
        copy_cell $gate
    }
}

proc layout_net {name} {
    set item [dict get $::net_kinds $name]
    switch [lindex $item 0] {
        port { return [port_logic_net $name] }
        base { return [base_net $name] }
        new {
            if {![dict exists $::new_nets $name]} {
                set net_name eco_$name
                if {[[ord::get_db_block] findNet $net_name] ne "NULL"} { error "eco: net $net_name exists" }
                dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
            }
            return [dict get $::new_nets $name]
        }
    }
}

proc patch_net {name} {
    if {[dict exists $::resolved $name]} { return [dict get $::resolved $name] }
    return [layout_net $name]
}

# the net that a net copies through buffers
proc source_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# where repair merged a removed base cell into others, the net it drove is
# still driven in the layout and is taken from that driver
proc take_net {net name} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [lindex [dict get $::base_drivers $name] 0]
        if {$driver ni $::removals} { error "eco: $name is driven in the layout and by the patch" }
        puts "eco: $name taken from [[$term getInst] getName]"
        $term disconnect
    }
}

set base_loads {}
dict for {gate item} $gates {
    lassign $item master pins
    set master [[ord::get_db] findMaster $master]
    dict for {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} { dict lappend base_loads $net $gate }
    }
}
set moved_pins {}
foreach item $rewires {
    lassign $item name pin old new
    dict set moved_pins $name $pin $new
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

global_route -start_incremental
remove_fillers

set added {}
set copies {}
set tie_loads {}
set new_nets {}
set resolved {}
dict for {name item} $net_kinds {
    if {[lindex $item 0] ne "new"} { dict set resolved $name [layout_net $name] }
}

# base cells that the new logic replaces
foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: $name was already merged into other cells by repair"
        continue
    }
    foreach term [$inst getITerms] { touch [$term getNet] }
    odb::dbInst_destroy $inst
}

# new cells; new flops become scan flops like every other
array set twin $scan_twins
dict for {name master} $additions {
    if {[string match TIE* $master]} continue
    if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> plain flavor] && [info exists twin($plain)]} {
        set master $twin($plain)_ASAP7_75t_$flavor
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot add $name as $master" }
    dict set added $name $inst
}

set flops {}
foreach item $connections {
    lassign $item name pin net
    if {![dict exists $added $name]} continue
    set inst [dict get $added $name]
    if {$pin eq "CLK"} {
        lappend flops $inst
        continue
    }
    set term [$inst findITerm $pin]
    if {[dict exists $tie_nets $net]} {
        lappend tie_loads [list $term [dict get $tie_nets $net]]
        continue
    }
    set layout [patch_net $net]
    if {[$term isOutputSignal] && [lindex [dict get $net_kinds $net] 0] eq "base"} { take_net $layout $net }
    $term connect $layout
    touch $layout
}

# pins of kept cells; where repair swapped like pins, the pin that carries the
# old net is the one to move
foreach item $rewires {
    lassign $item name pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        copy_cell $name
        continue
    }
    set term [$inst findITerm $pin]
    if {$old ne ""} {
        set old_net [source_net [patch_net $old]]
        if {[$term getNet] eq "NULL" || [source_net [$term getNet]] ne $old_net} {
            set term ""
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL" && [source_net [$other getNet]] eq $old_net} { set term $other }
            }
            if {$term eq ""} { error "eco: no pin of $name carries $old" }
        }
    }
    touch [$term getNet]
    $term disconnect
    if {[dict exists $tie_nets $new]} {
        lappend tie_loads [list $term [dict get $tie_nets $new]]
        continue
    }
    set net [patch_net $new]
    $term connect $net
    touch $net
}

# first places: each new cell at the middle of the cells it connects to, the
# new cells that join only new cells in later rounds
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
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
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

# a base net that the patch holds constant passes its loads to the tie cells
dict for {net level} $tie_nets {
    if {[lindex [dict get $net_kinds $net] 0] ne "base"} continue
    set layout [dict get $resolved $net]
    take_net $layout $net
    foreach term [$layout getITerms] {
        if {![$term isInputSignal]} continue
        $term disconnect
        lappend tie_loads [list $term $level]
    }
    touch $layout
}

# constants from shared tie cells, one within reach of each pin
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
        set name eco_tie_$tie_count
        incr tie_count
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set tie [odb::dbNet_create $block $name]
        [$inst findITerm $pin] connect $tie
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set added $name $inst
        lappend tie_cells [list $level $x $y $tie]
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

# the new cells are sized for setup on global routes, with the margin of the
# layout stages; those that grow are legalized and their nets routed again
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

# repair keeps to the new cells and the buffers it adds, so that the rest of
# the layout stays as the base revision has it
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}

global_route -start_incremental
set before_repair [placement]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_vt_swap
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
# extracted wires
repair_routed $rcx_rules $hold_margin $build/reports/eco.drc.rpt
check_antennas
foreach inst $held_cells { $inst setDoNotTouch 0 }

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
proc function {master} {
    regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} $master {} name
    return $name
}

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
close $figures
puts [read_file $build/reports/eco.figures]

save_stage final
report_stage final
