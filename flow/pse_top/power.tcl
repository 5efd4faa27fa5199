source flow/pse_top/setup.tcl

open_top_stage pins

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid
# rails on M1 and M2, then M5 to M7 straps in the spine, which the slices
# and the queue macros cut. M8 spans the core and lands on the slices' M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# bump straps on M9
source flow/pse_top/bumps.tcl
foreach net {VDD VSS} first [list [lindex $bump_columns 0] [lindex $bump_columns 1]] {
    foreach shift $m9_offsets {
        set offset [expr {$first + $shift - $core_x}]
        add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset $offset \
            -nets $net -extend_to_boundary
    }
}

# vias
# the cut pitches keep the stacked vias of wide straps within the deck's
# cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# their supply pins are M7 straps, on which the M8 straps land. The spine's
# straps stop short of the slice edges, which leaves the pins of the slices
# free to be reached on M4 to M6.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo $slice_grid_halo
add_pdn_connect -grid slices -layers {M7 M8}

# queue macros
# supply pins on M4 across the macro; M5 straps over it join them to the
# spine's M6. The straps are wide and close because the macros' own thin
# rails and the first straps gave the worst drop of the top (2.4%).
define_pdn_grid -name queues -macro -cells $queue_macro -voltage_domains CORE -halo {1.0 0.5}
add_pdn_stripe -grid queues -layer M5 -width 0.312 -spacing 0.363 -pitch 1.35 -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# feed points for the drop analysis
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} { puts $sources "sources.$net = \[[join [feed_points $net] {, }]\]" }
close $sources

save_stage power
