source constraints/pse_top_flow.sdc

# the router's extraction reads the long wires from the input ports up to
# 17 ps faster than sign-off's, so the layout gives those inputs 20 ps less
set_input_delay {*}$core -max 450 $lane_inputs
set_input_delay {*}$core -max 400 $decision_inputs
set_input_delay {*}$core -max [expr {0.5 * $core_period + 20}] $control_inputs
