# top scan chains
# chain 8s+k runs through chain k of slice s, and chains 32 to 35 hold top
# flops alone. Every chain is brought to the mean length of all 36: the own
# chains take their share of the top's flops, and the rest follow the slice
# chains as short suffixes, so that each slice's scan inputs stay on the top's
# ports as in the RTL. The top's flops are ordered in vertical
# bands from west to east, upward and downward in turn, and cut into
# stretches in the order of the slice pins that they follow: the chains of
# the west slices, two own chains, the chains of the east slices, and the
# last two own chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int($scan_band * $dbu)}]

# chain lengths inside the slice, as its flow stitched them
set slice_lengths {}
set file [open $slice_views/${slice_master}_scan.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s*$} $line -> chain length]} { dict set slice_lengths $chain $length }
}
close $file
if {[dict size $slice_lengths] != $slice_chains} { error "the slice views list [dict size $slice_lengths] chains, not $slice_chains" }

set placed {}
foreach flop [scan_flops] {
    lassign [flop_center $flop] x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend placed [list $column $key $flop]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $item 2 }]
set top_flops [llength $order]

set slice_flops [expr {[llength $slices] * [tcl::mathop::+ {*}[dict values $slice_lengths]]}]
set chain_count [expr {[llength $slices] * $slice_chains + [llength $own_chains]}]
set mean [expr {double($top_flops + $slice_flops) / $chain_count}]

# prefix of each chain through a slice, and the own chains' share of the rest
set prefix {}
set prefixed 0
foreach slice $slices {
    regexp {(\d+)$} $slice -> s
    dict for {k length} $slice_lengths {
        set count [expr {max(0, int(round($mean)) - $length)}]
        dict set prefix [expr {$slice_chains * $s + $k}] $count
        incr prefixed $count
    }
}
set own_total [expr {$top_flops - $prefixed}]
if {$own_total < [llength $own_chains]} { error "$top_flops top flops leave too few for the own chains" }
set own_share {}
set index 0
foreach chain $own_chains {
    dict set own_share $chain [expr {($index + 1) * $own_total / [llength $own_chains] - $index * $own_total / [llength $own_chains]}]
    incr index
}

# stretches in pin order
set half [expr {[llength $slices] * $slice_chains / 2}]
set west [lsort -integer [lmap chain [dict keys $prefix] { if {$chain >= $half} continue; set chain }]]
set east [lsort -integer [lmap chain [dict keys $prefix] { if {$chain < $half} continue; set chain }]]
set sequence [concat $west [lrange $own_chains 0 1] $east [lrange $own_chains 2 end]]

# the netlist leaves the slices' scan pins on their top ports; each is taken
# off its net and joined to its chain
proc slice_term {block slice pin} {
    set term [[$block findInst $slice] findITerm $pin]
    if {$term eq "NULL"} { error "$slice has no pin $pin" }
    set net [$term getNet]
    $term disconnect
    remove_dead_cells $net
    return $term
}

# the first placement buffers the nets between the slices' scan pins and the
# ports; a buffer, inverter or tie cell that the new chain leaves without a
# load, or without a driver, is removed along its path up to the port
proc remove_dead_cells {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend drivers $term } elseif {[$term isInputSignal]} { lappend loads $term }
    }
    if {![llength $loads]} {
        set dead $drivers
    } elseif {![llength $drivers]} {
        set dead $loads
    } else {
        return
    }
    foreach term $dead {
        set inst [$term getInst]
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} continue
        set next {}
        foreach other [$inst getITerms] {
            if {$other ne $term && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
        odb::dbInst_destroy $inst
        foreach other $next { remove_dead_cells $other }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

set start 0
set lengths {}
foreach chain $sequence {
    if {[dict exists $own_share $chain]} {
        set count [dict get $own_share $chain]
    } else {
        set count [dict get $prefix $chain]
    }
    set members [lrange $order $start [expr {$start + $count - 1}]]
    incr start $count

    set previous [port_net $block "$scan_in_port\[$chain\]"]

    # through the slice first, so that its scan inputs stay on the ports as in the RTL
    if {![dict exists $own_share $chain]} {
        set s [expr {$chain / $slice_chains}]
        set k [expr {$chain % $slice_chains}]
        set slice [lindex $slices $s]
        [slice_term $block $slice "$scan_in_port\[$k\]"] connect $previous
        set output [slice_term $block $slice "$scan_out_port\[$k\]"]
        set previous [odb::dbNet_create $block "scan_${slice}_$k"]
        $output connect $previous
    }

    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            $output connect $previous
        }
    }

    if {[dict exists $own_share $chain]} {
        drive_scan_out $block $chain $previous [lindex $members end]
        dict set lengths $chain $count
        continue
    }

    if {[llength $members]} {
        drive_scan_out $block $chain $previous [lindex $members end]
    } else {
        drive_scan_out $block $chain $previous [$block findInst $slice]
        set pin [[$block findInst $slice] findITerm "$scan_out_port\[$k\]"]
        set pin [$pin getBBox]
        [$block findInst "scan_out_buffer_$chain"] setLocation [$pin xMin] [$pin yMin]
    }
    dict set lengths $chain [expr {$count + [dict get $slice_lengths $k]}]
}
if {$start != $top_flops} { error "stitched $start of $top_flops top flops" }

set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts [format "scan: %d chains of %d to %d flops (mean %.1f), %d top flops, %d of them behind the slices" \
    [dict size $lengths] $shortest $longest $mean $top_flops $prefixed]
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $lengths]] { puts $report "$chain [dict get $lengths $chain]" }
close $report
