source flow/pse_slice/setup.tcl

open_stage floorplan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 under every row pair, M5 and M6 straps, and M7 straps,
# which are the slice's supply pins for the top
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pin_strap_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# stock vias between M6 and M7 stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid
# the macros' rails run on M4; M5 straps over each macro join them to the M6 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $column_macro -halo [lrepeat 4 $macro_grid_halo] \
    -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# untrimmed straps also reach the lowest rail above each macro
pdngen -skip_trim

save_stage power
report_stage power
