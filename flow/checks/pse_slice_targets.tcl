source flow/pse_slice/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set passed 0
set failed 0
proc judge {name ok figure} {
    if {$ok} {
        puts "PASS $name $figure"
        incr ::passed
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
set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - $aspect_ratio) <= 0.02}] [format "core %.3f x %.3f um, %.3f to 1" [um [$core dx]] [um [$core dy]] $aspect]

# macro row: on the south core edge, pin edges facing channels, backs joined
set row [lsort -real -index 0 [lmap inst $macro_insts {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$inst getOrient] [$inst getName]
}]]
judge macro_count [expr {[llength $row] == $macro_count}] "[llength $row] macros"
set macro_height [um [[[lindex $macro_insts 0] getMaster] getHeight]]
set flush 1
set facing 1
set previous_right [um [$core xMin]]
set previous_orient ""
set channels {}
set orients {}
foreach macro $row {
    lassign $macro left right bottom orient name
    lappend orients $orient
    if {abs($bottom - [um [$core yMin]]) > 0.001} { set flush 0 }
    set gap [expr {$left - $previous_right}]
    set pins_into_gap [expr {($orient eq "R0") + ($previous_orient eq "MY")}]
    if {$pins_into_gap == 0 && $gap > 0.2} { set facing 0 }
    if {$pins_into_gap > 0 && $gap < $pins_into_gap * $least_channel / 2 - 0.06} { set facing 0 }
    if {$pins_into_gap > 0} { lappend channels [list $previous_right $left] }
    set previous_right $right
    set previous_orient $orient
}
if {$previous_orient eq "MY"} { lappend channels [list $previous_right [um [$core xMax]]] }
judge macro_flush $flush "every macro on the south core edge"
set half [expr {($macro_count - 1) / 2}]
set planned {}
foreach side {west east} {
    for {set i 0} {$i < $half} {incr i} { lappend planned [expr {$i % 2 ? "MY" : "R0"}] }
    if {$side eq "west"} { lappend planned R0 }
}
judge macro_orientation [expr {$facing && $orients eq $planned}] \
    "[join $orients { }]; pairs back to back, [expr {$least_channel / 2}] um of channel for each pin edge"
set rate_index [lsearch -glob [lmap macro $row { lindex $macro 4 }] $rate_macro_pattern]
judge rate_macro_middle [expr {$rate_index == $rate_position}] "rate macro at position $rate_index of the row"

# keep-outs: no logic on a macro or its halo, soft blockages over the channels,
# and only buffers, inverters and taps in them
set halo_cells 0
set channel_logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [$master getName]
    foreach macro $row {
        lassign $macro left right bottom
        if {$x > $left && $x < $right && $y < $bottom + $macro_height + $macro_halo} { incr halo_cells }
    }
    foreach channel $channels {
        lassign $channel from to
        if {$x > $from && $x < $to && $y < [um [$core yMin]] + $macro_height && ![regexp {^(BUF|INV|CKINV|HB|TAPCELL)} $name]} {
            incr channel_logic
        }
    }
}
judge macro_keepout [expr {$halo_cells == 0}] "$halo_cells cells on a macro or within $macro_halo um north of it"
set covered 0
foreach channel $channels {
    lassign $channel from to
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [um [$box xMin]] <= $from + 0.05 && [um [$box xMax]] >= $to - 0.05
            && [um [$box yMax]] >= [um [$core yMin]] + $macro_height} {
            incr covered
            break
        }
    }
}
judge channel_blockages [expr {$covered == [llength $channels]}] "$covered of [llength $channels] pin channels under a soft blockage"
judge channel_logic [expr {$channel_logic == 0}] "$channel_logic logic cells in the pin channels"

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

puts "slice targets: $passed passed, $failed failed"
exit [expr {$failed > 0}]
