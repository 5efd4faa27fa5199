source flow/pse_slice/setup.tcl

read_kit $corners
read_verilog $build/synth.v
link_design $design
read_constraints
dont_use_cells

swap_scan_flops

# core size from the cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $placed_area_growth + $macro_area) / $utilization_aim}]

set macro_master [[ord::get_db] findMaster $column_macro]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# height in pairs of rows, width on a common step of the site and of the M5 and M7 tracks
set row_pair 0.54
set width_step 1.728
if {[info exists die_aspect_ratio]} {
    # the die, margins included, takes the aspect ratio
    set linear [expr {2 * $die_aspect_ratio * $core_margin_y - 2 * $core_margin_x}]
    set height [expr {(sqrt($linear * $linear + 4 * $die_aspect_ratio * $core_area) - $linear) / 2 / $die_aspect_ratio}]
    set width [expr {round(($die_aspect_ratio * ($height + 2 * $core_margin_y) - 2 * $core_margin_x) / $width_step) * $width_step}]
    set height [expr {ceil((($width + 2 * $core_margin_x) / $die_aspect_ratio - 2 * $core_margin_y) / $row_pair) * $row_pair}]
} else {
    set height [expr {sqrt($core_area / $aspect_ratio)}]
    set width [expr {round($height * $aspect_ratio / $width_step) * $width_step}]
    set height [expr {ceil($width / $aspect_ratio / $row_pair) * $row_pair}]
}
if {[info exists core_size]} { lassign $core_size width height }
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, planned utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area * $placed_area_growth + $macro_area) / $width / $height}]]

