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
# The clock tree and hold repair add two points after placement, and the
# placed layout is held to the target as well, so the core is sized for one
# point above it.
set utilization 0.58
set utilization_tolerance 2.0
set utilization_aim 0.59
set aspect_ratio 1.5
set placed_area_growth 1.20
set core_margin_x 0.54
set core_margin_y 2.16

# column macros
# 17 macros stand on the back (south) edge in back-to-back pairs of places,
# whose pin edges face channels shared with the next pair. The rate macro
# stands alone in the middle. A channel is as wide as the macro edges that
# face it need, at least 2.2 um for each; where the row does not fit the core,
# the outermost places become stacks of two.
set column_macro fakeregfile_128x64
set macro_count 17
set stack_height 2
set rate_macro_pattern *u_rate.*
set least_channel 2.2
set macro_halo 1.0
# The channels hold no rows, so rows reach the core's foot only in a strip at
# its east edge, closed to the placer with the channel beside it. A DEF gives
# the core as the outline of its rows, and the strip keeps that outline the
# core's.
set edge_rows 1.08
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
set fence_height 20.0
set tree_columns {6 9}
set tree_height 20.0
set max_fanout 32
set setup_margin 10

# pipeline stages by the registers that end them; W ends in the write
# register, the decision queue and the configuration response
set stage_ends {
    C {g_cost* u_update.t_*}
    T {u_tree.leaf_* u_update.w_*}
    W {u_update.p1_* u_update.u_decision.* u_update.cfg_r* u_status.*}
}

# The tie-break change adds a gate level to every tree node, so the setup
# repairs hold the ends of stages T and W 60 ps above the clock's uncertainty.
# The reserve is dropped again before any figure is taken.
set tie_break_reserve 60
set setup_uncertainty 30
# A revision may give each stage a reserve of its own in stage_reserves.
proc stage_reserve {on} {
    set pins {}
    foreach stage {T W} {
        set stage_pins {}
        foreach pattern [dict get $::stage_ends $stage] { lappend stage_pins {*}[get_pins -quiet $pattern/CLK] }
        if {$on && [info exists ::stage_reserves]} {
            set_clock_uncertainty -setup [expr {$::setup_uncertainty + [dict get $::stage_reserves $stage]}] $stage_pins
        }
        lappend pins {*}$stage_pins
    }
    if {$on} {
        if {![info exists ::stage_reserves]} {
            set_clock_uncertainty -setup [expr {$::setup_uncertainty + $::tie_break_reserve}] $pins
        }
    } else {
        unset_clock_uncertainty -setup $pins
    }
}

# worst and total setup slack of each stage, in ps
proc report_stage_ends {stage} {
    set out [open $::build/reports/$stage.stages w]
    foreach {name patterns} $::stage_ends {
        set worst ""
        set total 0.0
        set count 0
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $pattern/D] {
                set slack [get_property $pin slack_max]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
                incr count
            }
        }
        if {!$count} { error "stage $name: no register matches $patterns" }
        puts $out [format "stage_%s_wns_ps %.1f" $name $worst]
        puts $out [format "stage_%s_tns_ps %.1f" $name $total]
        puts $out "stage_${name}_ends $count"
    }
    close $out
    puts [read_file $::build/reports/$stage.stages]
}

# placement density near the tree: cells over row area in square bins, worst
# of the bins that hold a register of the tree
set density_bin 10.8
set tree_pattern {^u_tree\.}
set tree_density_limit 70.0
proc tree_density {} {
    set block [ord::get_db_block]
    set bin [expr {int($::density_bin * [$block getDbUnitsPerMicron])}]
    set rows {}
    set cells {}
    set tree {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [expr {[$box xMin] / $bin * $bin}]} {$x < [$box xMax]} {incr x $bin} {
            set key "[expr {$x / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
            set span [expr {min([$box xMax], $x + $bin) - max([$box xMin], $x)}]
            dict incr rows $key [expr {$span * ([$box yMax] - [$box yMin])}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        set box [$inst getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
        dict incr cells $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        if {[regexp $::tree_pattern [$inst getName]]} { dict set tree $key 1 }
    }
    set worst 0.0
    set tree_worst 0.0
    dict for {key area} $rows {
        if {![dict exists $cells $key] || $area < $bin * $bin / 4} continue
        set density [expr {100.0 * [dict get $cells $key] / $area}]
        set worst [expr {max($worst, $density)}]
        if {[dict exists $tree $key]} { set tree_worst [expr {max($tree_worst, $density)}] }
    }
    list $worst $tree_worst [dict size $tree]
}

proc report_tree_density {stage} {
    lassign [tree_density] worst tree_worst bins
    set out [open $::build/reports/$stage.density w]
    puts $out [format "density_bin_um %.1f" $::density_bin]
    puts $out [format "density_worst_pct %.1f" $worst]
    puts $out [format "density_tree_pct %.1f" $tree_worst]
    puts $out "tree_bins $bins"
    close $out
    puts [read_file $::build/reports/$stage.density]
}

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

# a speed grade's own settings
if {[info exists ::env(PSE_GRADE)]} { source flow/pse_slice/grade_$::env(PSE_GRADE).tcl }

# a derivative's own settings
if {[info exists ::env(PSE_DERIVATIVE)]} { source flow/pse_slice/derivative_$::env(PSE_DERIVATIVE).tcl }

# spare cells of the spare base
if {[info exists ::env(PSE_SPARE)]} { source flow/pse_slice/spare.tcl }

# register clock gates of the gated revision
if {[info exists ::env(PSE_GATED)]} {
    source flow/common/gates.tcl
    source flow/pse_slice/gated.tcl
}
