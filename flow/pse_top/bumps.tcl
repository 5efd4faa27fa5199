# flip-chip bumps over the die, from its size alone
# each rail has a square grid of bumps at bump_pitch; the VSS grid lies half a
# pitch off the VDD grid in both directions. The lattice of both is centred
# on the die, with every pad inside it, and on the M9 track pitch.
set bump_pitch 40.0
set bump_pad 16.0

proc lattice {length step pad} {
    set count [expr {int(floor(($length - $pad) / $step)) + 1}]
    set start [expr {round(($length - $step * ($count - 1)) / 2 / 0.08) * 0.08}]
    set places {}
    for {set i 0} {$i < $count} {incr i} { lappend places [expr {$start + $step * $i}] }
    return $places
}

set half_pitch [expr {$bump_pitch / 2}]
set bump_columns [lattice $die_width $half_pitch $bump_pad]
set bump_rows [lattice $die_height $half_pitch $bump_pad]

# {net x y} of every bump
set bumps {}
for {set i 0} {$i < [llength $bump_columns]} {incr i} {
    for {set j 0} {$j < [llength $bump_rows]} {incr j} {
        set place [list [lindex $bump_columns $i] [lindex $bump_rows $j]]
        if {$i % 2 == 0 && $j % 2 == 0} { lappend bumps [list VDD {*}$place] }
        if {$i % 2 == 1 && $j % 2 == 1} { lappend bumps [list VSS {*}$place] }
    }
}

# M9 straps under each pad
# a column of bumps is all of one rail; two straps of that rail run under
# every pad of the column, so that the whole pad feeds the grid
set m9_width 1.6
set m9_offsets {-4.0 4.0}
set feed_offsets {-6.0 0.0 6.0}

# signoff's feed points: every strap under a pad, at three places along it
proc feed_points {net} {
    set points {}
    foreach bump $::bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        foreach dx $::m9_offsets {
            foreach dy $::feed_offsets {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return $points
}
