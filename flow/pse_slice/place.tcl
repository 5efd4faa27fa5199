source flow/pse_slice/setup.tcl

open_stage power
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# every port gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# column fences
# the registers of each cost unit and the read registers of its column stand
# in front of its macro, and their logic follows them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $cost_register_pattern $name -> column]} {
        dict lappend columns $column $inst
    } elseif {[regexp $read_register_pattern $name -> bit]} {
        dict lappend columns [expr {$bit / 64}] $inst
    }
}
dict for {column members} $columns {
    set macro [$block findInst [format $column_macro_name $column]]
    set box [$macro getBBox]
    set region [odb::dbRegion_create $block "column_$column"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [expr {[$box yMax] + int($macro_halo * $dbu)}] \
        [$box xMax] [expr {[$box yMax] + int(($macro_halo + $column_fence_height) * $dbu)}]
    set group [odb::dbGroup_create $region "column_$column"]
    foreach inst $members { $group addInst $inst }
}
puts "place: [dict size $columns] column fences"

# first placement, which orders the scan chains
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_band

# the scan enable and other wide nets get buffer trees
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $place_density
detailed_placement

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
repair_setup $setup_margin
detailed_placement
check_placement

save_stage place
report_stage place
