# times in ps, loads in fF

# function mode: the scan enable is held low
set_case_analysis 0 [get_ports scan_en]

# core clock
# a speed grade sets its own period in PSE_PERIOD_PS; axi_clk and the budgets
# of the control ports follow it
set core_period 952
if {[info exists ::env(PSE_PERIOD_PS)]} { set core_period $::env(PSE_PERIOD_PS) }
create_clock -name clk -period $core_period [get_ports clk]

# divided clock
# axi_clk rises with every second rising edge of clk, at the even edges of
# the outside AXI clock. It is created on the output of the divider's clock
# gate and not on a register output, because the tree builder stops on a clock
# made at a divider's own register, and the gate is the last cell of the
# divider.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_div*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# request and acknowledgment lanes
set lane_inputs [get_ports {req?_valid req?_data[*] ack?_valid ack?_data[*]}]
set lane_outputs [get_ports {req?_ready ack?_ready}]
set_input_delay {*}$core -max 430 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 430 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# decision lanes
set decision_inputs [get_ports {dec?_ready}]
set decision_outputs [get_ports {dec?_valid dec?_data[*]}]
set_input_delay {*}$core -max 380 $decision_inputs
set_input_delay {*}$core -min 0 $decision_inputs
set_output_delay {*}$core -max 380 $decision_outputs
set_output_delay {*}$core -min 0 $decision_outputs

# axi4-lite, on the divided clock
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 950 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 950 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# divider phase, reset and scan, half of the core period
set control_inputs [get_ports {axi_phase rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $control_outputs
set_output_delay {*}$core -min 0 $control_outputs
