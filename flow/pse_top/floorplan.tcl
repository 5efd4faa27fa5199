source flow/pse_top/setup.tcl

read_kit $corners
read_lef $slice_views/$slice_master.lef
read_slice_views
read_verilog $build/synth.v
link_design $design
read_constraints
dont_use_cells

swap_scan_flops

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# outline from the slice
# slice x positions sit on a common step of the site and the M5 pitch, so
# that every slice pin lies on an M5 track of the top, and y positions on a
# pair of rows. The channel is the widest that the step allows within the
# limit, and the spine the narrowest that reaches its height.
foreach library [[ord::get_db] getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

set west_x [snap_up $edge_strip_x $slice_step_x]
set east_x [snap_down [expr {$west_x + $slice_width + $channel_limit}] $slice_step_x]
set south_y [snap_up $edge_strip_y $slice_step_y]
set north_y [snap_up [expr {$south_y + $slice_height + $spine_height}] $slice_step_y]
set core_right [snap_up [expr {$east_x + $slice_width}] $site_width]
set core_top [snap_up [expr {$north_y + $slice_height}] $row_height]
set die_width [expr {$core_right + $west_x}]
set die_height [expr {$core_top + $south_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $west_x $south_y $core_right $core_top]
source $tracks_file

# slices
# the south pair stands upright and the north pair mirrored, so that every
# slice turns its pin edge to the spine
foreach slice $slices x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $south_y $north_y] \
    orientation {R0 MX R0 MX} {
    place_macro -macro_name $slice -location [list $x $y] -orientation $orientation -exact
    [$block findInst $slice] setPlacementStatus LOCKED
}
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $slice_width $slice_height \
    [expr {$east_x - $west_x - $slice_width}] [expr {$spine_top - $spine_bottom}]]

# rows in the spine only
# the channels and the edge strips carry wires alone; rows there would be too
# short for taps
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $spine_bottom + $row_halo || [microns [$box yMax]] > $spine_top - $row_halo} {
        odb::dbRow_destroy $row
    }
}

# queue macros
# a queue takes its write data from the steering to the west and sends its
# read data to the input pins of its slice, which are at the west end of the
# slice's spine edge, so its pins face west. The queues of the west slices
# follow the lane registers and the steering; those of the east slices follow
# the register file, at the same offset from their slices' west edge.
proc queue_instance {slice kind} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::queue_macro} continue
        if {[regexp {slice\\?\[(\d+)\\?\]\.u_(\w+)_queue\.} [$inst getName] -> number name] &&
            $number == $slice && $name eq $kind} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} { error "no single $kind queue macro for slice $slice: $found" }
    return [lindex $found 0]
}

# the macros' pins sit on the M4 pitch from their origin, so the macros stand
# on that pitch and every pin meets a track; the x step covers M3 and M5
set master [[ord::get_db] findMaster $queue_macro]
set queue_width [microns [$master getWidth]]
set queue_height [microns [$master getHeight]]
set pin_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set queue_y [snap_down [expr {($spine_bottom + $spine_top - $queue_height) / 2}] $pin_pitch]
foreach pair {{0 1} {2 3}} slice_x [list $west_x $east_x] {
    set x [snap_up [expr {$slice_x + $queue_offset}] $slice_step_x]
    foreach slice $pair {
        foreach kind {request ack} {
            set x [snap_up [expr {$x + $queue_channel}] $slice_step_x]
            set queue [queue_instance $slice $kind]
            place_macro -macro_name $queue -location [list $x $queue_y] -orientation R0 -exact
            [$block findInst $queue] setPlacementStatus LOCKED
            set x [expr {$x + $queue_width}]
        }
    }
}

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
report_stage floorplan
