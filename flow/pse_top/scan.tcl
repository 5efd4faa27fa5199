# top scan chains
# the top's flops are ordered in vertical bands from west to east, upward and
# downward in turn, so that each of the own chains is one compact stretch of
# the spine. Chain 8s+k enters slice s at its chain k and leaves it for its
# own scan output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int($scan_band * $dbu)}]

set placed {}
foreach flop [scan_flops] {
    lassign [flop_center $flop] x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend placed [list $column $key $flop]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $item 2 }]
set total [llength $order]
set count [llength $own_chains]
if {$total < $count} { error "only $total scan flops for $count chains" }

# own chains
set lengths {}
set start 0
set index 0
foreach chain $own_chains {
    incr index
    set end [expr {$index * $total / $count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    set previous [port_net $block "$scan_in_port\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            $output connect $previous
        }
    }
    drive_scan_out $block $chain $previous [lindex $members end]
    lappend lengths [llength $members]
}
puts "scan: own chains [join $own_chains {, }] of [join $lengths {, }] flops"

# chains through the slices
# the netlist leaves the slices' scan pins open or tied; each is taken off its
# net, a tie cell left without a load goes, and the pin joins its top port. A
# buffer beside the slice's scan output drives each top scan output.
proc slice_term {block slice pin} {
    set term [[$block findInst $slice] findITerm $pin]
    if {$term eq "NULL"} { error "$slice has no pin $pin" }
    set net [$term getNet]
    $term disconnect
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                lappend ties [$other getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} { foreach tie $ties { odb::dbInst_destroy $tie } }
    }
    return $term
}
foreach slice $slices {
    regexp {(\d+)$} $slice -> s
    for {set k 0} {$k < $slice_chains} {incr k} {
        set chain [expr {$slice_chains * $s + $k}]
        [slice_term $block $slice "$scan_in_port\[$k\]"] connect [port_net $block "$scan_in_port\[$chain\]"]
        set output [slice_term $block $slice "$scan_out_port\[$k\]"]
        set net [odb::dbNet_create $block "scan_${slice}_$k"]
        $output connect $net
        drive_scan_out $block $chain $net [$block findInst $slice]
        set pin [$output getBBox]
        [$block findInst "scan_out_buffer_$chain"] setLocation [$pin xMin] [$pin yMin]
    }
}
puts "scan: chains 0 to [expr {[llength $slices] * $slice_chains - 1}] through the slices"
