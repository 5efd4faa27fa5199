set macros {fakeregfile_128x64}
source flow/common/platform.tcl
source checks/annotation.tcl

set stages {
    T {u_tree.leaf_*}
    W {u_update.p1_*}
    W_bypass {u_update.bypass_* u_update.rate_bypass_*}
    W_queue {u_update.u_decision.*}
}
set least_ps $::env(LEAST_PS)
set spef $::env(SPEF)

# A revision that must keep another's stage slack reads that revision's own
# log of this check, and each stage must keep at least its figure there.
set reference {}
set reference_log ""
if {[info exists ::env(REFERENCE_LOG)]} { set reference_log $::env(REFERENCE_LOG) }
if {$reference_log ne ""} {
    if {![file exists $reference_log]} { error "no reference stage slack in $reference_log" }
    set file [open $reference_log]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^stage_(\S+)_ps (-?[0-9.]+) } $line -> stage slack]} { dict set reference $stage $slack }
    }
    close $file
    foreach stage [dict keys $stages] {
        if {![dict exists $reference $stage]} { error "$reference_log gives no slack for stage $stage" }
    }
}

# slow corner, as sign-off times setup
foreach file [cell_libs slow] { read_liberty $file }
foreach macro $macros { read_liberty [macro_lib $macro slow] }
read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_def $::env(DEF)

# The port budgets count from the mean clock arrival, which the SDC reads
# once, so the wires are read before it as well as after it.
if {![file exists $spef]} { error "no parasitics in $spef" }
read_spef $spef
set ::clock_tree_built 1
foreach file $::env(SDC) { source $file }
set_propagated_clock [all_clocks]
read_spef $spef

# parasitics on every driven net that has a load
set failures [parasitics_faults]

set period [get_property [get_clocks clk] period]
puts [format "clk period %.1f ps" $period]
if {abs($period - $::env(PERIOD_PS)) > 0.5} { lappend failures [format "clk timed at %.1f ps, not %s ps" $period $::env(PERIOD_PS)] }

foreach {stage patterns} $stages {
    set worst ""
    set ends 0
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern/D] {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "INF"} {
                lappend failures "[get_full_name $pin] is not timed"
                continue
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
            incr ends
        }
    }
    if {!$ends} {
        lappend failures "stage $stage: no register matches $patterns"
        continue
    }
    lassign $worst slack pin
    puts [format "stage_%s_ps %.1f %d %s" $stage $slack $ends $pin]
    if {$slack < $least_ps} { lappend failures [format "stage %s keeps %.1f ps, under %s ps" $stage $slack $least_ps] }
    if {[dict exists $reference $stage] && $slack < [dict get $reference $stage]} {
        lappend failures [format "stage %s keeps %.1f ps, under the reference's %s ps" $stage $slack [dict get $reference $stage]]
    }
}

if {[llength $failures]} {
    puts "FAIL: [join $failures {; }]"
    exit 1
}
puts "PASS"
