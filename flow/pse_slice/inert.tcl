source flow/common/platform.tcl

# the tie-break's comparison logic in the spare base
# The netlist of the tie-break without its status bit holds the strict
# comparators, the wins gates and the mark registers. Each mark register's
# loads move behind a gate that reads the register and its complement, so
# that they see a clear mark whatever the register holds. The wins gates then
# equal the base comparison, and timing still runs from the mark registers
# through them, since no constant stands on their inputs.
set mark_patterns {*newest_mark$_DFF_P_ u_tree.leaf_mark*}
set hold_inverter INVx1_ASAP7_75t_L
set hold_gate NAND2x1_ASAP7_75t_L

read_lef $tech_lef
foreach flavor $flavors { read_lef [flavor_lef $flavor] }
foreach macro $::env(MACROS) { read_lef [macro_lef $macro] }
foreach file [cell_libs slow] { read_liberty $file }
foreach macro $::env(MACROS) { read_liberty [macro_lib $macro slow] }
read_verilog $::env(INERT_NETLIST)
link_design pse_slice

set block [ord::get_db_block]
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set mark 0
    foreach pattern $mark_patterns {
        if {[string match $pattern $name]} { set mark 1 }
    }
    if {!$mark} continue
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} { error "inert: mark register $name drives nothing" }

    set held [odb::dbNet_create $block mark_hold_net$count]
    foreach term [$net getITerms] {
        if {$term eq $output} continue
        $term disconnect
        $term connect $held
    }
    set complement [odb::dbNet_create $block mark_hold_complement$count]
    set inverter [odb::dbInst_create $block [$db findMaster $hold_inverter] mark_hold_inverter$count]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $complement
    set gate [odb::dbInst_create $block [$db findMaster $hold_gate] mark_hold$count]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $complement
    [$gate findITerm Y] connect $held
    incr count
}
if {$count != 20} { error "inert: $count mark registers, not the 16 newest marks and 4 leaf marks" }
puts "inert: $count mark registers held clear"
write_verilog $::env(MASKED_NETLIST)
