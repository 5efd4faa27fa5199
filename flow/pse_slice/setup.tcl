set design pse_slice
set build build/pse_slice
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set macros {fakeregfile_128x64}
set flow_sdc constraints/pse_slice_flow.sdc
set corners {slow fast}

source flow/common/platform.tcl
source flow/common/flow.tcl
source flow/common/scan.tcl

# floorplan
# the core is 1.5 times as wide as high, and standard cells, taps and macros
# fill 58% of it. The cell area is the synthesized one with scan flops, times
# the growth from taps, buffers and repair up to the final layout (measured).
# The core is never narrower than the macro row with its channels.
set utilization 0.58
set utilization_tolerance 2.0
set aspect_ratio 1.5
set placed_area_growth 1.14
set core_margin_x 0.54
set core_margin_y 2.16

# column macros
# 17 macros stand in one row on the back (south) edge, in back-to-back pairs
# whose pin edges face channels shared with the next pair. The rate macro is
# the ninth, alone in the middle, and the channels at the ends and beside it
# serve one pin edge and are half as wide. The least channel is that of two
# pin edges.
set column_macro fakeregfile_128x64
set macro_count 17
set rate_position 8
set rate_macro_pattern *u_rate.*
set least_channel 4.4
set macro_halo 1.0
# The router reaches the M4 pins at a macro edge only from M3 and M5 tracks
# that lie within about 20 nm outside it. Both track grids repeat every 144 nm,
# and these phases of the pin edge put an M5 track 16 nm and an M3 track 7 nm
# (R0) or 13 nm (MY) outside it.
set pin_edge_period 0.144
set pin_edge_phase {R0 0.124 MY 0.140}

# pins
# every port is on the north edge, on M5; inputs of a group spread over its
# share of the edge, from west to east
set pin_layer M5
set pin_groups {
    requests  0.00 0.16 {req_valid req_data* req_credit}
    acks      0.16 0.32 {ack_valid ack_data* ack_credit}
    config    0.32 0.56 {cfg_valid cfg_ready cfg_write cfg_addr* cfg_mask* cfg_wdata* cfg_rvalid cfg_rdata*}
    control   0.56 0.60 {clk rst_n scan_en scan_in* scan_out*}
    congest   0.60 0.80 {cong_level*}
    decisions 0.80 1.00 {dec_valid dec_data* dec_credit}
}

# supply
# M1 rails and M2 over them, M5 and M6 straps, and M7 straps that are the
# block's supply pins. Signals stay on M2 to M6, with M1 for pin access.
# The thin rails decide the static drop, so the M5 and M6 pairs repeat every
# five rows; at twice that pitch the rows along the macro row dropped 0.6%
# against the 0.5% share of the slice.
set rail_strap_pitch 1.35
set strap_pitch 1.35
set pin_strap_pitch 5.4
set macro_grid_halo 0.0
set signal_layers M2-M6
set clock_layers M4-M6
set supply_top_layer M7
set tap_distance 25

# placement
# below 70% local density, which leaves room for repair and late changes
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set column_macro_name {u_table.g_column\[%d\].u_regfile.u_macro}
set cost_register_pattern {^g_cost\\\[(\d+)\\\]\.}
set read_register_pattern {^u_table\.column_data\\\[(\d+)\\\]}
set column_fence_height 30.0
set max_fanout 32
set setup_margin 10

# clock tree
# LVT buffers on M5 wires; the skew bound keeps the tree from spending skew on
# timing, and the sink slew holds the clock pins under 60 ps at every corner
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 25
set clock_sink_slew 60
set macro_clock_pins {rclk wclk}
set macro_clock_levels 1
set hold_margin 12

# routing
set routing_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M6

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_band 10.0
