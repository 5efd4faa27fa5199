# times in ps, loads in fF

# scan shift: the scan enable is held high
set_case_analysis 1 [get_ports scan_en]

# shift clock
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]

# the scan enable holds the divider's clock gate open, so axi_clk follows clk
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_div*]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the queue macros have a typical view only, so they get twice the cell
# derate; their setup and hold times both grow by it
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# board side of every port
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# port budgets
# the tester's share of the shift period on every port; the AXI ports stay on
# their own clock, which is clk itself in this mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set budget [expr {0.4 * $shift_period}]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set core_inputs [get_ports -filter "direction == input" {req* ack* dec* axi_phase rst_n scan_*}]
set core_outputs [get_ports -filter "direction == output" {req* ack* dec* scan_*}]

set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max $budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
