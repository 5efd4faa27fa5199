source flow/pse_top/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
read_lef [macro_lef $queue_macro]
read_lef $slice_views/$slice_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} { puts "ok   $message" }

# signals on M1 to M7, supply mesh on M8 and M9
set signal_top 7
set mesh_layers {M8 M9}
proc level {name} { [$::tech findLayer $name] getRoutingLevel }

# settings of the flow
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $value -] low high
    if {[level $low] < 1 || [level $high] > $signal_top} {
        fail "$setting $value reaches beyond M1 to M$signal_top"
    } else {
        pass "$setting $value"
    }
}
if {$supply_top_layer ne [lindex $mesh_layers end]} {
    fail "supply pins on $supply_top_layer, not [lindex $mesh_layers end]"
}

# signal pins
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $signal_top} {
                if {!$high_pins} { fail "port [$bterm getName] has a pin on [$layer getName]" }
                incr high_pins
            }
        }
    }
}
if {$high_pins} { fail "$high_pins port pins above M$signal_top" } else { pass "port pins on M$signal_top or below" }

# signal wiring, once routed
set wired 0
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
            if {!$high_wires} { fail "net [$net getName] runs on [$layer getName]" }
            incr high_wires
            break
        }
    }
}
if {$high_wires} {
    fail "$high_wires of $wired routed nets above M$signal_top"
} elseif {$wired} {
    pass "$wired routed nets on M$signal_top or below"
} else {
    pass "no signal wiring yet"
}

# supply mesh
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr found [[$box getTechLayer] getName]
        }
    }
    foreach layer $mesh_layers {
        if {![dict exists $found $layer]} {
            fail "$name has no straps on $layer"
        } else {
            pass "$name has [dict get $found $layer] straps on $layer"
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_top_layer} {
                    fail "$name pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}

if {$failures} {
    puts "top layers: $failures failures"
    exit 1
}
puts "top layers: pass"
