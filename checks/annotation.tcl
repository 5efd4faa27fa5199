# faults of the parasitics read: a driver of the report that the design does
# not hold, and nets with loads but no parasitics; a driver without
# parasitics counts only where its net has loads
proc parasitics_faults {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set lines [split $report \n]
    set start [lsearch -regexp $lines {Found \d+ unannotated drivers}]
    if {$start < 0} { return [list "no summary in the annotation report"] }

    set faults {}
    set bare 0
    foreach line [lrange $lines [expr {$start + 1}] end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[set driver [get_pins -quiet $name]] ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            lappend faults "unannotated driver $name not found"
            continue
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
    }
    if {$bare} { lappend faults "$bare loaded nets without parasitics" }
    return $faults
}
