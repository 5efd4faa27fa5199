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

# loads of each base net, base nets that new cells drive, and the pins of
# kept cells that the patch moves
set base_loads {}
dict for {gate item} $gates {
    lassign $item master pins
    set master [[ord::get_db] findMaster $master]
    dict for {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} { dict lappend base_loads $net [list $gate $pin] }
    }
}
set redriven {}
foreach item $connections {
    lassign $item name pin net
    set master [[ord::get_db] findMaster [dict get $additions $name]]
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" && [lindex [dict get $net_kinds $net] 0] eq "base"} {
        dict set redriven $net 1
    }
}
set moved_pins {}
foreach item $rewires {
    lassign $item name pin old new
    dict set moved_pins $name $pin $new
}

if {![info exists touched]} { set touched {} }
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# repair moves loads between buffers, inverter pairs and copies of a net, and
# can leave a base net's name on a net of the other polarity. A base net is
# therefore found by its signature, the logic cell or port behind it and the
# parity of the inverters on the way, and a pin by the signature of its net.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} $master
}

proc base_signature {name} {
    set parity 0
    while {1} {
        if {[dict exists $::port_nets $name]} { return [list port:[dict get $::port_nets $name] $parity] }
        if {![dict exists $::base_drivers $name]} { return [list net:$name $parity] }
        lassign [dict get $::base_drivers $name] gate pin
        lassign [dict get $::gates $gate] master pins
        if {![is_repeater $master]} { return [list $gate/$pin $parity] }
        if {[string match INV* $master]} { set parity [expr {!$parity}] }
        set name [dict get $pins A]
    }
}

proc raw_signature {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] { return [list port:[$port getName] $parity] }
            return [list net:[$net getName] $parity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_repeater $master]} { return [list [$inst getName]/[[$driver getMTerm] getName] $parity] }
        if {[string match INV* $master]} { set parity [expr {!$parity}] }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: no logic behind [$net getName]"
}

# repair also copies base cells under new names; such a copy stands for the
# base cell with the same function of the same signatures
proc layout_signature {net} {
    lassign [raw_signature $net] root parity
    if {[dict exists $::copy_of $root]} { set root [dict get $::copy_of $root] }
    return [list $root $parity]
}

proc function {master} {
    regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} $master {} name
    return $name
}

# inputs of a cell by the signatures on them; the pins of an and-or cell are
# alike only within their group
proc input_key {master inputs} {
    set family [function $master]
    if {![regexp {^(AO|OA|AOI|OAI)[0-9]} $family]} { return [list $family [lsort [dict values $inputs]]] }
    set groups {}
    dict for {pin signature} $inputs { dict lappend groups [string index $pin 0] $signature }
    return [list $family [lmap group [lsort [dict keys $groups]] { lsort [dict get $groups $group] }]]
}

proc root_net {root} {
    set block [ord::get_db_block]
    if {[string match port:* $root]} { return [[$block findBTerm [string range $root 5 end]] getNet] }
    if {[string match net:* $root]} { return [$block findNet [string range $root 4 end]] }
    set cut [string last / $root]
    set inst [$block findInst [string range $root 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { return "NULL" }
    return [[$inst findITerm [string range $root [expr {$cut + 1}] end]] getNet]
}

# the nearest net of the signature's polarity behind its root, or a new
# inverter where the layout has none
set signature_nets {}
set inverter_cell INVx2_ASAP7_75t_L
set inverter_count 0
proc signature_net {root parity} {
    set key [list $root $parity]
    if {[dict exists $::signature_nets $key]} { return [dict get $::signature_nets $key] }
    set start [root_net $root]
    if {$start eq "NULL"} { return "NULL" }
    set queue [list [list $start 0]]
    set seen {}
    set found ""
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net net_parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$net_parity == $parity} {
            set found $net
            break
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![$term isInputSignal] || ![is_repeater $master] || [$inst getName] in $::removals} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue [list $output [expr {$net_parity ^ [string match INV* $master]}]] }
        }
    }
    if {$found eq ""} {
        set block [ord::get_db_block]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::inverter_cell] eco_inverter_$::inverter_count]
        set found [odb::dbNet_create $block eco_inverter_net$::inverter_count]
        incr ::inverter_count
        [$inverter findITerm A] connect $start
        [$inverter findITerm Y] connect $found
        dict set ::added [$inverter getName] $inverter
        touch $start
        touch $found
    }
    dict set ::signature_nets $key $found
    return $found
}

