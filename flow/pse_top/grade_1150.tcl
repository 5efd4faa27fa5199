# speed grade 1.15 GHz

# release 1.0's pins as they stand in its routed top, so that the grade drops
# into the same place on the chip
set pin_table flow/pse_top/pins_1_0.txt
