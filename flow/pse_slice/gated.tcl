# clock-gated revision

# release 1.0's core, so that the revision keeps its outline, macro places and pins
set core_size {150.336 100.440}

# register clock gates, which the placement holds at their registers' centres
set clock_gate_pattern *u_gate_*
