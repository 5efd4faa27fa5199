source flow/pse_top/setup.tcl

open_top_stage power
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, which orders the scan chains
global_placement -timing_driven -density $place_density
if {[info exists spare_island]} { place_top_spares }
if {[info exists clock_gate_pattern]} { place_clock_gates $clock_gate_pattern $clock_gate_cell }
source flow/pse_top/scan.tcl

# port buffers, then buffer trees for the scan enable and other wide nets
# the input buffers are kept from the repairs, which would otherwise take
# some out again and leave a port on logic; the output buffers stay free to
# be sized for the wires through the channels
buffer_ports -inputs -outputs
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && ![$master isBlock] && [string match BUF* [$master getName]]} {
            [$term getInst] setDoNotTouch 1
        }
    }
}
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
