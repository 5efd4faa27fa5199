# macro clock pins leave the clock net during tree building, so that the tree
# builder does not put them on an early tree of their own
proc detach_macro_clocks {master pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pin $pins {
            set term [$inst findITerm $pin]
            set net [$term getNet]
            if {$net eq "NULL"} continue
            lappend detached [list [$inst getName] $pin [$net getName]]
            $term disconnect
        }
    }
    return $detached
}

proc term_location {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each macro clock pin gets a copy of a buffer on the way to its nearest flops,
# driven from the same net: the leaf buffer, or one further up the tree, since
# a macro pin loads its copy more than a leaf's flops load the leaf; a level
# may name one cell for every copy instead (macro_clock_cell)
proc attach_macro_clocks {detached {levels_up 1}} {
    set block [ord::get_db_block]
    set leaves {}
    foreach term [[ord::get_db_block] getITerms] {
        if {[[$term getMTerm] getName] ne "CLK" || [[$term getInst] getMaster] eq "NULL"} continue
        if {[[[$term getInst] getMaster] findMTerm SI] eq "NULL"} continue
        set driver [leaf_driver [$term getNet]]
        if {$driver eq "" || [behind_gate $driver]} continue
        lappend leaves [list {*}[term_location $term] $driver]
    }
    if {![llength $leaves]} { error "no flop on a buffered clock leaf" }

    set count 0
    foreach item $detached {
        lassign $item name pin
        set term [[$block findInst $name] findITerm $pin]
        lassign [term_location $term] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf lx ly driver
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
        }
        set driver [lindex $best 1]
        for {set level 1} {$level < $levels_up} {incr level} {
            set upper [leaf_driver [[$driver findITerm [input_pin $driver]] getNet]]
            if {$upper eq ""} break
            set driver $upper
        }
        set master [$driver getMaster]
        if {[info exists ::macro_clock_cell]} { set master [[ord::get_db] findMaster $::macro_clock_cell] }
        set copy [odb::dbInst_create $block $master "clock_macro_buffer_$count"]
        [$copy findITerm [input_pin $driver]] connect [[$driver findITerm [input_pin $driver]] getNet]
        set net [odb::dbNet_create $block "clock_macro_$count"]
        $net setSigType CLOCK
        [$copy findITerm [output_pin $driver]] connect $net
        $term connect $net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr count
    }
    puts "clock: $count macro clock pins on copies of their nearest leaf buffers"
}

proc input_pin {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return [[$term getMTerm] getName] }
    }
}

proc output_pin {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [[$term getMTerm] getName] }
    }
}

# a buffer of a branch that a clock gate drives, further up the tree; a macro
# clock taken from it would stop whenever the gate closes
proc behind_gate {inst} {
    while {$inst ne ""} {
        set net [[$inst findITerm [input_pin $inst]] getNet]
        if {$net eq "NULL"} { return 0 }
        set upper ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set upper [$term getInst] }
        }
        if {$upper eq ""} { return 0 }
        if {[string match ICG* [[$upper getMaster] getName]]} { return 1 }
        set inst $upper
    }
    return 0
}

# the buffer or inverter of the tree that drives a leaf net; none behind a clock gate
proc leaf_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return "" }
        if {[llength [$term getInst]] && [llength [lsearch -all -inline [lmap t [[$term getInst] getITerms] { $t isInputSignal }] 1]] == 1} {
            return [$term getInst]
        }
    }
    return ""
}
