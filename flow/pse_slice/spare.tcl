# spare base: release 1.0's base revision with spare cells

source flow/spare/spares.tcl
source flow/pse_slice/spare_pool.tcl

set spare_clock clk

# the general reserve: fixed islands on a grid over the standard-cell area,
# with what the directed pool leaves of the spare area. The utilization
# tolerance leaves 107 um2 over the base; the inert comparison logic takes
# about 34 of it (26 um2 synthesized, with the growth to the routed layout and
# the 40 hold gates), and 23 are kept for the spread of repair between runs.
set spare_island {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
    BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
}
set spare_budget_um2 50.0

# the inert comparison logic is in the spare base, so the loop keeps a
# reserve only for what the metal-only change adds to it
set tie_break_reserve 20

# The metal-only change finds the base cells that it connects to by name, and
# repair in the spare base would size, merge or rebuild them. The cells that
# the change rewires or takes out, the gates behind the base nets that it
# reads, and the loads of the base nets that it drives anew are therefore held
# from repair as the base netlist has them.
proc hold_patched_cells {} {
    set block [ord::get_db_block]
    set held {}
    set adds {}
    set outputs {}
    set gates {}
    foreach line [split [read_file $::env(SPARE_HELD_PATCH)] \n] {
        switch [lindex $line 0] {
            remove - rewire { dict set held [lindex $line 1] 1 }
            base { dict set held [lindex $line 2] 1 }
            add { dict set adds [lindex $line 1] [lindex $line 2] }
            connect { lappend outputs [lrange $line 1 3] }
            gate { dict set gates [lindex $line 1] [lindex $line 3] }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match mark_hold* [$inst getName]]} { dict set held [$inst getName] 1 }
    }
    set driven {}
    foreach item $outputs {
        lassign $item name pin net
        set master [[ord::get_db] findMaster [dict get $adds $name]]
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} { dict set driven $net 1 }
    }
    dict for {name pins} $gates {
        dict for {pin net} $pins {
            if {[dict exists $driven $net]} { dict set held $name 1 }
        }
    }
    set count 0
    foreach name [dict keys $held] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "spares: no cell $name of the patch in the base netlist" }
        if {[[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        incr count
    }
    puts "spares: $count cells of the patch held from repair"
}

proc spare_group {name} {
    expr {[dict exists $::spare_pool $name] ? [dict get $::spare_pool $name] : {}}
}

proc place_slice_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    hold_patched_cells
    spare_rows
    set cells {}

    # flops in each column's fence, for its mark, and the comparison gates
    # beside it; a fence of a stack holds two columns
    foreach region [$block getRegions] {
        if {![string match column_* [$region getName]]} continue
        set columns {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {[regexp $::cost_register_pattern [$inst getName] -> column]} { dict set columns $column 1 }
            }
        }
        set box [lindex [$region getBoundaries] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set inside [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
        set beside [list $x [expr {[$box yMax] + 2 * [lindex $::spare_row_list 0 6]}]]
        foreach column [lsort -integer [dict keys $columns]] {
            lappend cells {*}[place_spare_group column_${column}_flops [spare_masters [spare_group fences]] [list $inside] 8]
            lappend cells {*}[place_spare_group column_${column}_gates [spare_masters [spare_group columns]] [list $beside] 12]
        }
    }
    set tree [lindex [[$block findRegion tree] getBoundaries] 0]

    # the tie-break's gates and leaf marks over the tree region
    set pitch [expr {int(4.0 * $dbu)}]
    set points [spare_open_points [spare_grid [list [$tree xMin] [$tree yMin] [$tree xMax] [$tree yMax]] $pitch]]
    lappend cells {*}[place_spare_group tree [spare_masters [spare_group tree]] $points 12]

    # the flag's gates and flop by the update and status logic
    lappend cells {*}[place_spare_group flag [spare_masters [spare_group flag]] [list [spare_centre {^u_status\.}]] 12]
    set directed [spare_area $cells]

    # general reserve
    set island_area [spare_area_of [list [lindex $::tie_low_cell 0] {*}$::spare_island]]
    set count [expr {int(floor(($::spare_budget_um2 - $directed) / $island_area))}]
    set reserve {}
    if {$count > 0} {
        set index 0
        foreach point [spare_core_points $count] {
            lappend reserve {*}[place_spare_group reserve_[incr index] $::spare_island [list $point] 16]
        }
    }
    puts [format "spares: directed pool %.2f um2, general reserve %d islands, %.2f um2" $directed $count [spare_area $reserve]]
    report_spares [concat $cells $reserve] $::build/reports/spares.figures
}
