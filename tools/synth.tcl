source flow/common/platform.tcl

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries at the slow corner, macros last so that the cells set the units
set libraries [cell_libs slow $::env(SYNTH_FLAVORS)]
foreach macro $::env(MACROS) { lappend libraries [macro_lib $macro slow] }
read_liberty -dont_use $synth_dont_use_cells {*}$libraries
read_lef $tech_lef
foreach flavor $::env(SYNTH_FLAVORS) { read_lef [flavor_lef $flavor] }
foreach macro $::env(MACROS) { read_lef [macro_lef $macro] }
flow_source $rc_file

set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port
set_port_buffer -none

# design
set rtl_options {}
foreach parameter $::env(PARAMETERS) { lappend rtl_options -parameter $parameter }
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend rtl_options -define $define }
}
foreach box $::env(BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}$::env(RTL_FILES)

# registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/synth_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_cell_usage -flat > $reports/synth_cells_flat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat $out/synth.v
