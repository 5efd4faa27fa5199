source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
read_lef [macro_lef fakeregfile_64x64]
read_lef $::env(SLICE_VIEWS)/pse_slice.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} { puts "ok   $message" }

# slices: 2x2, south upright, north mirrored
set channel_limit 8.0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} orient {R0 MX R0 MX} {
    set slice($name) [$block findInst $name]
    if {$slice($name) eq "NULL"} {
        fail "$name is missing"
        continue
    }
    if {[[$slice($name) getMaster] getName] ne "pse_slice"} { fail "$name is no pse_slice" }
    if {[$slice($name) getOrient] ne $orient} {
        fail "$name stands in [$slice($name) getOrient], not $orient"
    } else {
        pass "$name stands in $orient"
    }
    if {![$slice($name) isFixed]} { fail "$name is not fixed" }
}
if {$failures} { exit 1 }

proc edge {name side} { microns [[[set ::slice($name)] getBBox] $side] }
if {[edge u_slice1 yMin] <= [edge u_slice0 yMax] || [edge u_slice3 yMin] <= [edge u_slice2 yMax]} {
    fail "slices 1 and 3 are not north of slices 0 and 2"
}
if {[edge u_slice0 yMin] != [edge u_slice2 yMin] || [edge u_slice1 yMin] != [edge u_slice3 yMin]} {
    fail "the slices of one side are not level"
}
foreach {west east} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set channel [expr {[edge $east xMin] - [edge $west xMax]}]
    if {$channel <= 0 || $channel > $channel_limit} {
        fail [format "channel between %s and %s is %.3f um, limit %.1f" $west $east $channel $channel_limit]
    } else {
        pass [format "channel between %s and %s is %.3f um" $west $east $channel]
    }
}
set spine_bottom [edge u_slice0 yMax]
set spine_top [edge u_slice1 yMin]
pass [format "spine %.3f um high" [expr {$spine_top - $spine_bottom}]]

# plain channels and edge strips
# no standard cell outside the spine
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top} {
        if {!$outside} { fail "[$inst getName] ([$master getName]) lies outside the spine" }
        incr outside
    }
}
if {$outside} { fail "$outside cells outside the spine" } else { pass "every standard cell lies in the spine" }

# queue macros in the spine, pin edge to the west
set queues 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    incr queues
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] stands in [$inst getOrient], not R0" }
    if {[microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top} {
        fail "[$inst getName] lies outside the spine"
    }
    if {![$inst isFixed]} { fail "[$inst getName] is not fixed" }
}
if {$queues != 8} { fail "$queues queue macros, not 8" } else { pass "8 queue macros" }

# pin sides
set die [$block getDieArea]
proc side_of {bterm} {
    set die $::die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { return west }
            if {[$box xMax] == [$die xMax]} { return east }
            if {[$box yMin] == [$die yMin]} { return south }
            if {[$box yMax] == [$die yMax]} { return north }
        }
    }
    return none
}
set sides {
    req*        west
    ack*        west
    clk         west
    axi_phase   west
    rst_n       west
    dec*        east
    s_axi_*     north
    scan_*      south
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    incr counted
    set side [side_of $bterm]
    if {$wanted eq ""} {
        fail "port $name has no planned side"
        incr misplaced
    } elseif {$side ne $wanted} {
        if {$misplaced < 10} { fail "port $name lies $side, not $wanted" }
        incr misplaced
    }
}
if {$misplaced} { fail "$misplaced of $counted ports on the wrong side" } else { pass "$counted ports on their planned sides" }

if {$failures} {
    puts "top floorplan: $failures failures"
    exit 1
}
puts "top floorplan: pass"
