# times in ps, loads in fF

# core clock
# a speed grade sets its own period in PSE_PERIOD_PS, and the port budgets
# follow it
set core_period 952
if {[info exists ::env(PSE_PERIOD_PS)]} { set core_period $::env(PSE_PERIOD_PS) }
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the column macros have a typical view only, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# spine side of every port
# a repeater of the spine drives each input, and each output sees about 40 um of
# spine wire and one buffer input.
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# port budgets
# every port is registered beside its pin on both sides of the slice edge. The
# top keeps 60% of the period for its register, about 150 um of buffered spine
# wire and its clock skew to the slice (some 250 ps), and the slice keeps the
# remaining 40% (381 ps at 952 ps) for the short leg between the pin and its
# own register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set port_budget [expr {round(0.6 * $core_period)}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
