# clock-gated revision

# release 1.0's pins as they stand in its routed top, so that the revision
# drops into the same place on the chip
set pin_table flow/pse_top/pins_1_0.txt

# register clock gates, which the placement holds at their registers' centres
set clock_gate_pattern *u_gate_*
