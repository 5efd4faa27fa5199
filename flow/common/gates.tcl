# register clock gates of the gated revision, found by their instance name
proc clock_gates {pattern} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] || [$term isClocked]} { lappend sinks $term }
    }
    return $sinks
}

# each gate goes to the centre of the registers that it drives and is held
# there, so that its branch is short and the tree builder finds it among its
# sinks; the legalizer puts it on the nearest free site first
proc place_clock_gates {pattern cell} {
    set gates [clock_gates $pattern]
    if {![llength $gates]} { error "no clock gate matches $pattern" }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set sinks_total 0
    foreach gate $gates {
        $gate swapMaster $master
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} { error "clock gate [$gate getName] drives no register" }
        set x 0
        set y 0
        foreach term $sinks {
            set box [[$term getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        $gate setLocation [expr {$x / [llength $sinks] - $width / 2}] [expr {$y / [llength $sinks] - $height / 2}]
        $gate setPlacementStatus PLACED
        incr sinks_total [llength $sinks]
    }
    detailed_placement
    foreach gate $gates { $gate setPlacementStatus LOCKED }
    puts "gates: [llength $gates] clock gates ($cell) held at the centres of their $sinks_total registers"
}
