source flow/pse_top/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
read_lef [macro_lef $queue_macro]
read_lef $slice_views/$slice_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} { puts "ok   $message" }

# chain lengths inside the slice
set slice_lengths {}
set file [open $slice_views/${slice_master}_scan.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s*$} $line -> chain length]} { dict set slice_lengths $chain $length }
}
close $file
if {[dict size $slice_lengths] != $slice_chains} { fail "the slice views list [dict size $slice_lengths] chains" }

# next place of a chain on a net
# buffers and inverters that repair put on a scan net are passed through; the
# chain goes on at a scan input, a slice's scan input or a scan output port
proc chain_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [[$term getMTerm] getName]
        if {[$master getName] eq $::slice_master} {
            if {[string match "$::scan_in_port\\\[*" $pin]} { lappend sinks [list slice $inst $pin] }
        } elseif {$pin eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[chain_sinks [$out getNet]]
                }
            }
        }
    }
    return $sinks
}

set chain_count [expr {[llength $slices] * $slice_chains + [llength $own_chains]}]
set seen {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set net [$port getNet]
    set length 0
    set slices_passed {}
    set end ""
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            fail "chain $chain splits or stops after $length flops: [llength $sinks] next places on [$net getName]"
            break
        }
        lassign [lindex $sinks 0] kind what pin
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {$kind eq "slice"} {
            regexp {\[(\d+)\]} $pin -> k
            lappend slices_passed "[$what getName] $k"
            incr length [dict get $slice_lengths $k]
            set out [$what findITerm "$scan_out_port\[$k\]"]
            set net [$out getNet]
            if {$net eq "NULL"} {
                fail "chain $chain ends at [$what getName] $scan_out_port\[$k\]"
                break
            }
            continue
        }
        set name [$what getName]
        if {[dict exists $seen $name]} {
            fail "chain $chain meets $name again, first seen in chain [dict get $seen $name]"
            break
        }
        dict set seen $name $chain
        incr length
        set net [[$what findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends at $name"
            break
        }
    }
    if {$end eq ""} continue
    if {$end ne "$scan_out_port\[$chain\]"} { fail "chain $chain leaves at $end" }
    if {$chain in $own_chains} {
        if {[llength $slices_passed]} { fail "own chain $chain passes $slices_passed" }
    } else {
        set wanted [list "[lindex $slices [expr {$chain / $slice_chains}]] [expr {$chain % $slice_chains}]"]
        if {$slices_passed ne $wanted} { fail "chain $chain passes {$slices_passed}, not $wanted" }
    }
    dict set lengths $chain $length
}

# every top flop on a chain
set flops 0
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    incr flops
    if {![dict exists $seen [$inst getName]]} { incr loose }
}
if {$loose} { fail "$loose of $flops top scan flops on no chain" } else { pass "all $flops top scan flops on chains" }

# balance within 10%
if {[dict size $lengths] == $chain_count} {
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    set message [format "%d chains of %d to %d flops, %.1f%% apart" $chain_count $shortest $longest $spread]
    if {$spread > 10.0} { fail "$message, more than 10%" } else { pass $message }
}

if {$failures} {
    puts "top scan: $failures failures"
    exit 1
}
puts "top scan: pass"