# a pin is claimed for one base pin; the same base pin may find it again,
# as a base net built again and then driven anew by the patch does
proc taken {term pin} {
    expr {[dict exists $::claimed $term] && [dict get $::claimed $term] ne $pin}
}

proc signature_pin {inst pin signature} {
    set terms [list [$inst findITerm $pin]]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && $term ni $terms} { lappend terms $term }
    }
    foreach term $terms {
        if {[taken $term $pin] || [$term getNet] eq "NULL"} continue
        if {[layout_signature [$term getNet]] eq $signature} {
            dict set ::claimed $term $pin
            return $term
        }
    }
    # a base net whose logic repair has merged into other cells has no
    # signature in the layout, and its pin keeps its name
    set term [$inst findITerm $pin]
    if {[root_net [lindex $signature 0]] eq "NULL" && ![taken $term $pin]} {
        dict set ::claimed $term $pin
        return $term
    }
    error "eco: no pin of [$inst getName] carries the base net of $pin"
}

# repair merges some base cells into others. Where the patch reaches into
# such a cell, the base cells around it are built again from the base netlist
# and take over the outputs of the merged cell. A cell built again stands for
# its base cell, so that a net which the patch later drives anew still finds
# its loads; the copy is then swept as idle.
proc base_net {name} {
    if {[dict exists $::resolved $name]} { return [dict get $::resolved $name] }
    lassign [base_signature $name] root parity
    set net [signature_net $root $parity]
    if {$net eq "NULL"} {
        copy_cell [lindex [dict get $::base_drivers $name] 0]
        set net [dict get $::resolved $name]
    }
    dict set ::resolved $name $net
    return $net
}

proc patch_net {name} {
    if {[dict exists $::resolved $name]} { return [dict get $::resolved $name] }
    if {![dict exists $::net_kinds $name] || [lindex [dict get $::net_kinds $name] 0] ne "new"} { return [base_net $name] }
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    dict set ::resolved $name [odb::dbNet_create $block $name]
    return [dict get $::resolved $name]
}

proc connect_pin {term name} {
    if {[dict exists $::tie_nets $name]} {
        lappend ::tie_loads [list $term [dict get $::tie_nets $name]]
        return
    }
    set net [patch_net $name]
    $term connect $net
    touch $net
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
        set layout [odb::dbNet_create $block eco_copy_net$net]
        dict set ::resolved $net $layout
        dict set ::copy_of [$copy getName]/$pin $gate/$pin
        $term connect $layout
        touch $layout
        lappend created $net
    }
    dict for {pin net} $pins {
        set term [$copy findITerm $pin]
        if {![$term isOutputSignal]} { connect_pin $term $net }
    }
    foreach net $created { move_loads $net }
}

# the kept loads of a base net built again move to it; a load that repair
# merged is built again too
proc move_loads {name} {
    if {![dict exists $::base_loads $name]} return
    set signature [base_signature $name]
    foreach load [dict get $::base_loads $name] {
        lassign $load gate pin
        if {$gate in $::removals || [dict exists $::moved_pins $gate $pin]} continue
        set cells [layout_cells $gate]
        if {![llength $cells]} {
            copy_cell $gate
            continue
        }
        foreach inst $cells {
            set term [signature_pin $inst $pin $signature]
            touch [$term getNet]
            $term disconnect
            $term connect [dict get $::resolved $name]
        }
    }
}

# a metal-only change keeps the fill, since it is part of the base layers
global_route -start_incremental
if {!$eco_metal_only} { remove_fillers }

set added {}
set copies {}
set claimed {}
set tie_loads {}
set resolved {}

set base_keys {}
dict for {gate item} $gates {
    lassign $item master pins
    if {[is_repeater $master]} continue
    set cell [[ord::get_db] findMaster $master]
    set inputs {}
    set outputs {}
    dict for {pin net} $pins {
        if {[[$cell findMTerm $pin] getIoType] eq "INPUT"} { dict set inputs $pin [base_signature $net] } else { lappend outputs $pin }
    }
    if {[llength $outputs] == 1} { dict set base_keys [input_key $master $inputs] $gate/[lindex $outputs 0] }
}
set copy_of {}
set layout_copies {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $gates [$inst getName]] || ![is_logic $inst] || [is_repeater $master]} continue
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$term isInputSignal]} { dict set inputs [[$term getMTerm] getName] [raw_signature $net] } else { lappend outputs [[$term getMTerm] getName] }
    }
    set key [input_key $master $inputs]
    if {[llength $outputs] != 1 || ![dict exists $base_keys $key]} continue
    set base [dict get $base_keys $key]
    dict set copy_of [$inst getName]/[lindex $outputs 0] $base
    dict lappend layout_copies [string range $base 0 [expr {[string last / $base] - 1}]] $inst
}
puts "eco: [dict size $copy_of] cells of the layout copy base cells"

