source flow/common/platform.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# every cell is barred but the spare types
set spare_types $::env(SPARE_TYPES)
read_liberty -dont_use {*} {*}[cell_libs slow $base_flavor]
unset_dont_use $spare_types
foreach type $spare_types {
    foreach pattern $dont_use_cells {
        if {[string match $pattern $type]} { error "spare type $type is barred by the platform ($pattern)" }
    }
}
read_lef $tech_lef
read_lef [flavor_lef $base_flavor]
flow_source $rc_file

set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port
set_port_buffer BUFx2_ASAP7_75t_L

read_rtl -top spare_cone $::env(CONE_FILE)
read_sdc $::env(SDC_FILE)

synthesize

report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 10 > $reports/paths.txt
write_netlist -flat -noattr $::env(NETLIST)
