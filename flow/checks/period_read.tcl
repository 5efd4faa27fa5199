# setup slack of a routed level at the slow corner, in the flow's constraints
# and at the period that PSE_PERIOD_PS gives, worst by group of path ends
set level $::env(READ_LEVEL)
source flow/$level/setup.tcl
set corners slow
set ::clock_tree_built 1
if {$level eq "pse_top"} {
    open_top_stage final
} else {
    open_stage final
    set_propagated_clock [all_clocks]
}
read_spef $::env(READ_SPEF)

# groups of path ends, the first that matches binds; a pattern names a
# register's instance, a macro or block pin, or a port
set groups(pse_slice) {
    "C, cost and issue to tree"        {g_cost.* u_update.t_*}
    "T, tree leaves to root"           {u_tree.leaf_* u_update.w_*}
    "W, root to update and queue"      {u_update.p1_* u_update.u_decision.* u_update.cfg_r* u_status.*}
    "bypass and write pipeline"        {u_update.bypass_* u_update.rate_bypass_* u_update.p2_* u_update.clear* u_update.table_ready}
    "column macros"                    {u_table.*u_macro/*}
    "read registers"                   {u_table.*}
    "issue"                            {u_issue.* congestion*}
    "output ports"                     {port:*}
}
set groups(pse_top) {
    "slice scan inputs"                {u_slice*/scan_in*}
    "slice inputs"                     {u_slice*/*}
    "queues"                           {*u_macro/* *u_regfile*/*}
    "merge and decision lanes"         {u_merge.* port:dec*}
    "lanes and ingress"                {u_ingress*.* port:req* port:ack*}
    "AXI bridge and registers"         {u_bridge.* u_regs.* port:s_axi*}
    "congestion"                       {u_congestion.*}
    "other"                            {*}
}
set start_groups {
    pse_slice {"data inputs" {req_* ack_* cfg_* cong_* dec_credit} "reset and scan inputs" {rst_n scan_*}}
    pse_top {"dec*_ready" dec?_ready "lane inputs" {req?_* ack?_*} "AXI inputs" s_axi_* "control inputs" {axi_phase rst_n scan_*}}
}

proc group_of {name} {
    foreach {group patterns} $::groups($::level) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return "other"
}

set out [open $::env(READ_REPORT) w]
puts $out [format "%s at %s ps, slow corner, flow constraints" $level $::env(PSE_PERIOD_PS)]
puts $out ""
puts $out [format "%-34s %7s %10s  %s" "path ends" count "worst ps" "worst path"]
set worst {}
set count {}
set path {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { set name "port:$name" }
    set group [group_of $name]
    set slack [get_property $end slack]
    dict incr count $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set path $group "[get_full_name [get_property $end startpoint]] -> $name"
    }
}
foreach {group patterns} $::groups($level) {
    if {![dict exists $worst $group]} continue
    puts $out [format "%-34s %7d %+10.1f  %s" $group [dict get $count $group] [dict get $worst $group] [dict get $path $group]]
}

puts $out ""
puts $out [format "%-34s %10s  %s" "path starts" "worst ps" "worst path"]
foreach {group patterns} [dict get $start_groups $level] {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { error "no port matches $patterns" }
    set ends [sta::find_timing_paths -from $ports -path_delay max -group_path_count 1]
    if {![llength $ends]} { error "no timed path starts at $patterns" }
    set end [lindex $ends 0]
    puts $out [format "%-34s %+10.1f  %s -> %s" $group [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [file rootname $::env(READ_REPORT)].paths
puts [read_file $::env(READ_REPORT)]
