source flow/pse_slice/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# A target that the layout is known to miss stands in the pending list under
# the project's own key pse_slice_targets.TARGET.ITEM, without a colon, where
# ITEM (a pattern, * by default) matches the slice's path count as N_paths.
# Such a target is still judged and printed, as OPEN while it fails.
set paths [expr {$macro_count - 1}]
set listed {}
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} { set pending_file $::env(PENDING_FILE) }
if {[file exists $pending_file]} {
    set pending [open $pending_file]
    foreach line [split [read $pending] "\n"] {
        lassign [split [lindex [split [string trim $line]] 0] .] name target item
        if {$name ne "pse_slice_targets" || $target eq ""} continue
        if {$item eq ""} { set item * }
        if {[string match $item "${paths}_paths"]} { lappend listed $target }
    }
    close $pending
}

set passed 0
set open 0
set failed 0
proc judge {name ok figure} {
    if {$ok} {
        puts "PASS $name $figure"
        incr ::passed
    } elseif {$name in $::listed} {
        puts "OPEN $name $figure, listed in $::pending_file for ${::paths}_paths"
        incr ::open
    } else {
        puts "FAIL $name $figure"
        incr ::failed
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization and outline
set cell_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macro_insts $inst
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
set measured [expr {100.0 * $cell_area / $core_area}]
judge utilization [expr {abs($measured - 100 * $utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $measured [expr {100 * $utilization}] $utilization_tolerance]
# the die, the rectangle that the top and the chip see, at every revision;
# the derivative's floorplan sizes the die at its ratio, the 16-path one the core
set die_target [expr {[info exists die_aspect_ratio] ? $die_aspect_ratio : $aspect_ratio}]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge aspect [expr {abs($aspect - $die_target) <= 0.02}] \
    [format "die %.3f x %.3f um, %.3f to 1, target %.2f to 1 within 0.02" [um [$die dx]] [um [$die dy]] $aspect $die_target]

# macro row: places west to east, each a macro on the south core edge or a
# stack of them; pairs of places back to back, the rate macro alone in the
# middle, stacks only at the ends
judge macro_count [expr {[llength $macro_insts] == $macro_count}] "[llength $macro_insts] macros"
set macro_height [um [[[lindex $macro_insts 0] getMaster] getHeight]]
set core_bottom [um [$core yMin]]
set by_x {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    dict lappend by_x [$box xMin] [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$inst getOrient] [$inst getName]]
}
set places {}
set flush 1
set stacked_alike 1
foreach x [lsort -integer [dict keys $by_x]] {
    set place [lsort -real -index 0 [dict get $by_x $x]]
    set level 0
    foreach macro $place {
        lassign $macro bottom left right orient name
        if {abs($bottom - ($core_bottom + $level * $macro_height)) > 0.001} { set flush 0 }
        if {$orient ne [lindex $place 0 3]} { set stacked_alike 0 }
        incr level
    }
    lassign [lindex $place 0] bottom left right orient
    lappend places [list $left $right $orient [llength $place] [lmap macro $place { lindex $macro 4 }]]
}
judge macro_flush $flush "every macro on the south core edge or on the macro below it"
judge stack_orientation $stacked_alike "the macros of each stack turned alike"

set count [llength $places]
set middle [expr {$count / 2}]
set planned {}
for {set i 0} {$i < $count} {incr i} {
    set index [expr {$i <= $middle ? $i : $i - $middle - 1}]
    lappend planned [expr {$i == $middle || $index % 2 == 0 ? "R0" : "MY"}]
}
set orients [lmap place $places { lindex $place 2 }]
set heights [lmap place $places { lindex $place 3 }]
judge macro_orientation [expr {$orients eq $planned}] "[join $orients { }] in $count places"
set rate_place [lsearch -glob [lmap place $places { lindex $place 4 }] "*$rate_macro_pattern*"]
judge rate_macro_middle [expr {$rate_place == $middle && [lindex $heights $middle] == 1}] \
    "rate macro alone at place $rate_place of $count"
set ends 0
while {$ends < $middle && [lindex $heights $ends] > 1} { incr ends }
set stacks_ok 1
for {set i 0} {$i < $count} {incr i} {
    set at_end [expr {$i < $ends || $i >= $count - $ends}]
    if {[lindex $heights $i] != ($at_end ? $stack_height : 1)} { set stacks_ok 0 }
}
judge macro_stacks $stacks_ok "places of [join $heights { }] macros; stacks of $stack_height at the ends only, $ends at each"

# channels: each gap as wide as the macro edges facing it need, backs joined
set gaps {}
set previous_right [um [$core xMin]]
set previous {}
foreach place [concat $places [list {}]] {
    if {[llength $place]} {
        lassign $place left right orient height
    } else {
        set left [um [$core xMax]]
        set orient ""
    }
    set from_west [expr {[llength $previous] && [lindex $previous 2] eq "MY" ? [lindex $previous 3] : 0}]
    set from_east [expr {$orient eq "R0" ? $height : 0}]
    lappend gaps [list $previous_right $left $from_west $from_east \
        [expr {[llength $previous] ? [lindex $previous 3] : 0}] [expr {[llength $place] ? $height : 0}]]
    set previous_right [expr {[llength $place] ? $right : $previous_right}]
    set previous $place
}
set facing 1
set narrowest ""
foreach gap $gaps {
    lassign $gap from to from_west from_east
    set width [expr {$to - $from}]
    set edges [expr {$from_west + $from_east}]
    if {$edges == 0 && $width > 0.2} { set facing 0 }
    if {$edges > 0} {
        if {$width < $edges * $least_channel - 0.06} { set facing 0 }
        set per_edge [expr {$width / $edges}]
        if {$narrowest eq "" || $per_edge < $narrowest} { set narrowest $per_edge }
    }
}
judge channels $facing [format "backs joined, at least %.2f um for each macro edge facing a channel, narrowest %.2f um" $least_channel $narrowest]

# keep-outs: no cell on a macro or within the halo above its place, a soft
# blockage over each pin channel as high as the place whose edge faces it,
# and only buffers, inverters and taps in the channels
set halo_cells 0
set channel_logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach place $places {
        lassign $place left right orient height
        if {$x > $left && $x < $right && $y < $core_bottom + $height * $macro_height + $macro_halo} { incr halo_cells }
    }
    if {[regexp {^(BUF|INV|CKINV|HB|TAPCELL)} [$master getName]]} continue
    foreach gap $gaps {
        lassign $gap from to from_west from_east west_height east_height
        if {$from_west + $from_east == 0} continue
        set west_end [expr {$from + $from_west * $least_channel}]
        set east_end [expr {$to - $from_east * $least_channel}]
        if {$x > $from && $x < $west_end && $y < $core_bottom + $west_height * $macro_height} { incr channel_logic }
        if {$x > $east_end && $x < $to && $y < $core_bottom + $east_height * $macro_height} { incr channel_logic }
    }
}
judge macro_keepout [expr {$halo_cells == 0}] "$halo_cells cells on a macro or within $macro_halo um above its place"
set sides 0
set covered 0
foreach gap $gaps {
    lassign $gap from to from_west from_east west_height east_height
    foreach {edges x_in x_out height} [list $from_west $from [expr {$from + $from_west * $least_channel}] $west_height \
        $from_east $to [expr {$to - $from_east * $least_channel}] $east_height] {
        if {!$edges} continue
        incr sides
        set low [expr {min($x_in, $x_out)}]
        set high [expr {max($x_in, $x_out)}]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [um [$box xMin]] <= $low + 0.05 && [um [$box xMax]] >= $high - 0.05
                && [um [$box yMax]] >= $core_bottom + $height * $macro_height} {
                incr covered
                break
            }
        }
    }
}
judge channel_blockages [expr {$covered == $sides}] "$covered of $sides pin channel sides under a soft blockage"
judge channel_logic [expr {$channel_logic == 0}] "$channel_logic logic cells in the pin channels"

