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
set core_area [expr {($cell_area * $placed_area_growth + $macro_area) / $utilization}]

set macro_master [[ord::get_db] findMaster $column_macro]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set step 0.054
set macro_pitch [expr {ceil($macro_width / $step) * $step}]
set least_edge [expr {ceil($least_channel / 2 / $step) * $step}]
set least_width [expr {$macro_count * ($macro_pitch + $pin_edge_period + $least_edge)}]

# height in pairs of rows, width on a common step of the site and of the M5 and M7 tracks
set row_pair 0.54
set width_step 1.728
set height [expr {sqrt($core_area / $aspect_ratio)}]
set width [expr {max($height * $aspect_ratio, $least_width)}]
set width [expr {ceil($width / $width_step) * $width_step}]
set height [expr {ceil($width / $aspect_ratio / $row_pair) * $row_pair}]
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
# back-to-back pairs (R0 pins west, MY pins east) with the rate macro alone in
# the middle; each gap is as wide as the pin edges that face it need, so a
# channel between two pairs is twice as wide as one at an end or beside the rate macro
set row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $column_macro} { lappend row [$inst getName] }
}
if {[llength $row] != $macro_count} { error "found [llength $row] $column_macro macros, not $macro_count" }
set rate [lsearch -all -inline $row $rate_macro_pattern]
if {[llength $rate] != 1} { error "no single rate macro matches $rate_macro_pattern: $rate" }
set columns [lsort -dictionary [lsearch -all -inline -not $row $rate_macro_pattern]]
set half [expr {[llength $columns] / 2}]
set row [concat [lrange $columns 0 [expr {$half - 1}]] $rate [lrange $columns $half end]]
set orientations {}
for {set i 0} {$i < $half} {incr i} { lappend orientations [expr {$i % 2 ? "MY" : "R0"}] }
lappend orientations R0
for {set i 0} {$i < $half} {incr i} { lappend orientations [expr {$i % 2 ? "MY" : "R0"}] }

# pin edges facing each gap, the west end first
set edges [lrepeat [expr {$macro_count + 1}] 0]
for {set i 0} {$i < $macro_count} {incr i} {
    set gap [expr {[lindex $orientations $i] eq "R0" ? $i : $i + 1}]
    lset edges $gap [expr {[lindex $edges $gap] + 1}]
}
set edge_width [expr {floor(($width - $macro_count * ($macro_pitch + $pin_edge_period)) / $macro_count / $step) * $step}]
if {$edge_width < $least_edge} { error "pin channels of $edge_width um per macro edge are too narrow" }

# macros flush with the south edge of the core, channels closed to the placer
set x $core_margin_x
set macro_places {}
set channel_places {}
proc channel {from to} {
    global core_margin_y macro_height macro_halo channel_places
    if {$to <= $from} return
    create_blockage -soft -region [list $from $core_margin_y $to [expr {$core_margin_y + $macro_height + $macro_halo}]]
    lappend channel_places [list $from $to]
}
# each macro moves east until its pin edge has the phase that the setup gives
for {set i 0} {$i < $macro_count} {incr i} {
    set gap [expr {[lindex $edges $i] * $edge_width}]
    set orientation [lindex $orientations $i]
    set edge [expr {$x + $gap + ($orientation eq "MY" ? $macro_width : 0)}]
    set phase [dict get $pin_edge_phase $orientation]
    set shift [expr {fmod($phase - fmod($edge, $pin_edge_period) + 2 * $pin_edge_period, $pin_edge_period)}]
    set gap [expr {round(($gap + $shift) * 1000) / 1000.0}]
    channel $x [expr {$x + $gap}]
    set x [expr {$x + $gap}]
    set name [lindex $row $i]
    place_macro -macro_name $name -location [list $x $core_margin_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus LOCKED
    lappend macro_places [list $name $orientation $x]
    set x [expr {$x + $macro_pitch}]
}
channel $x [expr {$core_margin_x + $width}]

set places [open $build/macro_places.txt w]
foreach place $macro_places { puts $places "macro [join $place { }]" }
foreach place $channel_places { puts $places "channel [join $place { }]" }
close $places

# taps
# rows stop one pin edge's channel width short of a macro's side, so that the
# channels hold no rows: their short rails would hang far from the straps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$edge_width + 0.1}] -halo_width_y $macro_halo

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
