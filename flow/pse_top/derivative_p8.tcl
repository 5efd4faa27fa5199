# derivative at 8 paths

# the AXI4-Lite and scan pins keep release 1.0's order along the north and
# south edges, as its routed top placed them
set mouth_order_table flow/pse_top/pins_1_0.txt
