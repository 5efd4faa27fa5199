# speed grade 1.15 GHz

# release 1.0's core, so that the grade keeps its outline, macro places and pins
set core_size {150.336 100.440}

# the netlist holds both ECO changes, so no stage keeps a reserve for them
set tie_break_reserve 0