# the die leaves a narrow margin round the core, so that only the M7 straps
# and the signal pins reach its edge. The south margin puts the macros, which
# stand on the core edge, with their M4 pins on the M4 tracks.
set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]
set core_right [expr {$core_margin_x + $width}]
set core_top [expr {$core_margin_y + $height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_margin_x $core_margin_y $core_right $core_top" -site $site
source $tracks_file

# macro row
# columns 0 to 7 stand west of the rate macro and 8 to 15 east of it, in
# back-to-back pairs of places (R0 pins west, MY pins east). Where the row is
# wider than the core, the outermost columns at both ends stand in stacks of
# two, the lower one on the core edge, as few as make the row fit.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $column_macro} { lappend found [$inst getName] }
}
if {[llength $found] != $macro_count} { error "found [llength $found] $column_macro macros, not $macro_count" }
set rate [lsearch -all -inline $found $rate_macro_pattern]
if {[llength $rate] != 1} { error "no single rate macro matches $rate_macro_pattern: $rate" }
set columns [lsort -dictionary [lsearch -all -inline -not $found $rate_macro_pattern]]
set half [expr {[llength $columns] / 2}]

set step 0.054
set macro_pitch [expr {ceil($macro_width / $step) * $step}]
for {set end_stacks 0} {$end_stacks <= $half / $stack_height} {incr end_stacks} {
    set place_count [expr {$macro_count - 2 * ($stack_height - 1) * $end_stacks}]
    set edge_width [expr {floor(($width - $edge_rows - $place_count * ($macro_pitch + $pin_edge_period)) / $macro_count / $step) * $step}]
    if {$edge_width >= $least_channel} break
}
if {$edge_width < $least_channel} { error "no row of stacks fits a core $width um wide" }

# places west to east, each a list of macros from the core edge up
set places {}
set stacked [expr {$stack_height * $end_stacks}]
for {set i 0} {$i < $stacked} {incr i $stack_height} { lappend places [lrange $columns $i [expr {$i + $stack_height - 1}]] }
foreach column [lrange $columns $stacked [expr {$half - 1}]] { lappend places [list $column] }
lappend places $rate
foreach column [lrange $columns $half end-$stacked] { lappend places [list $column] }
for {set i [expr {[llength $columns] - $stacked}]} {$i < [llength $columns]} {incr i $stack_height} {
    lappend places [lrange $columns $i [expr {$i + $stack_height - 1}]]
}
set middle [expr {[llength $places] / 2}]
set orientations {}
for {set i 0} {$i < [llength $places]} {incr i} {
    set index [expr {$i <= $middle ? $i : $i - $middle - 1}]
    lappend orientations [expr {$i == $middle || $index % 2 == 0 ? "R0" : "MY"}]
}
puts [format "floorplan: %d macros in %d places, %d stacks of %d at each end, %.3f um of channel for each macro edge" \
    $macro_count [llength $places] $end_stacks $stack_height $edge_width]

# macros flush with the south edge of the core; each gap has a channel for
# the macro edges that face it from the west and from the east, as high as
# their places and closed to the placer
set macro_places {}
set channel_places {}
proc channel {from to height} {
    global core_margin_y macro_height macro_halo channel_places
    if {$to <= $from} return
    set top [expr {$core_margin_y + $height * $macro_height + $macro_halo}]
    create_blockage -soft -region [list $from $core_margin_y $to $top]
    lappend channel_places [list $from $to $top]
}
# each place moves east until its pin edge has the phase that the setup gives
set x $core_margin_x
set facing_west 0
for {set i 0} {$i < [llength $places]} {incr i} {
    set orientation [lindex $orientations $i]
    set place [lindex $places $i]
    set facing_east [expr {$orientation eq "R0" ? [llength $place] : 0}]
    set edge [expr {$x + ($facing_west + $facing_east) * $edge_width + ($orientation eq "MY" ? $macro_width : 0)}]
    set phase [dict get $pin_edge_phase $orientation]
    set shift [expr {fmod($phase - fmod($edge, $pin_edge_period) + 2 * $pin_edge_period, $pin_edge_period)}]
    set left [expr {round(($edge + $shift - ($orientation eq "MY" ? $macro_width : 0)) * 1000) / 1000.0}]
    channel $x [expr {$x + $facing_west * $edge_width}] $facing_west
    channel [expr {$i ? $left - $facing_east * $edge_width : $core_margin_x}] $left $facing_east
    set y $core_margin_y
    foreach name $place {
        place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus LOCKED
        lappend macro_places [list $name $orientation $left $y]
        set y [expr {$y + $macro_height}]
    }
    set x [expr {$left + $macro_pitch}]
    set facing_west [expr {$orientation eq "MY" ? [llength $place] : 0}]
}
channel $x $core_right $facing_west

set out [open $build/macro_places.txt w]
foreach place $macro_places { puts $out "macro [join $place { }]" }
foreach place $channel_places { puts $out "channel [join $place { }]" }
close $out

# taps
# rows stop the channel of a place's edges short of a macro's side, so that
# the channels hold no rows: their short rails would hang far from the straps.
# The halo covers half of the widest channel, whose places are stacks where
# the row has them.
set place_height [expr {$end_stacks ? $stack_height : 1}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$place_height * $edge_width + 0.1}] -halo_width_y $macro_halo

# pins on the spine edge
# each group spreads its ports over its share of the north edge, west to east,
# in the order written in the setup
set track_pitch 0.048
set track_offset 0.012
set placed {}
set pin_order [open $build/pin_order.txt w]
foreach {group from to patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [$block getBTerms] {
            if {![string match $pattern [$term getName]]} continue
            $term getName
        }]]
        if {![llength $matched]} { error "pin group $group: no port matches $pattern" }
        lappend ports {*}$matched
    }
    set first [expr {$core_margin_x + $from * $width}]
    set pitch [expr {($to - $from) * $width / [llength $ports]}]
    if {$pitch < 2 * $track_pitch} { error "pin group $group: [llength $ports] ports at a pitch of $pitch um" }
    set index 0
    foreach port $ports {
        set x [expr {$first + ($index + 0.5) * $pitch}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
        puts $pin_order [format "%-20s %-10s %9.3f %s" $port $group $x $pin_layer]
        dict set placed $port 1
        incr index
    }
}
close $pin_order
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$term getName]]} { error "port [$term getName] is in no pin group" }
}

save_stage floorplan
report_stage floorplan
