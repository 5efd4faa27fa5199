# clock-gated revision

# release 1.0's core, so that the revision keeps its outline, macro places and pins
set core_size {150.336 100.440}

# register clock gates, which the placement holds at their registers' centres;
# each drives the two or three leaf buffers of its branch, and the smallest
# gate left a 100 ps slew on a branch whose buffers the tree builder spread
# 17 um apart, so every gate takes the next size
set clock_gate_pattern *u_gate_*
set clock_gate_cell ICGx2_ASAP7_75t_L

# scan chains take each gate's flops one after another
set scan_by_branch 1

# with a quarter of the flops behind gates, the free leaf nearest a column
# macro can be a BUFx4 that drives a few read registers, and its copy left
# 131 ps of slew on the macro's read clock; every copy takes a BUFx8
set macro_clock_cell BUFx8_ASAP7_75t_L

# The netlist holds both ECO changes, so stage T keeps no reserve for them.
# Stage W keeps release 1.0's 60 ps: a trial layout without it left the
# ends of stage W 70.5 ps of slack on sign-off's parasitics, under the ECO
# revision's 76.3 ps, which the stage check holds each stage of the loop to.
set stage_reserves {T 0 W 60}

# On global routes the first estimate misses by up to 89 ps at the cost
# units' eligible flags, whose wires go round crowded gcells, and the repair
# then sized every cell of the slice together: 4,799 cells resized and 1,082
# buffers added took the utilization from 59.5% to 60.4%, and the faster
# paths asked for 293 more hold buffers. On global routes the repair changes
# the cells of failing paths alone.
set groute_failing_only 1
