source flow/common/platform.tcl

set out $::env(PATCH_FILE)
set macros $::env(MACROS)

read_lef $tech_lef
foreach flavor $flavors { read_lef [flavor_lef $flavor] }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach file [cell_libs slow] { read_liberty $file }
foreach macro $macros { read_liberty [macro_lib $macro slow] }

read_verilog $::env(BASE_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

proc connections {block} {
    set result {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set pins [[$term getMTerm] getName] [list [$net getName] [$term isOutputSignal]]
        }
        dict set result [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $result
}

proc outputs {pins} {
    set nets {}
    dict for {pin item} $pins {
        lassign $item net output
        if {$output} { lappend nets $pin $net }
    }
    return $nets
}

# the drivers of the base nets, by which the layout finds a net that was renamed
set base [connections $block]
set base_drivers {}
dict for {name item} $base {
    foreach {pin net} [outputs [lindex $item 1]] { dict set base_drivers $net [list $name $pin] }
}

# the solver of the layout tool keeps every base net that it proves equal to
# one of the new netlist, and adds gates only where none is
update_netlist $::env(NEW_NETLIST)
set patched [connections $block]

# a cell stays if its master and outputs stay; any other of the same name is new
set kept {}
set file [open $out w]
dict for {name item} $base {
    lassign $item master pins
    if {[dict exists $patched $name]} {
        lassign [dict get $patched $name] new_master new_pins
        if {$new_master eq $master && [outputs $new_pins] eq [outputs $pins]} {
            dict set kept $name 1
            continue
        }
    }
    puts $file "remove $name"
}

set referenced {}
dict for {name item} $patched {
    lassign $item master pins
    if {[dict exists $kept $name]} {
        set old_pins [lindex [dict get $base $name] 1]
        dict for {pin connection} $pins {
            lassign $connection net output
            if {$output} continue
            set old [expr {[dict exists $old_pins $pin] ? [lindex [dict get $old_pins $pin] 0] : ""}]
            if {$net eq $old} continue
            puts $file [list rewire $name $pin $old $net]
            dict set referenced $net 1
            if {$old ne ""} { dict set referenced $old 1 }
        }
        continue
    }
    puts $file [list add $name $master]
    dict for {pin connection} $pins {
        lassign $connection net output
        puts $file [list connect $name $pin $net]
        dict set referenced $net 1
    }
}

# every net of the patch: a port, a base net with its driver, or a new one
foreach net [lsort [dict keys $referenced]] {
    set port [$block findBTerm $net]
    if {$port ne "NULL"} {
        puts $file [list port $net]
    } elseif {[dict exists $base_drivers $net]} {
        puts $file [list base $net {*}[dict get $base_drivers $net]]
    } else {
        puts $file [list new $net]
    }
}

# the base cells with their nets, from which the layout rebuilds a base net
# that repair has merged into other cells
dict for {name item} $base {
    lassign $item master pins
    puts $file [list gate $name $master [dict map {pin connection} $pins { lindex $connection 0 }]]
}
dict for {net driver} $base_drivers { puts $file [list driver $net {*}$driver] }
foreach port [$block getBTerms] { puts $file [list port_net [[$port getNet] getName] [$port getName]] }
close $file
puts "patch: [llength [dict keys $kept]] cells kept of [dict size $base], written to $out"
