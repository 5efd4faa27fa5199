# spare cells
# Spares stand in islands of abutting cells on legal sites, locked (FIXED in
# the DEF), with every
# input on the island's tie-low cell. Gates and ties are dont_touch, so that
# repair leaves them; flops are not, since a dont_touch flop stops the tree
# builder, and they take the clock and the scan enable, so that the chains
# and the clock tree take them like any other flop.

proc spare_blockers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {int($::macro_halo * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# free spans of each row: {y x_min x_max site orient {used intervals} height}
proc spare_rows {} {
    set rows {}
    set blockers [spare_blockers]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set used {}
        foreach blocker $blockers {
            lassign $blocker x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
            lappend used [list $x0 $x1]
        }
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] $used \
            [expr {[$box yMax] - [$box yMin]}]]
    }
    set ::spare_row_list $rows
}

proc spare_gaps {row} {
    lassign $row y xmin xmax site orient used
    set gaps {}
    set x $xmin
    foreach interval [lsort -integer -index 0 $used] {
        lassign $interval x0 x1
        if {$x0 > $x} { lappend gaps [list $x $x0] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $xmax} { lappend gaps [list $x $xmax] }
    return $gaps
}

# the legal span of a width nearest to a point, over the rows within reach
proc spare_span {x y width {reach 40}} {
    set order {}
    set index 0
    foreach row $::spare_row_list {
        lappend order [list [expr {abs([lindex $row 0] - $y)}] $index]
        incr index
    }
    set best ""
    foreach item [lrange [lsort -integer -index 0 $order] 0 [expr {$reach - 1}]] {
        lassign $item dy index
        set row [lindex $::spare_row_list $index]
        lassign $row row_y xmin xmax site
        foreach gap [spare_gaps $row] {
            lassign $gap g0 g1
            set start [expr {$xmin + int(ceil(double($g0 - $xmin) / $site)) * $site}]
            set last [expr {$g1 - $width}]
            if {$last < $start} continue
            set want [expr {$xmin + int(round(double($x - $width / 2 - $xmin) / $site)) * $site}]
            set at [expr {min(max($want, $start), $xmin + ($last - $xmin) / $site * $site)}]
            set cost [expr {abs($at + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $at] }
        }
    }
    if {$best eq ""} { error "spares: no free span of [expr {$width / 1000.0}] um near ($x, $y)" }
    return [lrange $best 1 2]
}

# one island of MASTERS near a point; returns its cells
proc place_spare_island {name masters x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_master [$db findMaster [lindex $::tie_low_cell 0]]
    set cells {}
    set width [$tie_master getWidth]
    foreach master $masters {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "spares: no cell $master" }
        incr width [$cell getWidth]
    }
    lassign [spare_span $x $y $width] index at
    set row [lindex $::spare_row_list $index]
    lassign $row row_y xmin xmax site orient used
    lappend used [list [expr {$at - $site}] [expr {$at + $width + $site}]]
    lset ::spare_row_list $index 5 $used

    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm [lindex $::tie_low_cell 1]] connect $tie_net
    set clock [port_net $block $::spare_clock]
    set enable [port_net $block $::scan_enable]
    set position $at
    set index 0
    foreach inst [list $tie {*}[lmap master $masters {
        odb::dbInst_create $block [$db findMaster $master] ${name}_[incr index]
    }]] {
        $inst setOrient $orient
        $inst setLocation $position $row_y
        $inst setPlacementStatus LOCKED
        incr position [[$inst getMaster] getWidth]
        if {$inst eq $tie} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            switch [[$term getMTerm] getName] {
                CLK { $term connect $clock }
                SE { $term connect $enable }
                SI {}
                default { $term connect $tie_net }
            }
        }
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        lappend cells $inst
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    return [list $tie {*}$cells]
}

# a list of cells, cut into islands of at most SIZE cells, spread over POINTS
proc place_spare_group {group masters points size} {
    set islands {}
    for {set start 0} {$start < [llength $masters]} {incr start $size} {
        lappend islands [lrange $masters $start [expr {$start + $size - 1}]]
    }
    set cells {}
    set index 0
    foreach island $islands {
        lassign [lindex $points [expr {$index % [llength $points]}]] x y
        lappend cells {*}[place_spare_island spare_${group}_$index $island $x $y]
        incr index
    }
    puts "spares: $group, [llength $cells] cells in [llength $islands] islands"
    return $cells
}

# {type count ...} as a list of masters, types taken in turn so that each
# island holds a mix
proc spare_masters {counts} {
    set masters {}
    set left $counts
    while {[llength $left]} {
        set next {}
        foreach {type count} $left {
            lappend masters $type
            if {$count > 1} { lappend next $type [expr {$count - 1}] }
        }
        set left $next
    }
    return $masters
}

# points of a grid over a box, PITCH apart, in dbu
proc spare_grid {box pitch} {
    lassign $box x0 y0 x1 y1
    set points {}
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} { lappend points [list $x $y] }
    }
    return $points
}

# points of a grid that lie on rows, off macros
proc spare_open_points {points} {
    set open {}
    foreach point $points {
        lassign $point x y
        foreach row $::spare_row_list {
            lassign $row row_y xmin xmax site orient used height
            if {$y < $row_y || $y >= $row_y + $height || $x < $xmin || $x >= $xmax} continue
            set free 1
            foreach interval $used {
                if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} { set free 0 }
            }
            if {$free} { lappend open $point }
            break
        }
    }
    return $open
}

# COUNT points spread evenly over the open points of a grid on the core,
# with the pitch that the free row area gives, smaller where macros leave
# too few of them
proc spare_core_points {count} {
    set core [[ord::get_db_block] getCoreArea]
    set free 0.0
    foreach row $::spare_row_list {
        foreach gap [spare_gaps $row] { set free [expr {$free + double([lindex $gap 1] - [lindex $gap 0]) * [lindex $row 6]}] }
    }
    set pitch [expr {int(sqrt($free / $count))}]
    while {1} {
        set grid [spare_open_points [spare_grid [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $pitch]]
        if {[llength $grid] >= $count} break
        set pitch [expr {int($pitch * 0.9)}]
    }
    set step [expr {double([llength $grid]) / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} { lappend points [lindex $grid [expr {int($index * $step)}]] }
    return $points
}

# centre of the cells whose names match a pattern
proc spare_centre {pattern} {
    set xs 0
    set ys 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} { error "spares: no cell matches $pattern" }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

# area of the spares, in um2
proc spare_area {cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc spare_area_of {masters} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach name $masters {
        set master [$db findMaster $name]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc report_spares {cells file} {
    set counts {}
    foreach inst $cells { dict incr counts [[$inst getMaster] getName] }
    set out [open $file w]
    dict for {master count} [lsort -stride 2 -index 0 $counts] { puts $out "spare $master $count" }
    puts $out "spare_cells [llength $cells]"
    puts $out [format "spare_area_um2 %.2f" [spare_area $cells]]
    close $out
    puts [read_file $file]
}
