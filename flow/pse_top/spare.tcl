# spare base: release 1.0's top with a general reserve of spare cells

source flow/spare/spares.tcl

set spare_clock clk
set pin_table flow/pse_top/pins_1_0.txt

# islands of the slice's mix; about 1% of the top's cells, a third of them
# round the queue macros' pin channels and the merge, the rest on a grid
set spare_island {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
    BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
}
set spare_share 0.01
set spare_dense_share 0.33

proc place_top_spares {} {
    set block [ord::get_db_block]
    spare_rows
    set cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { incr cells }
    }
    set count [expr {int(ceil($cells * $::spare_share / ([llength $::spare_island] + 1)))}]
    set dense [expr {int(round($count * $::spare_dense_share))}]

    # by the queue macros and the merge
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::queue_macro} continue
        set box [$inst getBBox]
        lappend points [list [expr {[$box xMin] - int($::queue_channel / 2 * [$block getDbUnitsPerMicron])}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend points [spare_centre {^u_merge\.}]
    set spares {}
    for {set index 0} {$index < $dense} {incr index} {
        lappend spares {*}[place_spare_group dense_$index $::spare_island [list [lindex $points [expr {$index % [llength $points]}]]] 16]
    }

    # grid over the rest
    set index 0
    foreach point [spare_core_points [expr {$count - $dense}]] {
        lappend spares {*}[place_spare_group reserve_[incr index] $::spare_island [list $point] 16]
    }
    puts "spares: $count islands for $cells cells, $dense by the queues and the merge"
    report_spares $spares $::build/reports/spares.figures
}
