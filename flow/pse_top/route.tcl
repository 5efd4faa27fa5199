source flow/pse_top/setup.tcl

set ::clock_tree_built 1
open_top_stage groute
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer

# hold on extracted wires
# nets whose pins the repair changes or moves lose their wires, where the
# repair has not dropped them itself, and are routed again from new global
# routes
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
read_spef $build/route.spef

set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] {*}[[$term getInst] getLocation] }]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
set changed 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
}
puts "route: $changed nets routed again after the hold repair"
global_route -end_incremental
detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer
check_antennas

# extracted wires for the figures
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
read_spef $build/route.spef

save_stage route
report_stage route