# a kept cell of the patch in the layout: the cell itself and its copies
proc layout_cells {gate} {
    set cells {}
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst ne "NULL"} { lappend cells $inst }
    if {[dict exists $::layout_copies $gate]} { lappend cells {*}[dict get $::layout_copies $gate] }
    return $cells
}

# A cell that repair merged from several base cells and that reads a net the
# patch changes would go on with the old logic. Each one hands its loads back
# to the base nets that they read in the base netlist, built again where
# needed, and is swept with the idle cells.
set old_roots {}
foreach item $rewires {
    set old [lindex $item 2]
    if {$old ne ""} { dict set old_roots [lindex [base_signature $old] 0] 1 }
}
foreach name [dict keys $redriven] { dict set old_roots [lindex [base_signature $name] 0] 1 }
foreach name $removals {
    if {![dict exists $gates $name]} continue
    dict for {pin net} [lindex [dict get $gates $name] 1] { dict set old_roots $name/$pin 1 }
}

proc repeater_loads {net} {
    set loads {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_repeater [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend front $output }
            } else {
                lappend loads $term
            }
        }
    }
    return $loads
}

set unmerged {}
proc unmerge {inst} {
    if {[dict exists $::unmerged [$inst getName]]} return
    dict set ::unmerged [$inst getName] 1
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach term [repeater_loads [$output getNet]] {
            set load [$term getInst]
            set name [$load getName]
            set pin [[$term getMTerm] getName]
            if {![dict exists $::gates $name]} {
                if {[is_logic $load]} { unmerge $load }
                continue
            }
            if {$name in $::removals || [dict exists $::moved_pins $name $pin]} continue
            set net [base_net [dict get [lindex [dict get $::gates $name] 1] $pin]]
            touch [$term getNet]
            $term disconnect
            $term connect $net
            touch $net
        }
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $gates [$inst getName]] || ![is_logic $inst] || [is_repeater $master]} continue
    set merged 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [dict exists $copy_of [$inst getName]/[[$term getMTerm] getName]]} { set merged -1 }
    }
    if {$merged < 0} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $old_roots [lindex [raw_signature [$term getNet]] 0]]} { set merged 1 }
    }
    if {$merged} { unmerge $inst }
}
puts "eco: [dict size $unmerged] merged cells of repair handed back to the base netlist"

# a base net that new cells drive is a new net, and every kept load of the
# base net moves to it
set moves {}
foreach name [dict keys $redriven] {
    set signature [base_signature $name]
    if {![dict exists $tie_nets $name]} { dict set resolved $name [odb::dbNet_create $block eco_$name] }
    if {![dict exists $base_loads $name]} continue
    foreach load [dict get $base_loads $name] {
        lassign $load gate pin
        if {$gate in $removals || [dict exists $moved_pins $gate $pin]} continue
        set cells [layout_cells $gate]
        if {![llength $cells]} {
            copy_cell $gate
            continue
        }
        foreach inst $cells { lappend moves [list [signature_pin $inst $pin $signature] $name] }
    }
}

# pins of kept cells that the patch moves
foreach item $rewires {
    lassign $item name pin old new
    set cells [layout_cells $name]
    if {![llength $cells]} {
        copy_cell $name
        continue
    }
    foreach inst $cells {
        set term [$inst findITerm $pin]
        if {$old ne ""} { set term [signature_pin $inst $pin [base_signature $old]] }
        lappend moves [list $term $new]
    }
}

# nets that new cells read
foreach item $connections {
    lassign $item name pin net
    if {![dict exists $tie_nets $net]} { patch_net $net }
}

# base cells that the new logic replaces
foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: $name was already merged into other cells by repair"
        continue
    }
    foreach term [$inst getITerms] { touch [$term getNet] }
    if {$eco_metal_only} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { $term disconnect }
        }
    } else {
        odb::dbInst_destroy $inst
    }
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
    connect_pin [$inst findITerm $pin] $net
}

foreach item $moves {
    lassign $item term name
    touch [$term getNet]
    $term disconnect
    connect_pin $term $name
}
