# times in ps

# the changed cones alone, from the base nets and mark registers that they
# read to the pins that they drive; 180 ps is about the least that the spare
# types reach, and a tighter limit only adds cells
set_max_delay 180 -from [all_inputs] -to [all_outputs]
