source flow/pse_slice/setup.tcl

open_stage power
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# every port gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# column fences
# the registers of each cost unit and the read registers of its column stand
# in front of its place in the macro row, over the place and the channel on
# its pin side; their logic follows them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $cost_register_pattern $name -> column]} {
        dict lappend members $column $inst
    } elseif {[regexp $read_register_pattern $name -> bit]} {
        dict lappend members [expr {$bit / 64}] $inst
    }
}
set tops {}
set heights {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    if {![dict exists $tops $x] || [dict get $tops $x] < [$box yMax]} { dict set tops $x [$box yMax] }
    dict incr heights $x
}
set groups {}
dict for {column insts} $members {
    set macro [$block findInst [format $column_macro_name $column]]
    set box [$macro getBBox]
    set channel [expr {int([dict get $heights [$box xMin]] * $least_channel * $dbu)}]
    set left [$box xMin]
    set right [$box xMax]
    if {[$macro getOrient] eq "MY"} { incr right $channel } else { incr left -$channel }
    set bottom [expr {[dict get $tops [$box xMin]] + int($macro_halo * $dbu)}]
    if {![dict exists $groups $left]} {
        set region [odb::dbRegion_create $block "column_$column"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left $bottom $right [expr {$bottom + int($fence_height * $dbu)}]
        dict set groups $left [odb::dbGroup_create $region "column_$column"]
    }
    foreach inst $insts { [dict get $groups $left] addInst $inst }
}
puts "place: [dict size $members] cost units in [dict size $groups] fences"

# tree
# the registers of the tree stand in the middle of the row, behind the cost
# units of the middle columns and away from the crowded pin edge, so that the
# cells round them stay below 70% density for the tie-break change
set west [[$block findInst [format $column_macro_name [lindex $tree_columns 0]]] getBBox]
set east [[$block findInst [format $column_macro_name [lindex $tree_columns 1]]] getBBox]
set left [expr {[$west xMin] - int($least_channel * $dbu)}]
set right [expr {[$east xMax] + int($least_channel * $dbu)}]
set bottom [expr {[dict get $tops [$west xMin]] + int(($macro_halo + $fence_height) * $dbu)}]
set top [expr {$bottom + int($tree_height * $dbu)}]
set region [odb::dbRegion_create $block tree]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region tree]
set count 0
foreach inst [$block getInsts] {
    if {[regexp $tree_pattern [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
puts "place: $count tree registers fenced"

# first placement, which orders the scan chains
global_placement -timing_driven -density $place_density
if {[info exists spare_pool]} { place_slice_spares }
if {[info exists clock_gate_pattern]} { place_clock_gates $clock_gate_pattern $clock_gate_cell }
stitch_scan_chains $scan_chains $scan_band

# the scan enable and other wide nets get buffer trees
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $place_density
detailed_placement

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
stage_reserve 1
repair_setup $setup_margin
stage_reserve 0
detailed_placement
check_placement

save_stage place
report_stage place
report_stage_ends place
report_tree_density place
