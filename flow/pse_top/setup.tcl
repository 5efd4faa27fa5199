set design pse_top
set build build/pse_top
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set macros {fakeregfile_64x64}
set flow_sdc constraints/pse_top_layout.sdc
set corners {slow fast}

source flow/common/platform.tcl
source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl

# slice views
# the abstract and the timing views that the slice flow writes, one file per
# corner
set slice_master pse_slice
set slice_views build/pse_slice/views
if {[info exists ::env(SLICE_VIEWS)]} { set slice_views $::env(SLICE_VIEWS) }
set slice_gds build/pse_slice/final.gds
if {[info exists ::env(SLICE_GDS)]} { set slice_gds $::env(SLICE_GDS) }
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# floorplan
# slices 2x2 around the spine, with plain channels between them and a strip
# along the die edge for the pins
set channel_limit 8.0
set spine_height 45.0
set edge_strip_x 5.4
set edge_strip_y 10.8
set slice_step_x 0.432
set slice_step_y 0.54
set row_halo 1.08

# queue macros
# all eight in the spine with their pin edges to the west; each has a channel
# of cells in front of its pins
set queue_macro fakeregfile_64x64
set queue_offset 24.0
set queue_channel 10.8
set macro_halo 1.08
set tap_distance 25

# pins
# lanes and clock west, decisions east, AXI4-Lite north and scan south
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set channel_mouth 12.0

# supply
# the spine's own grid reaches M7; the M8 and M9 mesh spans the die and is fed
# from the bumps
set supply_top_layer M9
set slice_grid_halo 0.8

# placement
# signals on M2 to M7, with M1 for pin access; the spine is lightly filled, so
# the density follows the timing rather than the area
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set max_fanout 32
set setup_margin 10

# clock tree
# clk enters at the west pin and spans the spine; axi_clk hangs below the
# divider's gate and is balanced with it. The queue macros leave the tree
# while it is built and join it on copies of their nearest leaf buffers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 25
set clock_sink_slew 60
set macro_clock_pins {rclk wclk}
set macro_clock_levels 1
# extracted wires read hold about 10 ps below the global-route estimate, so
# the repairs before routing keep 15 ps in hand, and the one after it 5 ps
set hold_margin 15
set routed_hold_margin 5

# routing
set routing_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M7

# scan
# the top's own flops fill chains 32 to 35; chain 8s+k passes through chain k
# of slice s
set slice_chains 8
set own_chains {32 33 34 35}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_band 10.0

proc read_slice_views {} {
    if {[llength $::corners] == 1} {
        read_liberty $::slice_views/${::slice_master}_$::corners.lib
        return
    }
    foreach corner $::corners {
        read_liberty -corner $corner $::slice_views/${::slice_master}_$corner.lib
    }
}

# the slices' timing views go in ahead of the database, so that their
# instances link to them; behind the tree, clocks are propagated
proc open_top_stage {stage} {
    read_kit $::corners
    read_lef $::slice_views/$::slice_master.lef
    read_slice_views
    read_db $::build/$stage.odb
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# a speed grade's own settings
if {[info exists ::env(PSE_GRADE)]} { source flow/pse_top/grade_$::env(PSE_GRADE).tcl }

# a derivative's own settings
if {[info exists ::env(PSE_DERIVATIVE)]} { source flow/pse_top/derivative_$::env(PSE_DERIVATIVE).tcl }

# spare cells of the spare base
if {[info exists ::env(PSE_SPARE)]} { source flow/pse_top/spare.tcl }

# register clock gates of the gated revision
if {[info exists ::env(PSE_GATED)]} {
    source flow/common/gates.tcl
    source flow/pse_top/gated.tcl
}
