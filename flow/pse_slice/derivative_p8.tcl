# derivative at 8 paths

# the die, the rectangle that the top and the chip see, is 1.5 times as wide
# as high
set die_aspect_ratio 1.5

# eight path columns and the rate macro in one row, the tree behind the two
# columns beside the rate macro
set macro_count 9
set tree_columns {3 4}

# The core is 22 um less deep than release 1.0's, so fences and tree are
# lower, to keep a band in front of the pin edge for the issue logic and the
# port buffers. A cost unit's fence keeps release 1.0's area, since its pin
# channel is wider, and the tree has two live leaves instead of four.
set fence_height 16.0
set tree_height 12.0

# the congestion input is half as wide, so each group's share of the edge
# follows its pin count, in release 1.0's order from west to east
set pin_groups {
    requests  0.00 0.14 {req_valid req_data* req_credit}
    acks      0.14 0.28 {ack_valid ack_data* ack_credit}
    config    0.28 0.68 {cfg_valid cfg_ready cfg_write cfg_addr* cfg_mask* cfg_wdata* cfg_rvalid cfg_rdata*}
    control   0.68 0.72 {clk rst_n scan_en scan_in* scan_out*}
    congest   0.72 0.86 {cong_level*}
    decisions 0.86 1.00 {dec_valid dec_data* dec_credit}
}

# the netlist holds both ECO changes, so no stage keeps a reserve for them
set tie_break_reserve 0
