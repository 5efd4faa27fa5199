proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# plain flops become their scan twins, under the same names and nets, with SE on
# the scan enable; SI stays open until the chains are stitched
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $block $::scan_enable]
    array set twin $::scan_twins
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> plain flavor]} continue
        if {![info exists twin($plain)]} continue
        set scan_master [$db findMaster $twin($plain)_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} { error "no scan twin for $master" }

        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable
        incr swapped
    }

    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend left [$inst getName]
        }
    }
    if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock gate whose branch clocks a flop, or nothing on the free tree;
# before the tree is built a gate drives its flops directly
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            return [[$term getInst] getName]
        }
    }
    return ""
}

# chains follow a serpentine of horizontal bands, so that each chain is one
# compact stretch of the die, and are cut to lengths that differ by one at most
proc stitch_scan_chains {chains band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int($band * $dbu)}]

    # with register clock gates, the flops of each gate's branch follow one
    # another, so that a scan neighbour shares the branch and its skew
    set placed {}
    foreach flop [scan_flops] {
        lassign [flop_center $flop] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        set branch [expr {[info exists ::scan_by_branch] ? [clock_branch $flop] : ""}]
        lappend placed [list $row $key $flop $branch]
    }
    set order [lmap item [lsort -index 3 [lsort -integer -index 0 [lsort -integer -index 1 $placed]]] { lindex $item 2 }]
    set total [llength $order]
    if {$total < $chains} { error "only $total scan flops for $chains chains" }

    set lengths {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        set previous [port_net $block "$::scan_in_port\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]"]
                $output connect $previous
            }
        }
        drive_scan_out $block $chain $previous [lindex $members end]
        lappend lengths [llength $members]
    }
    puts "scan: $chains chains of [join $lengths {, }] flops"
    return $lengths
}

# the netlist ties each scan output low; a buffer from the last flop of its
# chain takes the place of the tie cell
proc drive_scan_out {block chain source last} {
    set name "$::scan_out_port\[$chain\]"
    set net [port_net $block $name]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set tie [$term getInst]
        $term disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set master [[ord::get_db] findMaster $::scan_out_buffer]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lassign [flop_center $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# lengths of the chains as stitched, traced from the scan inputs through the
# buffers and inverters that repair put on the way
proc trace_scan_chains {chains} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
        set length 0
        set seen {}
        while {1} {
            set next [next_scan_flop $net]
            if {$next eq "" || [dict exists $seen [$next getName]]} break
            dict set seen [$next getName] 1
            incr length
            set net [[$next findITerm QN] getNet]
        }
        lappend lengths $length
    }
    return $lengths
}

proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} { return $inst }
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend further [$out getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}