# density near the tree
lassign [tree_density] worst tree_worst bins
judge tree_density [expr {$bins > 0 && $tree_worst < $tree_density_limit}] \
    [format "%.1f%% at most in the %d bins of %.1f um that hold tree registers, limit %.0f%%" $tree_worst $bins $density_bin $tree_density_limit]

# pins: every signal port on the north edge, on the pin layer, groups west to east
set off_edge {}
set group_of {}
foreach {group from to patterns} $pin_groups {
    foreach pattern $patterns { dict set group_of $pattern $group }
}
set spans {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMax] != [$die yMax]} { lappend off_edge $name }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set group ""
    dict for {pattern name_group} $group_of {
        if {[string match $pattern $name]} { set group $name_group }
    }
    if {$group eq ""} { lappend off_edge $name; continue }
    if {![dict exists $spans $group]} { dict set spans $group [list $x $x] }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
}
judge pin_edge [expr {![llength $off_edge]}] "[llength $off_edge] ports off the north edge or off $pin_layer [lrange $off_edge 0 4]"
set ordered 1
set last -1.0
foreach {group from to patterns} $pin_groups {
    lassign [dict get $spans $group] low high
    if {$low < $last} { set ordered 0 }
    set last $high
}
judge pin_order $ordered "groups west to east: [join [lmap {group from to patterns} $pin_groups { set group }] {, }]"

# scan chains, traced from the scan inputs
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr flops }
}
set lengths [trace_scan_chains $scan_chains]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set ends 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[$term getInst] getMaster] ne "NULL"} { incr ends }
    }
}
judge scan_chains [expr {[llength $lengths] == $scan_chains && [tcl::mathop::+ {*}$lengths] == $flops && $ends == $scan_chains}] \
    "$scan_chains chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops, $ends scan outputs driven"
judge scan_balance [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "lengths $shortest to $longest"

# layers: signals up to the top routing layer, supply up to its own top layer
set layer_number {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set layer_number [$layer getName] [$layer getRoutingLevel] }
}
set signal_top [dict get $layer_number [lindex [split $signal_layers -] 1]]
set supply_top [dict get $layer_number $supply_top_layer]
judge routing_layers [expr {$signal_top <= 6 && [lindex [split $signal_layers -] 1] eq $top_routing_layer}] \
    "signals $signal_layers, router $bottom_routing_layer to $top_routing_layer"
set def [open $::env(DEF_FILE)]
set text [read $def]
close $def
set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high_signal 0
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $nets_section] {
    if {[dict get $layer_number $layer] > $signal_top} { incr high_signal }
}
judge signal_wires [expr {$high_signal == 0}] "$high_signal signal wire shapes above [lindex [split $signal_layers -] 1]"
set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set supply_layers [$layer getName] 1 }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
set highest [tcl::mathfunc::max {*}[lmap name [dict keys $supply_layers] { dict get $layer_number $name }]]
judge supply_layers [expr {$highest == $supply_top && [dict keys $supply_pin_layers] eq [list $supply_top_layer]}] \
    "supply wires on [join [lsort [dict keys $supply_layers]] { }], supply pins on [join [dict keys $supply_pin_layers] { }]"

puts "slice targets: $passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
