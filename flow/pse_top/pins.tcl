source flow/pse_top/setup.tcl

open_top_stage floorplan

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc port_names {patterns} { lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }] }
proc box {name} { [$::block findInst $name] getBBox }

# edges of the spine and the channels
set spine_bottom [microns [[box u_slice0] yMax]]
set spine_top [microns [[box u_slice1] yMin]]
set channel_west [microns [[box u_slice0] xMax]]
set channel_east [microns [[box u_slice2] xMin]]

# lanes and clock to the west, decisions to the east
# every lane enters the spine directly, beside its lane registers; requests
# lie above the clock and acknowledgments below
set west_groups [list \
    [port_names {ack1_*}] [port_names {ack0_*}] \
    [port_names {rst_n axi_phase clk}] \
    [port_names {req1_*}] [port_names {req0_*}]]
set east_groups [list [port_names {dec1_*}] [port_names {dec0_*}]]

proc share_edge {edge low high groups} {
    set total 0
    foreach group $groups { incr total [llength $group] }
    set start $low
    foreach group $groups {
        set end [expr {$start + ($high - $low) * [llength $group] / $total}]
        set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $start $end]
        set_io_pin_constraint -pin_names $group -group -order
        set start $end
    }
}
share_edge left $spine_bottom $spine_top $west_groups
share_edge right $spine_bottom $spine_top $east_groups

# axi4-lite to the north and scan to the south
# both run to the spine through the channel between the slices, so their pins
# gather at the channel's mouth; the die edge strip takes the few that do not
# fit across the channel itself
set mouth_region [format "%.3f-%.3f" [expr {$channel_west - $channel_mouth}] [expr {$channel_east + $channel_mouth}]]
if {[info exists mouth_order_table]} {
    # a derivative keeps the order of these pins from a table of release 1.0's
    set file [open $mouth_order_table]
    set along {}
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line port layer x0 y0 x1 y1
        dict set along $port [expr {($x0 + $x1) / 2}]
    }
    close $file
    foreach {patterns edge} {{s_axi_*} top {scan_*} bottom} {
        set ports [lsort -command [list apply {{along first second} {
            expr {[dict get $along $first] - [dict get $along $second]}
        }} $along] [port_names $patterns]]
        set_io_pin_constraint -pin_names $ports -region $edge:$mouth_region
        set_io_pin_constraint -pin_names $ports -group -order
    }
} else {
    set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region top:$mouth_region
    set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$mouth_region
}

if {[info exists pin_table]} {
    # every pin from the table, as it was placed there
    set tech [ord::get_db_tech]
    set file [open $pin_table]
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line port layer x0 y0 x1 y1
        set term [$block findBTerm $port]
        if {$term eq "NULL"} { error "pin table: no port $port" }
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus PLACED
    }
    close $file
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {![llength [$term getBPins]]} { error "pin table: port [$term getName] has no pin" }
    }
} else {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $edge_strip_x
}

save_stage pins
