# clock-gated revision

# release 1.0's pins as they stand in its routed top, so that the revision
# drops into the same place on the chip
set pin_table flow/pse_top/pins_1_0.txt

# register clock gates, which the placement holds at their registers' centres;
# each drives the two or three leaf buffers of its branch, and the smallest
# gate left a 100 ps slew on a branch whose buffers the tree builder spread
# 17 um apart, so every gate takes the next size
set clock_gate_pattern *u_gate_*
set clock_gate_cell ICGx2_ASAP7_75t_L
