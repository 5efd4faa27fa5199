source flow/$::env(LEVEL)/setup.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# chain lengths inside a hardened block, as its own flow traced them
set block_lengths {}
if {[info exists slice_master]} {
    set file [open $slice_views/${slice_master}_scan.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s*$} $line -> chain length]} { dict set block_lengths $chain $length }
    }
    close $file
}

# the next stop of a chain behind a net, through the buffers and inverters
# that repair put on the way: a scan flop, a scan input of a hardened block,
# or a scan output port
proc next_stop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach term [$net getBTerms] {
                if {[regexp "^$::scan_out_port\\\[\\d+\\\]$" [$term getName]]} { return [list port [$term getName]] }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} { return [list flop $inst] }
                if {[[$inst getMaster] isBlock] && [regexp "^$::scan_in_port\\\[(\\d+)\\\]$" $pin -> chain]} {
                    return [list block $inst $chain]
                }
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend further [$out getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return [list none]
}

# every chain from its scan input to the scan output that it reaches
set chains {}
foreach term [$block getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\\d+)\\\]$" [$term getName] -> chain]} { lappend chains $chain }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { error "no scan inputs" }

set out [open $::env(SCAN_FILE) w]
set summary {}
foreach chain $chains {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set members {}
    set length 0
    set seen {}
    while {1} {
        set stop [next_stop $net]
        set kind [lindex $stop 0]
        if {$kind eq "port"} break
        if {$kind eq "none"} { error "chain $chain ends after $length flops without reaching a scan output" }
        set inst [lindex $stop 1]
        if {[dict exists $seen [$inst getName]]} { error "chain $chain passes [$inst getName] twice" }
        dict set seen [$inst getName] 1
        if {$kind eq "flop"} {
            lappend members [$inst getName]
            incr length
            set net [[$inst findITerm QN] getNet]
        } else {
            set inner [lindex $stop 2]
            if {![dict exists $block_lengths $inner]} { error "chain $chain enters [$inst getName] at chain $inner, which its views do not list" }
            set inner_length [dict get $block_lengths $inner]
            lappend members "[$inst getName] $scan_in_port\[$inner\] $scan_out_port\[$inner\] $inner_length"
            incr length $inner_length
            set net [[$inst findITerm "$scan_out_port\[$inner\]"] getNet]
        }
    }
    set end [lindex $stop 1]
    puts $out "chain $chain $scan_in_port\[$chain\] $end $length"
    foreach member $members { puts $out "  $member" }
    lappend summary "$chain $length"
    if {$end ne "$scan_out_port\[$chain\]"} { error "chain $chain ends at $end" }
}
close $out

# lengths against those that the flow traced when it stitched the chains
if {[info exists ::env(FLOW_CHAINS)] && $::env(FLOW_CHAINS) ne ""} {
    set file [open $::env(FLOW_CHAINS)]
    set expected [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
    close $file
    if {$expected ne $summary} { error "traced chains {$summary} differ from the flow's {$expected}" }
}
puts "scan chains of $design: [llength $chains], [tcl::mathop::+ {*}[lmap item $summary { lindex $item 1 }]] flops"
